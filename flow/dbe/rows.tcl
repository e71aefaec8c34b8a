# Rows under the macros
# The kit has no tap or end cells. Rows are cut under the macros only, since the keep-outs around them are
# placement blockages with their own widths on each side.
# A row piece narrower than 20 um, such as the sliver east of the coefficient memory, would hold rails that
# no TopMetal1 strap reaches, so it is dropped.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width 20
