# Cells for timing and electrical repair
# Fanout trees of sg13g2_buf_1 on long nets reached 0.3 to 0.5 pF of extracted load and over 1 ns of slew
# at the slow corner in run r11, so repair buffers start at sg13g2_buf_2.
set_dont_use sg13g2_buf_1
