# Scan flops
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace crashes on this kit once
# the grid is built. The floorplan is then sized on the scan netlist, and placed timing sees the scan flops.
set_dft_config -max_chains 16 -clock_mixing no_mix
scan_replace

set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* $name] && ![string match sg13g2_dl* $name]
      && ![string match sg13g2_*gcp* $name]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  utl::error FLW 901 "$plain_flops flops have no scan twin after scan_replace"
}
