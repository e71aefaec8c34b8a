# Rows under the macros
# The kit has no tap or end cells. Rows are cut under the macros only, since the keep-outs around them are
# placement blockages with their own widths on each side.
cut_rows -halo_width_x 0 -halo_width_y 0
