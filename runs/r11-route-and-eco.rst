r11: routing, antenna repair and the ECO stage
=============================================

The r10 placement and clock tree, rebuilt after one fix. The signoff netlist
checks (``rtl``, ``structure``, ``crossings``) could not read the r10 tree,
since every trunk, tap and pad buffer of ``flow/dbe/cts.tcl`` and
``flow/dbe/clock_balance.tcl`` drove a net of its own name::

    final.v:74190: ERROR: Cannot add cell `\clk_hub' because a signal with the same name was already created

Each buffer now drives a net named after it with ``_out``. The tree and its
repair came out the same as r10 (setup WNS −0.01 ns, TNS −0.02 ns, hold
+0.03 ns, 205 hold buffers, 544 pad buffers). On this clock-tree netlist a
partial signoff run (``--only gatesim,equiv,rtl,structure,crossings``, two
cores) passed ``structure`` (6 of 6), ``equiv`` (6 of 6), ``rtl`` (7 of 7,
60 of 21,774 points on random cycles), ``gatesim`` (24 of 24) and, once
``signoff/dbe.toml`` listed the three crossing schemes, ``crossings`` (5 of 5).

Routing
-------

``make route`` at 12 threads. Global routing ended with 90 overflows after
ten rounds, again at the pin faces of the upright SRAMs::

    Metal4          528215        292208           55.32%             0 /  1 / 12
    Metal5          648400        129220           19.93%             3 /  0 / 76
    Total          1860194        805811           43.32%             3 /  3 / 90

With global-route parasitics the slow-corner setup WNS read −0.874 ns (TNS
−73.6 ns) and the fast-corner hold −0.125 ns.

Detailed routing then went to zero markers in 30 minutes, and the one
antenna round of the route stage found 1,159 violations and put in 1,309
diodes. Its reroute stuck at 44 shorts and spacing markers on Metal2 for two
iterations, all within 10 µm of (940, 768) µm, next to the clock hub where six
``sg13g2_buf_16`` and two clock gates stand. The stubborn-tiles iteration
cleared them:

.. list-table::
   :header-rows: 1

   * - pass
     - iterations and markers
     - time
   * - first route
     - 28,714, 9,184, 8,853, 221, 4, 0
     - 30 min
   * - after 1,309 diodes
     - 28,749, 4,494, 3,904, 402, 111, 104, 89, 44, 44, 10, 0
     - 38 min

The routed database still had 84 nets with antenna violations (91 pins),
which the ECO stage takes.

ECO stage
---------

The first ECO attempt stopped at its detailed route, which no longer takes
``-bottom_routing_layer`` (DRT-0509), after a repair that had reached
−0.349 ns. The extractor also drops the router's patch wires from the
database it reads, so extraction now runs in a session of its own
(``flow/dbe/extract.tcl``) and the ECO reads its SPEF.

Extracted, the routed database read setup WNS −1.371 ns (TNS −77.8 ns) and
hold −0.119 ns (TNS −0.909 ns). The worst paths were two kinds:

- recovery of the ``clk`` reset, from ``u_reset_sync`` through a chain of
  ``sg13g2_buf_1`` fanout buffers with up to 1.38 ns of slew, −0.916 ns;
- ``u_lane_array/u_sequencer/coef_address[2]``, whose last gate
  (``sg13g2_o21ai_1``) drove 0.229 pF across the block to the register beside
  ``u_coef``, with 3.39 ns of slew, −1.371 ns.

So the ECO now runs ``repair_design`` ahead of the setup and hold repair. It
fixed 45 capacitance misses with 44 buffers and 3 resizes, and the setup
repair resized 92 cells, which left one endpoint at −0.297 ns
(``coef_address[2]``). The hold repair put in 77 buffers. 114 diodes were
added for the antennas, and 1,682 nets were routed again.

Extracted after the ECO (``flow/dbe/extract.tcl``, the flow's functional
constraints with ``scan_en`` and ``test_mode`` free), setup read −1.153 ns
(TNS −53.6 ns) and hold −0.026 ns (TNS −0.060 ns), with 12 nets still
breaking the antenna rule. The repair had predicted −0.297 ns. The nets
that it changed carry no wire in its view, since the parasitics come from
a SPEF and the resizer has no estimate to fall back on for a changed net. A
placement estimate set ahead of the SPEF, as the resizer's source for such
nets, stopped the run (``EST-0104 inconsistent parasitics state``). The
worst paths afterwards were:

- ``scan_en`` into the test enable of ``u_calibrator/u_result_gate``,
  −1.153 ns, through a fanout tree of ``sg13g2_buf_1`` with 2.0 ns of slew.
  Sign-off holds ``scan_en`` constant in both modes, so it never times
  this path, but the slew stands.
- ``u_ring_if/word_address[3]`` to ``u_config/decim_m1[27]``, −1.113 ns,
  again through ``sg13g2_buf_1`` fanout buffers driving up to 0.28 pF.

A second ECO round on the r11 final database (variant r12, the same script,
not taken further) repaired what the first one left. It read −0.972 ns
(TNS −16.9 ns) and hold +0.026 ns after extraction, with 8 antenna nets left,
in 28 minutes:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - antenna nets
   * - routed (r11 route stage)
     - −1.371
     - −77.8
     - −0.119
     - 84
   * - after the ECO (r11)
     - −1.153
     - −53.6
     - −0.026
     - 12
   * - after a second round (r12)
     - −0.972
     - −16.9
     - +0.026
     - 8

So rounds converge, slowly. The cause lies upstream: the placement-stage
repair split high-fanout nets with ``sg13g2_buf_1`` on wires whose extracted
load is far above the placement estimate. That needs a slew and capacitance
margin in the placement repair, which means a new placement.

Hand-off views and the pair
---------------------------

``make views`` wrote the abstract LEF (antenna areas on all 128 signal
pins), Liberty at slow, typical and fast in one session each (about a
minute each), netlist, SDC, SPEF and GDS. ``make pair-final`` built
``dbe_pair`` on them to GDS in about two minutes.

Sign-off
--------

``signoff run signoff/dbe.toml -D variant=r11 -j 3`` (both modes). These
passed: lock, design, size, structure, crossings, placement, grid, equiv,
rtl, bench, coverage, gatesim, power, ir, routing, macros, parasitics and
corners. The misses::

    fail setup/func/slow_1p08V_125C: -1.6623 ns (at least 0), u_ring_if/word_address[3]$_DFF_P_/Q to u_config/decim_m1[27]$_DFFE_PN1P_/D; 446 of 13686 endpoints miss, by 156.9 ns in all
    fail recovery/func/slow_1p08V_125C: -0.49187 ns (at least 0), u_reset_sync/u_sync/q$_DFF_PN0_/Q to u_ddc0/u_cic_i/memory1_high[12]$_DFF_PN0_/RESET_B; 97 of 3780 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.030572 ns (at least 0), u_ring_if/u_receiver/address[4]$_DFFE_PN0P_/Q to u_ring_if/u_receiver/held_address[5]$_DFF_P_/SCD; 6 of 13568 endpoints miss
    fail slew/func/slow_1p08V_125C: 32 pins over; worst u_bank1/wire6754/A 3.097 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 100 pins over; worst fanout9989/X 487.5 fF (at most 300)
    fail port_buffers: 21 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], ...
    fail nets: 12 nets break an antenna rule: bank_write_address[1] on Metal4 at u_bank1/load_slew6797/A (ratio 332.94, at most 200.00), ...
    fail macro/RM_IHPSG13_2P_256x32_c2_bm_bist: 459 faults at the macro's edge: a wire touches its inner Metal1 at (61.95, 385.77), ...
    fail rule/M1.b: 22 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (197.79, 1383.28) in dbe, ...

Sign-off's setup figure is 0.5 ns worse than the ECO's own extraction on
the same path (−1.113 ns), since sign-off times the slow corner with maximum
RC. The LVS faults (618 over the three SRAM kinds) and, by their place, the
M1.b markers come from the Metal1 rails of rows that end at or along a
macro's edge; ``flow/dbe/rows.tcl`` now cuts rows 1 µm around each macro,
and ``scripts/check_floorplan.tcl`` fails on a rail that touches one (455 on
this layout, none on the new floorplan).

The wire model was measured against extraction on this layout
(``scripts/rc_calibration.tcl``, 74,179 nets). The placement estimate's
capacitance is 12 to 15% low on signal nets over 200 µm and 22 to 28% low on
long clock nets, mostly from routing detour (routed length 1.105 times the
Steiner length), while its resistance is about 4.7 times the extracted one.
So the estimate alone does not explain the gap, and a scaled capacitance is
a trial for the next run, not a fix.

Own checks (``make own-checks DBE_VARIANT=r11``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - final floorplan
     - fails only ``macro_rails`` (455 rails)
   * - scan flush
     - passes, 16 chains (15 of 425 or 426 flops on ``clk``, 182 on ``ring_in_clk``)
   * - four-state
     - RTL passes; the final netlist fails, ``scan_out`` unknown after reset
   * - clock tree, extracted
     - fails: ``clk`` 1.938 to 2.734 ns, skew 0.796 ns (slow); skew 0.530 ns and 0.264 ns of slew (typical)
   * - ``clk`` feed of the pair
     - passes, 0.4 ps
   * - TopMetal2 spacing of the pair
     - passes
   * - two-instance
     - fails, model and flat up to 0.65 ns apart (slow, inputs of ``u_dbe0``)

Not run in this record: the kit's strict antenna deck on either GDS.

The pair
--------

``signoff run signoff/dbe_pair.toml -D views=build/views/dbe/r11 -j 3``
first stopped on crossings: ``rst_n``, ``ring_rst_n`` and ``scan_in`` go
straight into both blocks, and ``signoff/dbe_pair.toml`` had no entries for
them. Its DRC with the extra rules then ran for over two hours on the
2.2 × 2.9 mm GDS, holding every core of the run. So every check but drc ran
again with the entries added (``--only`` all but drc, 4 cores): all passed
but mutants (below) and lvs, which errs on ``inside/dbe`` until ``dbe``
itself passes DRC and LVS. Setup, hold, clocks and electrical pass at the pair's own level, which
times ``dbe`` by its Liberty views and leaves out paths inside the blocks.
Mutants failed at the pair: its bench caught 21 of 30 over all modules (70%,
against 85%) and 14 of 20 in control logic. The survivors lie inside
``dbe``, whose internals the pair bench does not compare.
