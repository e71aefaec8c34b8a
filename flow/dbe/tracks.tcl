# Routing tracks
# The platform's tracks miss the cells' grid. Every signal layer gets tracks at the site width (0.48 um)
# across and a ninth of the row height (0.42 um) along, counted from the core's corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x_offset [format %.3f [expr {fmod([$core xMin] / double($dbu), 0.48)}]]
set y_offset [format %.3f [expr {fmod([$core yMin] / double($dbu), 0.42)}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

# Supply layers, as the platform has them
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
