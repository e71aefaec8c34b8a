r02: first placement of the full-size design
============================================

Floorplan, scan replacement, power grid, global and detailed placement of
the r01 netlist, then the flow's post-placement timing repair
(``do-3_6_place_repair_timing``). Timing is from ``scripts/placed_timing.tcl``
with parasitics estimated from placement, ideal clocks, the functional SDC
(5% OCV, 0.2 ns setup uncertainty) at the slow corner.

Before the repair, the placed netlist missed by 3.95 ns. The worst paths were
nets that ``repair_design`` had buffered with chains of ``sg13g2_buf_1``: the
detector's rounding select (fanout 30, 1.24 ns in one buffer) and the start
pulse from the configuration to the four NCOs, which crosses about 1 mm and
then runs through the sine table in the same cycle::

    Startpoint: u_lane_array/u_detector/round_i$_DFF_PN0_
    Endpoint: u_lane_array/u_detector/operand[4]$_DFF_P_
         4    0.266    1.681    1.241    1.781 ^ u_lane_array/fanout7421/X (sg13g2_buf_1)
                                        -3.948   slack (VIOLATED)

The repair upsized 234 cells, inserted 49 buffers and removed 21::

    final |      21 |     234 |       49 |      0 |    24 |    +0.1% |    0.008 |        0.0 |        0.0 |      0 |

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - WNS (ns)
     - −3.948
     - −0.047
   * - TNS (ns)
     - −651.4
     - −0.287
   * - worst hold, ideal clocks (ns)
     - −0.633
     - −0.006
   * - design area with macros (µm²)
     - 1,573,029
     - 1,576,967

The remaining worst paths are the NCO start (``u_config/run_start`` to the
sine table of ``u_ddc1``, −0.05 ns), the lane multiplier's first stage
(−0.04 ns, since changed to Booth encoding) and the DDC clamp (−0.03 ns).
The placed timing is inside the 5% mark of the period (−0.36 ns).

The unit map (``runs/place-r02.png``) shows the down-converters filling the
south band and spilling into the west half of the lane channel and up the
west edge, because they take twice the area the plan gave them. Global
routing of this placement with the flow's layer adjustments (0.65 on Metal2,
0.5 on Metal3) did not converge (see r03).
