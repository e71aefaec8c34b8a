# Rows outside the blocks
# The kit has no tap or end cells, and the blocks cover everything but the strips along the die's edges.
# A row that touches a block's south or north edge is dropped too, since its rail would lie half over the
# block's Metal1 cover.
cut_rows -halo_width_x 0 -halo_width_y 0.1
