r05: placement with the wider lane channel
==========================================

The r04 floorplan without regions: lane channel 440 µm, north band a fifth
of the free height, keep-outs as strips, placement density 0.65, setup
repair after detailed placement (``make flow-ci``, 18 minutes). The RTL now
has the Booth lane multipliers.

Floorplan::

    [INFO FLW-0910] Cells 952135 um2, macros 556895 um2, core 2080.320 x 1368.360 um,
    die 2120.640 x 1413.720 um, utilization 53.01%

All placed-design checks and all 27 floorplan checks passed (scan: 16 chains
of 421 flops on ``clk`` and 182 on ``ring_in_clk``). The setup repair after
detailed placement left one endpoint::

    final |      19 |     136 |       59 |      0 |    31 |    +0.1% |   -0.452 |       -2.2 |       -0.5 |      1 | u_lane_array/g_lane\[0\].u_lane/high_q\[21\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

``scripts/placed_timing.tcl`` on the placed database (slow corner, ideal
clocks): WNS −0.510 ns, TNS −0.728 ns, two endpoints below −0.1 ns, both in
lane 0's first multiply stage. Each Booth digit flop drives the 17 row bits
of I and the 17 of Q, and ``repair_design`` had buffered that fanout with
three ``sg13g2_buf_1`` in series (1.3 ns before the first row gate)::

    0.836 v u_lane_array/g_lane[0].u_lane/digit_two[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1.308 v u_lane_array/g_lane[0].u_lane/fanout7824/X (sg13g2_buf_1)
    ...
    -0.510   slack (VIOLATED)

Fix for the next run: the Q rows take their own, inverted copies of the
digit flops, so that synthesis cannot merge them with the I copies and each
digit drives half the rows (+18 flops a lane).
