# Wire RC for the flow's parasitic estimates
# The values come from extraction of the routed r11 block (scripts/rc_calibration.tcl): per-layer
# capacitance and resistance fitted over 5.8 mm of routed wire, and for the placement estimate the average
# over nets longer than 200 um, times the measured detour over the Steiner length (1.105 signal, 1.057
# clock). The kit's platform values read 12 to 28% less capacitance on long nets and 3 to 6 times more
# resistance. Sign-off takes the extracted capacitance times 1.12 at the slow corner and 0.88 at the fast
# one, so each corner gets its own scale, setup being judged on the slow corner and hold on the fast one.
# Clock wires take about the layer resistance instead of the fitted 1.539 ohm/um, because the tree's long
# branches came out faster than that once routed and the balance left the SRAM pins early.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance 4.39E-04 -capacitance [expr {1.626E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 4.42E-04 -capacitance [expr {1.593E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 4.39E-04 -capacitance [expr {1.889E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 4.39E-04 -capacitance [expr {1.465E-04 * $scale}]
  set_wire_rc -corner $corner -signal -resistance 1.206E-03 -capacitance [expr {1.968E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 0.60E-03 -capacitance [expr {1.793E-04 * $scale}]

  set_layer_rc -corner $corner -via Via1 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via2 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via3 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via4 -resistance 2.0E-3
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
}
