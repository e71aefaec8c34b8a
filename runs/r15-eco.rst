r15 ECO: why it stalled, and an ECO that routes to zero markers
===============================================================

The ECO stage of r14b and r15 stalled in detailed routing at 500 to 600
markers. A copy of the ECO script (build/probe, not part of the flow) ran on
the r15 routed database with the markers written after every round, and
stopped after four rounds::

    6923. 1203. 1038. (687 at 90% of round 3)

Of the 1,038 markers after round 2, 806 were shorts, 199 metal spacing and
33 cut spacing, 470 on Metal4 and 401 on Metal2. 804 lay in one corner, at
x 800 to 1000 µm and y 0 to 300 µm: lane 0 beside the pin face of
``u_bank0``. VDD is named in 235 markers, VSS in 217 and the SRAM itself in
63.

The legalization after the repair had moved 406 cells there, by up to 35.5
µm, among them 120 tie cells in front of ``u_bank0``. The rows of that
corner and of both edges of the centre channel were full before the ECO.
Row utilization of the routed r15 per 50 µm tile, from the widths of the
cells and fill cells in 5_route.odb (``-`` is the SRAM or the channel)::

      y \ x  600  650  700  750  800  850  900  950 1000 1050 1100 1150 1200 1250
      300     50   46   53   64   61   72   68   96    -    -   98   75   67   70
      250     57   55   51   57   65   56   56   94    -    -   98   66   62   64
      200     48   54   55   61   65   86   96   98    -    -   99   86   57   55
      150     80   68   49   61   90   97   98  100    -    -  100   98   77   58

Against 50 to 70% elsewhere, the two columns beside the channel stay at 84
to 100% all the way up, and the lane-0 corner at 90 to 100%. In the two
100 µm tiles at x 800 to 1000 µm and y 200 to 300 µm, cells cover 57 and
49% of the tile after global placement, 61 and 52% after the electrical
repair and 64 and 76% after the setup repair that follows detailed
placement, whose cells the legalization packs next to the paths that it
repairs.

Changes
-------

The ECO (``flow/dbe/eco.tcl``) now

- holds every cell that the repair did not add or resize in place during
  the legalization (FLW 965), so that only new and resized cells move;
- returns a resized cell to its former size when it would overlap a
  neighbour (FLW 966);
- inserts the second round of diodes between incremental global-route
  calls, as the first round does. Without them the router refused the
  guides as congested (``[ERROR DRT-0352] Input route guides are
  congested``);
- writes the router's markers every 5 rounds.

Results
-------

.. list-table::
   :header-rows: 1

   * - ECO on the r15 routed database
     - as committed before
     - cells held in place
     - cells held, resized cells that fit only
   * - cells resized / kept
     - 38 / 38
     - 38 / 38 (moved up to 87.5 µm)
     - 38 / 0 (30 cells, all returned)
   * - nets routed again
     - 689
     - 145
     - 87
   * - router markers by round
     - 6923, 1203, 1038, 613, … 538 (stopped)
     - 2560, 221, 170, 16, 0; 581, 26, 25, 0
     - 2116, 164, 116, 2, 0; 440, 37, 24, 0
   * - antenna nets (OpenROAD) before, after the reroute, at the end
     - 51, –, –
     - 51, 13, 8
     - 51, 12, 3
   * - setup / hold after extraction (ns)
     - –
     - −2.462 / +0.035
     - −1.182 / +0.036

With every cell held, the resized cells of the lane-0 corner found room
only up to 87.5 µm away, and the worst path got two weak cells driving long
wires (``_5360_`` sg13g2_xor2_1 at 122 fF and 1.58 ns slew). With the
resized cells returned, setup stays at the −1.136 ns of the routed database
plus 0.046 ns from the diodes and the hold cell. The ECO took 1,296 s and
its result went on to the final stage (r15 final).

What this leaves
----------------

Setup on lane 0 cannot be repaired after routing while those rows stay
full. Two placement trials on r15's 3_place.odb (build/probe, not in the
flow) show the limit of the easy fixes. ``global_placement -incremental``
does nothing once every cell is placed (GPL-0156). A second global
placement from the repaired positions (``-skip_initial_place``) brought the
corner down to 59% but moved cells by 4.0 µm on average and up to 140.9
µm, and setup on the placement estimate fell from −0.347 to −4.212 ns, so
it would need the whole repair again. The placement has to leave room for
its own repair in those tiles.

A global route of r15's clock-tree database with
``-critical_nets_percentage 10`` gave the same slack as without it before
and after the repair (−0.723 and −0.881 ns), so it was not kept.

Whole sign-off runs of r15 and of the pair on its views
-------------------------------------------------------

After the final stage and the views, both levels went through a whole run::

    signoff run signoff/dbe.toml -D variant=r15 -j 6 --record
    signoff run signoff/dbe_pair.toml -D variant=r15 -D views=build/views/dbe/r15 -j 4 --record

``dbe`` took 84 minutes (DRC 5,009 s)::

    OPEN  antenna      fail nets: 3 nets break an antenna rule: u_ddc3/take_stage[2] on Metal2 ... (ratio 214.57), u_lane_array/u_detector/operand[13] on Metal2 ... (ratio 250.31), ro_in_data[22] on Metal4 at hold11049/A (ratio 557.90, at most 200.00)
    OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank3/u_macro/B_DOUT[23] 65.89 fF (at most 64)
    OPEN  slack        fail setup/func/slow_1p08V_125C: -1.1824 ns (at least 0), u_lane_array/g_lane[0].u_lane/digit_two_n[0]$_DFF_P_/Q to u_lane_array/g_lane[0].u_lane/low_q[19]$_DFF_P_/D; 10 of 13672 endpoints miss, by 5.72 ns in all
    PASS  drc          3 of 3 items passed, 5009 s
    SIGNOFF OPEN dbe (not signed off): 26 passed; open: antenna, slack, electrical

Hold is met in both modes (+0.034 ns at the fast corner), and no clock-tree
buffer drives more than 8 loads, where r14c had 36 hold misses and 25 such
buffers. The pair took 20 minutes and is open only on ``levels``, with
setup +0.377 ns (``rst_n`` into ``u_dbe1``) and hold +0.129 ns on the r15
models::

    OPEN  levels       fail dbe: build/signoff/dbe/report.json says OPEN
    SIGNOFF OPEN dbe_pair (not signed off): 29 passed; open: levels

The own checks on r15 (``make own-checks DBE_VARIANT=r15 PAIR_VARIANT=r15``)
fail on the clock tree and, by 3 ps, on the two-instance check::

    clock_report slow func clk: insertion 2.008 to 2.756 ns, skew 0.748 ns ... FAIL (insertion over 2.7, skew over 0.6)
    clock_report typ func ring_in_clk: ... slew 0.273 ns (ring_clk_registers_0_out_repeater_125_1/A ...): FAIL (slew over 0.150)
    FAIL two_instance slow u_dbe1/ring_in_data: setup slack model 33.376 ns, flat 33.479 ns, 0.103 ns apart

Every other own check passes. The hold repair has put delay cells on the
input port nets, ahead of the port buffers (``hold11252`` on
``ring_in_data``, ``hold11049`` on ``ro_in_data[22]``), which is where the
model and the flat timing part and where the Metal4 antenna sits.
