Clock tree of r14 against its extraction, and balance trials cts_s1 to cts_s4
==============================================================================

The r14c clock check failed on insertion (``clk`` 2.052 to 2.837 ns at the
slow corner against 2.7), skew (0.785 ns against 0.6), typical slew (0.213
ns against 0.150) and a ring skew of 0.922 ns. We probed every tree pin and
sink of r14 at the slow corner, once on the placement estimate of
``4_cts.odb`` (a), once on the global-route estimate of ``5_1_grt.odb`` (b)
and once on the extracted ``5_route.odb`` (c), each in a session of its own
with the functional constraints and the per-corner wire RC of
``flow/dbe/wire_rc.tcl``. Probe (c) gives exactly the figures of the clock
check.

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``clk`` insertion (ns)
     - skew (ns)
     - registers only (ns)
     - SRAM pins (ns)
     - ring skew (ns)
   * - (a) placement
     - 2.284 to 2.704
     - 0.420
     - 2.455 to 2.704
     - 2.284 to 2.385
     - 0.104
   * - (b) global route
     - 2.030 to 2.681
     - 0.651
     - 2.237 to 2.681
     - 2.030 to 2.245
     - 0.113
   * - (c) extraction
     - 2.052 to 2.837
     - 0.785
     - 2.282 to 2.837
     - 2.052 to 2.323
     - 0.197

Diagnosis
---------

The tree had no margin even before routing: 2.704 ns on the placement
estimate, and the SRAM pins 0.32 to 0.42 ns ahead of the registers instead
of the intended 0.25 ns. Per sink, extraction departs from the placement
estimate by −34 ps on average with a spread of 116 ps (p1 −188, p99 +173),
and from the global-route estimate by +60 ps with a spread of 44 ps.

Most of the spread comes from 26 upper clock nets that the global router
routes at 1.3 to 2.7 times their Steiner length, mostly on Metal5 beside
the centre channel, where the hub, band and hub-gate buffers sit. For
example ``clk_hub_gates_out`` grows from 1,101 to 1,849 µm and
``ring_clk_registers_0_out`` from 724 to 1,466 µm. Vertical capacity is short
there (Metal2 60% and Metal4 55% used, against 19% on Metal5), and the router
moves a net's spine away from its driver. 3,336 of the 6,398 ``clk`` sinks
sit below one of these nets, which add 35 ps of wire delay on average and
132 ps at p99, plus 30 to 99 ps in the pads and repeaters that they drive
with a slower edge. All 13 tree pins over 0.150 ns at typical sit on three of
them. The long wires that keep their length come out faster than the
placement model, whose clock wire resistance is 1.539 Ω/µm against about
0.44 Ω/µm on Metal2 to Metal5, so the SRAM taps and the north band arrive
early.
Every sink but 38 has pads in front, up to 7 in series.

The ring skew of 0.922 ns was a fault of ``scripts/clock_report.tcl``, which
counted an antenna diode on a ring tree net (``ANTENNA_1167/A``, 0.780 ns) as
a register. The script now skips antenna cells. The real ring skew of r14c
is 0.197 ns at the slow corner over 182 registers.

Trials
------

All trials start from r14's placement with the clock tree of the current
``cts.tcl`` (fanout at most 8). Figures are on the global-route estimate
(b); none of them was detail-routed or extracted.

.. list-table::
   :header-rows: 1

   * - trial
     - ``clk`` insertion, slow (ns)
     - skew slow / typ / fast (ns)
     - worst tree slew, typ (ns)
   * - cts_s1, tree as built
     - 2.017 to 2.634
     - 0.617 / 0.389 / –
     - 0.116
   * - cts_s1, far loads of long nets behind a new level, then balance
     - 2.148 to 2.789
     - 0.641 / 0.388 / 0.260
     - 0.236
   * - cts_s2, half the loads on a copy of the driver, then balance
     - 2.227 to 2.736
     - 0.509 / 0.324 / 0.205
     - 0.195
   * - cts_s3, balance on the global-route estimate, long nets frozen
     - 2.017 to 2.634
     - 0.617 / 0.389 / 0.251
     - 0.116
   * - cts_s4, balance on the global-route estimate, first pad of a long net kept
     - 2.180 to 2.631
     - 0.451 / 0.296 / 0.186
     - 0.116

Splitting the long nets (cts_s1, cts_s2) made them worse, because every
changed net is rerouted in the same crowded area: in cts_s2 the trunk net
into ``clk_hub`` came back at 252 fF instead of 86 fF. Balancing on the
global-route estimate while keeping the pins of long nets (cts_s4) brings
skew well inside 0.6 ns on that estimate, but with the +60 ps mean and
+155 ps p99 offset of extraction its insertion would still land at about
2.69 to 2.79 ns, its typical slew misses stay on the detoured nets, and
worst setup on the same estimate went from −0.723 to −0.793 ns. It was not
taken into the flow.

What is left is the detour itself. The next trials are to take the hub, band
and hub-gate buffers off the centre-channel axis or keep Metal4 capacity
there for the clock, to use fewer levels on the die-wide clock-gate branches
so that the aim and the pad count drop, and to estimate clock wires with
layer resistance so that the SRAM lead comes out near 0.25 ns.
