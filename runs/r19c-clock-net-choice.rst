r19c: which clock nets get the spacing
======================================

r19's clock tree, with double spacing on the clock nets whose pins span
more than 80 µm and a lowered clock wire estimate in the tree stage, came
out worse on the global-route estimate than release 1.0's tree
(runs/r19-toward-release-1.1.rst). This record finds why, tries three
choices of nets on the same placement (r19's ``3_place.odb``), and
routes the best one.

Where the slew sits
-------------------

A scratch probe (global route with the route stage's settings and ten
congestion rounds, parasitics from the global routes, slow corner, no
repair, 5 or 6 threads) printed the fifteen worst slews on clock pins
with the global-route length of their nets. Without any rule (r19's tree
built again without it, called r19q here) the worst pins lie on the long
nets of the upper tree::

    PROBE slew 0.327558 clock_pad_6/A clk_hub_gates_out sg13g2_buf_16 0
    [INFO GRT-0237] Net clk_hub_gates_out global route wire length: 3038.40um
    PROBE slew 0.209262 u_delay_line/u_port_gate/clock_5/A u_delay_line/u_port_gate/clock_driver_out sg13g2_buf_16 0
    [INFO GRT-0237] Net u_delay_line/u_port_gate/clock_driver_out global route wire length: 1735.20um

With the rule on the nets that span more than 80 µm (r19), those nets
came down to 0.17 ns, but the worst pin moved to the input of a clock
gate's driver::

    PROBE slew 0.340013 u_ddc1/u_gate_quadrature/clock_driver/A u_ddc1/clk_quadrature sg13g2_slgcp_1 0
    [INFO GRT-0237] Net u_ddc1/clk_quadrature global route wire length: 244.80um

The pins of that net lie 22 µm apart on the placement (the driver, a
``buf_16`` with 16 fF of input, sits one row above the gate's output).
On the placement estimate its slew was 0.146 ns with and without the
rule. The global router took it round for 245 µm: the gate stands beside
the centre channel, where the tree's spaced trunks run, and the short net
without a rule gave way to them. The clock gate (``sg13g2_slgcp_1``, the
kit's only one with a test enable) is the weakest driver of the tree, so
a detour costs the most slew there. The next four worst pins of r19 were
gate-to-driver nets too (``u_delay_line/g_hold[0]``, 0.202 ns, 101 µm;
``u_config/decim_clk``, 0.182 ns, 72 µm).

Three trials
------------

Each trial rebuilt the clock tree stage from r19's placement with one
setting changed (``make -o synth -o floorplan -o place cts``), and went
through the same probe.

``DBE_CLOCK_RULE_SPAN`` and ``DBE_CLOCK_RULE_GATES`` are new settings of
``flow/dbe/clock_rule.tcl``; ``DBE_CLOCK_RULE_CAPACITANCE`` is now
optional.

.. list-table::
   :header-rows: 1

   * - global-route probe, slow
     - r19q: no rule
     - r19: spans over 80 µm, clock C 1.35E-04
     - r19a: all nets, clock C 1.35E-04
     - r19b: all nets, fitted clock C
     - r19c: spans over 80 µm and gate outputs, fitted clock C
   * - clock nets at double spacing
     - 0 of 1,358
     - 771
     - 1,358
     - 1,358
     - 907
   * - pad buffers of the balance
     - 392
     - 418
     - 418
     - 392
     - 392
   * - overflow after 10 iterations
     - 2
     - 5
     - 5
     - 4
     - 5
   * - worst clock-pin slew
     - 0.328 ns
     - 0.340 ns
     - 0.191 ns
     - 0.196 ns
     - 0.178 ns
   * - ``clk`` latest register, skew
     - 2.277, 0.408 ns
     - 2.373, 0.554 ns
     - 2.143, 0.394 ns
     - 2.164, 0.327 ns
     - 2.185, 0.341 ns
   * - setup WNS, hold WNS before repair
     - −0.159, −0.056 ns
     - −0.180, −0.031 ns
     - −0.020, −0.005 ns
     - −0.131, −0.030 ns
     - −0.052, −0.020 ns

All figures are on the global-route estimate, not extracted. The counts
of spaced nets are taken before the balance adds its pads; the pads' own
short output nets keep the default rule in every trial.

- Overflow: the tie cells moved at placement (r19) took it from release
  1.0's 48 to 2 to 5 in every trial. The last ones are not yet read.
- The gate outputs: with the rule on them (r19c) no gate-to-driver net
  is among the worst, and r19c has the lowest worst slew of the trials,
  with 451 fewer spaced nets than r19a and r19b.
- The lowered clock wire estimate (r19, r19a) gave 418 pads instead of
  392 and a wider skew than the fitted one (r19a against r19b). One value
  for all clock wires does not describe a tree with spaced and default
  nets, and with all nets spaced it still widened the skew, so it is now
  unset.

r19c's choice (``DBE_CLOCK_RULE_SPAN = 80``, ``DBE_CLOCK_RULE_GATES =
1``, no clock estimate of its own) is the default in
``flow/dbe/config.mk``.

Finding 7 (pads) with the rule
------------------------------

With the fitted estimate the balance aims at the same latest register
(2.131 ns on the placement estimate) with 392 pads of 0.147 ns, as
without the rule. The spacing makes the long branches faster only once
routed, which the placement estimate of the balance does not see, so the
pads do not shrink with it. The lowered estimate, which should have shown
it, gave more pads. This stays open.

On r19c's final layout, the sign-off power check's instance table
(``power/instances.tsv`` of the sign-off run below, grouped by its
``clocks.log``) sums to 63.96 mW on the workload, of which the 1,748 clock
network cells take 16.61 mW and the 392 pads (``sg13g2_buf_4``) 1.73 mW.
Release 1.0's clock network took 17.42 of 64.96 mW.

Finding 6 (worst path at its start)
-----------------------------------

On r19c's ``4_cts.odb`` (placement estimate, slow) the release's worst
path, ``u_ddc3/sample[1]`` to ``u_ddc3/u_mixer/in_phase[14]``, has +0.595
ns of slack (release 1.0: +0.122 ns at sign-off), and
``u_ddc3/sample[1]`` to ``in_phase[16]`` +0.585 ns. The sample flop is
still ``sdfrbpq_2`` with 203 fF and 0.532 ns of slew at its output: the
repair with its 0.2 ns margin had no reason to size it, since the path is
no longer near the worst. The worst setup slack of the stage was +0.015
ns.

Overflow left after the tie-cell move
-------------------------------------

r19c's route stage ended its global route with 5 overflows after ten
congestion rounds (release 1.0: 48), all horizontal and all in gcells of
capacity 0 over ``u_bank3``'s SRAM at the east edge (x 1,965 to 2,052 µm,
y 820 to 871 µm), on two nets::

    violation type: Horizontal congestion
        srcs: net:u_lane_array/g_lane\[3\].u_lane/digit_one\[0\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (2044.8000, 820.8000) - (2052.0000, 828.0000) on Layer -

Both are scan connections: ``digit_one[0]`` of lane 3 (y 460 µm) feeds
the scan input of ``u_table/g_entry[59].field[2]`` (y 909 µm), and
``g_entry[58].field[4]`` (y 916 µm) that of lane 3's ``digit_one_n[1]``
(y 372 µm), all at x 1,901 to 1,921 µm, in the column in front of
``u_bank3``'s west pin face. Each is a scan chain's turn at the east end
of its band (``flow/dbe/scan_stitch.tcl``: east along the lower half,
back west along the upper half), which there spans about 450 µm beside
the pin face, and the router takes a stretch of it over the SRAM.

A probe with thirty congestion rounds in place of ten ended with no
overflow after twelve, but setup fell from −0.052 to −0.737 ns (TNS
−6.489 ns) before repair: the first net was taken round the SRAM, and
``digit_one[0]`` then drove 321 fF at a 2.013 ns slew. So more rounds are
no cure. The cure is at the chain turns beside the SRAM pin faces, in the
scan stitch, which changes placement; it was not run in this session, and
finding 3 stays open with 5 overflows. The detailed router clears them, as
it cleared release 1.0's 48.

Route, ECO and final of r19c
----------------------------

::

    make -o synth -o floorplan -o place -o cts route DBE_VARIANT=r19c
    make -o synth -o floorplan -o place -o cts -o route eco final views-export DBE_VARIANT=r19c

The clock tree stage had run with ``DBE_CLOCK_RULE_SPAN=80
DBE_CLOCK_RULE_GATES=1 DBE_CLOCK_RULE_CAPACITANCE=`` on the command line,
which are now the defaults.

.. list-table::
   :header-rows: 1

   * - step
     - r19c
     - release 1.0
   * - global route: overflow after 10 iterations
     - 5
     - 48
   * - repair on the global-route estimate: setup, hold
     - +0.050, +0.080 ns
     - –
   * - detailed route: first markers, last
     - 31,783, 0 (r18: 35,609; r17: 27,134)
     - 0
   * - route stage (12 threads)
     - 3,198 s
     - 28 min
   * - ECO round 1 (extraction)
     - setup +0.101, hold +0.010 ns; 40 antenna nets; 0 capacitance and
       slew misses; 14 hold buffers, 68 nets routed again, antenna nets 4,
       1, 0 after three reroutes
     - –
   * - ECO round 2 (extraction)
     - setup +0.095, hold +0.049 ns; nothing left (FLW-0961)
     - round 3: hold +0.025, FLW-0971
   * - ECO, final
     - 1,572 s, 307 s
     - 24 min, 5 min

The ECO ended without a warning (finding 4): its hold repair aimed 20 ps
past the 0.030 ns margin and the second extraction read +0.049 ns. It had
no capacitance or slew miss in either round, so ``repair_design`` in a
later round (finding 2) was not exercised here; no RSZ-0074 came up.

The flow's setup figure (+0.095 ns) is on the flow's constraints, which
leave ``scan_en`` free: its worst endpoint is the test-enable pin of a
clock gate (``u_ddc2/g_step[4].u_gate/u_cell/SCE``, a scratch report on
the ECO's last extraction). Sign-off holds ``scan_en`` by case analysis in
both modes, and reads +0.369 ns (below).

Clock check and sign-off of r19c
--------------------------------

::

    make check-clock-tree DBE_VARIANT=r19c CHECKS_BUILD=build/own-checks-r19c
    signoff run signoff/dbe.toml --only gatesim,logic,layout,decks,timing -j 3 -D variant=r19c --out build/signoff/dbe-r19c

``check-clock-tree`` passed all six corner and mode sessions, with no
release target missed::

    clock_report slow func clk insertion 2.112 ns at u_ddc1/u_cic_q/integrator3_low[11]$_DFF_PN0_/CLK, limit 2.7 ns: PASS
    clock_report slow func clk skew 0.352 ns, 2.112 ns at u_ddc1/u_cic_q/integrator3_low[11]$_DFF_PN0_/CLK less 1.760 ns at u_bank2/u_macro/B_CLK, over 6387 register and 11 SRAM clock pins, limit 0.6 ns: PASS
    clock_report slow func clk slew 0.224 ns at clk_hub_gates_3/A, limit 0.350 ns from the SDC, 0 of 9743 tree pins over: PASS
    clock_report slow func ring_in_clk insertion 1.614 ns at u_reset_ring_sync/u_sync/q$_DFF_PN0_/CLK, limit 2.7 ns: PASS
    clock_report slow func ring_in_clk skew 0.155 ns, 1.614 ns at u_reset_ring_sync/u_sync/q$_DFF_PN0_/CLK less 1.459 ns at u_ring_if/u_receiver/ring_out_frame$_DFF_PN0_/CLK, over 182 register and 0 SRAM clock pins, limit 0.6 ns: PASS
    clock_report targets: 0 release targets missed over 6 sessions
    clock_report: PASS (6 corner and mode sessions)

The check's new failing case (finding 8) ran on the same layout with
``DBE_CLOCK_EXTRA_SDC=tests/cases/clock_tree_ring_over.sdc`` and failed
as it should, on ``ring_in_clk`` alone (insertion, skew and slew at slow
and typical, slew alone at fast, where the late branch reads 2.193 ns and
0.533 ns)::

    clock_report slow func ring_in_clk insertion 3.816 ns at u_ring_if/u_receiver/remaining[6]$_DFFE_PN0P_/CLK, limit 2.7 ns: FAIL
    clock_report slow func ring_in_clk skew 1.357 ns, 3.816 ns at u_ring_if/u_receiver/remaining[6]$_DFFE_PN0P_/CLK less 2.459 ns at u_ring_if/u_receiver/ring_out_frame$_DFF_PN0_/CLK, over 182 register and 0 SRAM clock pins, limit 0.6 ns: FAIL
    clock_report slow func: FAIL (3 of 8 figures missed, 1750 tree nets)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - r19c
     - release 1.1 target
   * - ``clk`` clock-path slew, slow / typical / fast
     - 0.347 ns at ``clk_hub_gates_3/A`` (slow)
     - 0.224 / 0.168 / 0.135 ns, all at ``clk_hub_gates_3/A``
     - 0.30 ns
   * - ``clk`` skew, slow / typical / fast
     - 0.553 / 0.436 / 0.344 ns
     - 0.352 / 0.261 / 0.191 ns
     - 0.50 ns
   * - ``clk`` insertion, slow / typical / fast
     - 2.465 / 1.649 / 1.170 ns
     - 2.112 / 1.372 / 0.947 ns
     - 2.45 ns
   * - ``ring_in_clk`` insertion, skew, slow
     - 1.850, 0.243 ns
     - 1.614, 0.155 ns
     - 2.7, 0.6 ns (limits)
   * - setup, func, slow (signoff)
     - +0.122 ns
     - +0.369 ns, ``u_config/run_start`` to ``u_ddc1/u_sine_cosine/minus_sine[8]``
     - +0.122 ns or more
   * - hold, fast (signoff)
     - +0.030 ns
     - +0.049 ns, ``u_ring_if/word_data[39]`` to ``u_calib/u_macro/A_DIN[39]``
     - +0.030 ns or more

The setup and hold figures are the worst of the timing check's endpoint
tables (``timing/func/*/sta.tsv``) of the sign-off run above.

The sign-off run ended::

    figures: die_area_um2=2.9819e+06 core_area_um2=2.8309e+06 cell_area_um2=1.073e+06 wire_length_um=5.3563e+06 power_mw=63.962 period_ns=7.142 setup_slack_ns=0.36926 hold_slack_ns=0.049239 timed_endpoints=34992 exceptions=17 excepted_endpoints=7994 max_delays_ns=7.142
    SIGNOFF FAIL dbe (not signed off): 20 passed; failed: gatesim, size, equiv; not applicable: frozen; not run: lock, design, bench, coverage, mutants, rebuilt, levels, goals, faults, record

The three failures were of the run's set-up, not of the layout: r19c's
folder had been filled by hand from r19's without the synthesized netlist
(``error run: files.synth: there is no file
build/flow/results/ihp-sg13g2/dbe/r19c/1_2_yosys.v``). With r19's netlist
copied in (the same synthesis: ``1_synth.odb`` is identical), the three
ran again on their own::

    signoff run signoff/dbe.toml --only size,equiv,gatesim -j 3 -D variant=r19c --out build/signoff/dbe-r19c-synth
    PASS  size         2 of 2 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  gatesim      24 of 24 items passed, 500 s

So 23 checks passed on r19c, ``drc`` among them (3 of 3 items, 7,196 s)
and ``lvs``. The RTL checks (bench, coverage, mutants) and ``record`` were
not run, and no whole ``make signoff`` has run on these settings, so r19c
is not signed off.

Views, pair and own checks of r19c
----------------------------------

::

    make -o synth -o floorplan -o place -o cts -o route -o eco -o final views pair-final DBE_VARIANT=r19c PAIR_VARIANT=r19c
    make own-checks DBE_VARIANT=r19c PAIR_VARIANT=r19c CHECKS_BUILD=build/own-checks-r19c

Every own check passed (``PASS own-checks: check-final-floorplan
check-scan-flush check-fourstate check-clock-tree pair-checks
check-tm2-spacing check-pair-grid check-two-instance``). The pair built on
r19c's views, and two-instance timing of the hand-off models against flat
timing read::

    two_instance slow: 121 chained endpoints, largest difference 0.052 ns (u_dbe1/ring_in_frame setup), 0 failing
    two_instance typ: 121 chained endpoints, largest difference 0.029 ns (u_dbe1/ring_in_frame setup), 0 failing
    two_instance fast: 121 chained endpoints, largest difference 0.016 ns (u_dbe1/ring_in_frame setup), 0 failing

(release 1.0: 0.053, 0.031 and 0.017 ns).

The pair's layout, deck and timing checks ran as well::

    signoff run signoff/dbe_pair.toml --only gatesim,logic,layout,decks,timing -j 2 -D variant=r19c -D views=build/views/dbe/r19c --out build/signoff/pair-r19c

Every check that ended passed (slack, corners, electrical, sdc, ir,
gatesim, routing, power and the rest), except ``lvs``::

    ERROR lvs          10 of 11 items passed, 258 s
            error inside/dbe: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

which follows from r19c's ``dbe`` not being signed off (the release
order signs off ``dbe`` first). The pair's ``drc`` had not ended when this
record was written, so the run has no verdict.

.. image:: final-r19c.png

r19c's final placement (``build/views/dbe/r19c/dbe.def``, drawn by
``scripts/layout_picture.py``), cells coloured by module.

ECO rounds with electrical misses (r19e, scratch)
-------------------------------------------------

r19c's ECO found no capacitance or slew miss, so ``repair_design`` in a
later round (finding 2) was not exercised there, and r18's routed
database, where it stopped, no longer exists. r19e is a scratch copy of
r19c's ``5_route.odb`` whose ``5_route.sdc`` has one more line,
``set_max_transition 1.2 [current_design]`` (tighter than the Liberty
limits), run through ``flow/dbe/eco.tcl`` by the flow's ``run`` target at
12 threads:

.. list-table::
   :header-rows: 1

   * - round
     - misses on the extraction
     - ``repair_design`` (on its placement estimate)
   * - 1
     - 281
     - 76 slew, 30 fanout found; 54 resized (19 returned for lack of
       room), 49 buffers in 105 nets; 456 nets routed again
   * - 2
     - 94
     - 29 slew, 3 fanout found; 18 resized (all returned), 4 buffers in 32
       nets; 8 nets routed again
   * - 3
     - 96
     - 28 slew, 1 fanout found; 18 resized, 1 buffer in 29 nets; 2 nets
       routed again
   * - 4
     - 96
     - none: ``[WARNING FLW-0971] Violations left after 3 rounds of the ECO``

``repair_design`` ran in every round and never stopped with RSZ-0074, so
the fault that ended r18's ECO is gone. But a later round does not repair
every miss. The extraction's count is of pins and the repair's of
drivers, so the two counts do not compare directly; what the log does show
is that in rounds 2 and 3 the repair mostly resized (18 cells each time)
and inserted 4 and 1 buffers, and that every resized cell went back to
its size for lack of room beside it (``keep_sizes_that_fit``), so those
misses stayed. Finding 2 stays open on that point: a later round needs a
repair that does not rest on resizing in full rows, such as a buffer at
the driver, as the capacitance split already has.

r19f (scratch, failed) took the same copy through ``eco.tcl`` with
``est::set_parasitics_src detailed_routing`` in place of ``placement``
around ``repair_design``, so that the repair would judge the nets on the
extracted parasitics. Round 1 read the same 281 misses and inserted 66
buffers in 105 nets (57 cells resized, 21 returned); round 2 read 80
misses and then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lane_array/g_lane\[1\].u_lane/digit_negative_n\[0\]$_DFF_P_/Q' and net 'u_lane_array/g_lane\[1\].u_lane/digit_negative_n\[0\]' at grid (1602000, 198000): found route to 2 pins, expected 3

So with that source the repair builds its trees from the stale
incremental global routes again, as on r18, and ``placement`` stays the
source of ``flow/dbe/eco.tcl``.

A fault seen in these two scratch runs: the incremental global route
after an ECO round with overflow wrote its congestion report (the 5
overflows over ``u_bank3``) to a file with a garbled name in the folder
that the run started from, not to ``eco_congestion.rpt``, three times. The files were removed by hand. Its cause is not
yet read; a release run may leave such files in the checkout.
