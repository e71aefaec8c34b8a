r14: wire model from extraction, repair without sg13g2_buf_1
=============================================================

The r11 sign-off misses (setup −1.662 ns, recovery −0.492 ns, 32 slew and
100 capacitance pins over) all ran through fanout trees of ``sg13g2_buf_1``
that the placement repair had built on long nets. The kit's wire model read
12 to 15% less capacitance than extraction on those nets (22 to 28% on clock
nets), and sign-off's slow corner adds 12% on top. So the repair saw nets
that were fine where the extracted ones were not::

     8  308.1891    1.5741    1.3590    4.6335 v fanout9999/X (sg13g2_buf_1)
     4  143.3950    0.8994    0.7968    6.9090 ^ u_config/fanout4831/X (sg13g2_buf_1)
     8  158.8204    1.0042    0.9963    8.7549 ^ u_config/fanout4828/X (sg13g2_buf_1)

Run r13 (the r11 placement with rows that stop 1 µm short of every macro)
was still in detailed routing when its session ended, and was not taken
further. Its global route matched r11 (90 overflows, −0.874 ns).

Changes
-------

- ``flow/dbe/wire_rc.tcl``: per-layer and placement wire RC fitted to the
  r11 extraction (``scripts/rc_calibration.tcl``), capacitance scaled by
  1.12 at the slow corner and 0.88 at the fast corner as sign-off scales it.
- ``flow/dbe/repair_cells.tcl``: no ``sg13g2_buf_1`` in any repair, and
  ``SLEW_MARGIN`` 65 and ``CAP_MARGIN`` 25 (0.88 ns and 225 fF at the slow
  corner).
- Port buffers are ``sg13g2_buf_4``, the constraints' driving cell.
- ``scan_in`` ports drive a buffer, and each ``scan_out`` is the chain's end
  ANDed with ``scan_en`` behind a buffer, low outside shift as in the RTL.
- The ECO extracts in a session of its own and reads slow and fast SPEF
  with the sign-off scale. Read back on the r11 final database, that SPEF
  gave exactly sign-off's figures (setup −1.66 ns on
  ``u_config/decim_m1[27]``, hold −0.031 ns).
- A clock-tree leaf group that spreads over more than 160 µm is split at
  its widest gap.

Results
-------

Placement repair (``repair_design``) now takes 50 minutes instead of 90
seconds, and found 2,129 slew, 812 fanout and 158 capacitance violations
against the tighter targets. It resized 1,843 cells and put in 6,203
buffers, 48,000 µm² more than r11 (design area 56% of the core).

.. list-table::
   :header-rows: 1

   * - stage
     - r11
     - r14
   * - placement repair, setup WNS (ideal clocks)
     - not recorded
     - −0.234 ns (TNS −2.2 ns)
   * - clock tree and repair, setup WNS / hold
     - −0.01 / +0.03 ns (r10 tree)
     - −0.19 / +0.03 ns
   * - global route overflows
     - 90
     - 255
   * - global route, setup WNS / TNS / hold
     - −0.874 / −73.6 / −0.125 ns
     - −0.539 / −13.8 / −0.016 ns
   * - detailed route markers, first pass
     - 28,714 to 0 in 30 min
     - 30,116 to 0 in 28 min
   * - antenna round
     - 1,159 violations, 1,309 diodes, 84 nets left
     - 1,086 violations, 1,167 diodes, 43 nets left
   * - routed, extracted with the sign-off scale
     - −1.371 ns, TNS −77.8 ns (nominal RC)
     - −0.500 ns, TNS −3.85 ns, hold −0.072 ns

The r14 figures are estimates of the flow where the stage is before routing,
and, from the routed database on, extraction with the kit's rules scaled as
sign-off scales them. The clock balance aimed at 2.623 ns of insertion delay
for ``clk``.

ECO
---

The routed database, extracted with the sign-off scale, missed setup by
0.500 ns (TNS −3.85 ns) and hold by 0.072 ns, with 43 antenna nets::

    [INFO FLW-0960] Setup WNS -0.500 ns, TNS -3.851 ns, hold WNS -0.072 ns, TNS -0.853 ns
    [INFO FLW-0963] 43 antenna violations on the routed database

The first ECO ran ``repair_design`` with the placement's margins. Against
0.88 ns it found 364 slew violations and resized 283 cells, so that 5,327
nets had to be routed again, three times as many as in r11. Its incremental
global route was still in maze routing (``FastRouteCore::mazeRouteMSMD``
under ``GlobalRouter::endIncremental``) after 60 minutes and was stopped.
The ECO now repairs to the Liberty limits and gives the reroute the route
stage's ten congestion rounds (run r14b, from the same routed database).
That changed 2,150 nets (16 buffers, 31 resized cells, 163 hold buffers,
45 diodes), but its detailed route stalled::

    Number of violations = 13195, 2603, 2052, 729, 633, 613, 602, 596, 596

It was stopped after 45 minutes as not converging. Run r14c takes the r14
routed database to the final stage and GDS without an ECO, as the ECO's own
path does when nothing is to change, so its figures are those of the routed
database. Why the reroute stalls was not found. Its markers were not
written out before the run was stopped, so their place and kind are
unknown.

Sign-off of r14c
----------------

``signoff run signoff/dbe.toml -D variant=r14c -j 12 --record``, both modes.
Against r11:

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r14c
   * - setup, slow corner, func
     - −1.662 ns, 446 endpoints, TNS −156.9 ns
     - −0.500 ns, 32 endpoints, TNS −3.85 ns
   * - recovery
     - −0.492 ns (func), −0.202 ns (shift)
     - no miss
   * - hold, fast corner
     - −0.031 ns, 6 endpoints
     - −0.063 ns, 36 endpoints (−0.032 ns at typical)
   * - slew over 2.507 ns
     - 32 pins
     - none
   * - capacitance over 300 fF (slow)
     - 100 pins
     - 3 pins (worst 339.8 fF)
   * - fanout over 8
     - none
     - 25 clock-tree buffers (9 to 11)
   * - port buffers
     - 21 ports without
     - pass
   * - antenna
     - 12 nets (after the ECO)
     - 43 nets (no ECO)
   * - clock-pin slew at typical
     - 207.5 ps on 2 pins
     - pass
   * - LVS
     - 618 faults at the macro edges
     - clean
   * - DRC
     - 22 M1.b
     - clean (the later whole run, runs/r14c-whole-signoff.rst)

The worst setup paths now lie in the lane accumulators::

    fail setup/func/slow_1p08V_125C: -0.50042 ns (at least 0),
    u_lane_array/g_lane[0].u_lane/digit_two_n[0]$_DFF_P_/Q to u_lane_array/g_lane[0].u_lane/low_q[18]$_DFF_P_/D

and the worst hold paths are scan paths into the CIC flops
(``u_lane_array/u_detector/sum_i[0]`` to
``u_ddc2/u_cic_q/integrator2_low[17]`` SCD). Both are what the ECO is for.
The fanout misses come from the leaf split of ``flow/dbe/cts.tcl``, which
adds a buffer next to its group's without lowering the parent's fanout.

Own checks (``make -o final own-checks DBE_VARIANT=r14c PAIR_VARIANT=r14``):
final floorplan, scan flush of all 16 chains, four-state on the RTL and the
final netlist, ``clk`` balance and TopMetal2 spacing pass. The clock tree
from extraction fails (``clk`` 2.052 to 2.837 ns, skew 0.785 ns at the slow
corner, fanout up to 11), and so does the two-instance check, at 0.300 ns
(slow), 0.169 ns (typical) and 0.107 ns (fast), all worst on
``u_dbe1/ring_in_frame`` setup. The pair on the r14c views passed every
sign-off check that ran (all but drc and lvs), with setup +1.259 ns and hold
+0.040 ns.
