# Rows under the macros
# The kit has no tap or end cells. The keep-outs around the macros are placement blockages with their own
# widths on each side, so rows are cut only 1 um around each macro. With no margin the Metal1 rail of a row
# that ends at a macro's edge touched the macro's own Metal1 (LVS, r11).
# A row piece narrower than 20 um, such as the sliver east of the coefficient memory, would hold rails that
# no TopMetal1 strap reaches, so it is dropped.
cut_rows -halo_width_x 1 -halo_width_y 1 -row_min_width 20
