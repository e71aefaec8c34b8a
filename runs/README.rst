Runs
====

One row per run that decided something. WNS and TNS are setup slack at the
slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty), hold is the worst
hold slack at the fast corner, overflow is global-route overflow, DRC counts
the router's or the kit deck's markers, area is standard-cell area. A dash
means the run did not reach that figure. Each run has a record of its own.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (µm²)
   * - r01
     - synthesis
     - –
     - –
     - –
     - –
     - –
     - 889,989
   * - r02
     - placement with timing repair
     - −0.047
     - −0.287
     - −0.006 (ideal clocks)
     - –
     - –
     - 1,020,072
   * - r03
     - global route of r02 (stopped)
     - –
     - –
     - –
     - 62,463 after 2 iterations
     - –
     - 1,020,072
   * - r04
     - placement with regions (failed)
     - –
     - –
     - –
     - –
     - –
     - –
   * - r05
     - placement, wider lane channel
     - −0.510
     - −0.728
     - –
     - –
     - –
     - 993,258
   * - r06
     - placement, digit copies
     - −0.043
     - −0.133
     - –
     - 55,987 after 2 iterations
     - –
     - 982,098
   * - r07
     - placement, cell-free side strips (not kept)
     - −0.019
     - −0.084
     - –
     - 57,632 after 2 iterations
     - –
     - 982,046
   * - r08
     - clock tree on the r07 placement
     - −0.004
     - −0.008
     - +0.018
     - –
     - –
     - –
   * - r09
     - global route, every macro against an edge
     - +0.001 (placement)
     - 0.0
     - –
     - 305 after 2 iterations, 10 after 30
     - –
     - –
   * - r10
     - clock tree, ``u_coef`` 7.2 µm off the corner
     - −0.01
     - −0.02
     - +0.03
     - –
     - –
     - 1,034,284
   * - r10
     - global route, then detailed route before antenna repair
     - −1.015 (global-route parasitics)
     - −64.6
     - −0.135
     - 74 after 10 iterations
     - 0 router markers after 4 iterations
     - –
   * - r11
     - global route, then detailed route with one antenna round
     - −0.874 (global-route parasitics)
     - −73.6
     - −0.125
     - 90 after 10 iterations
     - 0 router markers (84 antenna nets left)
     - –
   * - r11
     - ECO on the extracted routed database, final, GDS
     - −1.153 (ECO's own extraction, flow constraints); −1.662 func (signoff)
     - −53.6 (ECO's own extraction); −156.9 func (signoff)
     - −0.026 (ECO's own extraction); −0.031 in each mode (signoff)
     - –
     - 0 router markers, 12 antenna nets, 22 deck markers (M1.b)
     - 1,055,719
   * - r12
     - second ECO round on the r11 final database (not taken further)
     - −0.972 (ECO's own extraction)
     - −16.9
     - +0.026
     - –
     - 8 antenna nets
     - –
   * - r13
     - r11 placement with rows 1 µm short of every macro; detailed route cut off by the end of its session
     - −0.874 (global-route parasitics)
     - −73.6
     - −0.125
     - 90 after 10 iterations
     - –
     - –
   * - r14
     - wire model from extraction, repair without ``sg13g2_buf_1``; placement and clock tree
     - −0.19 (placement estimates, sign-off scale)
     - −0.42
     - +0.03
     - –
     - –
     - –
   * - r14
     - global route, then detailed route with one antenna round
     - −0.539 (global-route parasitics); −0.500 (extracted, sign-off scale)
     - −13.8; −3.85
     - −0.016; −0.072
     - 255 after 10 iterations
     - 0 router markers (43 antenna nets left)
     - –
   * - r14
     - ECO with the placement's repair margins (stopped)
     - –
     - –
     - –
     - 5,327 nets to reroute, incremental global route unfinished after 60 min
     - –
     - –
   * - r14b
     - ECO with repair to the Liberty limits (stopped)
     - –
     - –
     - –
     - 2,150 nets rerouted
     - 596 router markers after 10 iterations, not converging
     - –
   * - r14c
     - the r14 routed database to final and GDS without an ECO; whole signoff run
     - −0.500 func (signoff)
     - −3.85 (signoff)
     - −0.063 in each mode (signoff)
     - –
     - 0 router markers, 43 antenna nets; 0 deck markers (862 rules, extra rules included), LVS clean
     - 1,109,240
   * - r14c and pair r14
     - whole sign-off runs of both levels (runs/r14c-whole-signoff.rst)
     - −0.500 func (signoff); pair +1.259
     - −3.85
     - −0.063; pair +0.040
     - –
     - ``dbe`` 0 deck markers; pair 5,632 off-grid pins inside the kit's SRAMs, deck extra0 without a result
     - 1,109,240
   * - r15
     - r14 placement, clock tree with fanout at most 8
     - −0.29 (placement estimates, sign-off scale)
     - −0.62
     - +0.03
     - –
     - –
     - –
   * - r15
     - global route with repair on its estimate, then detailed route with one antenna round
     - −0.881 (global-route parasitics, after the reroute); −1.136 (extracted)
     - −4.78; −5.54
     - +0.071; +0.027
     - 233 after 10 iterations
     - 0 router markers (51 antenna nets left)
     - –
   * - r15
     - ECO with the incremental reroute (stopped)
     - −0.249 (ECO's estimate after resizing)
     - –
     - –
     - 689 nets rerouted
     - 538 router markers from round 10 to 14, not converging
     - –
   * - r15f
     - the r15 ECO with every signal net rerouted (trial script, stopped)
     - −0.249 (ECO's estimate after resizing)
     - –
     - –
     - –
     - 468 router markers after 9 rounds, falling by 6 to 20 a round
     - –
   * - pair r14
     - DRC with ``dbe`` as a checked block, then a second whole run (runs/pair-r14-rerun.rst)
     - +1.259 (models)
     - –
     - +0.040
     - –
     - 0 deck markers on the pair's own shapes; SIGNOFF OPEN on levels only
     - –
   * - r15m
     - the r15 ECO with markers every round (trial script, stopped after 4 rounds)
     - –
     - –
     - –
     - 689 nets rerouted
     - 1,038 router markers after round 2, 804 of them in the lane-0 corner
     - –
   * - r15g
     - global route of r15's clock-tree database with ``-critical_nets_percentage 10`` (trial)
     - −0.723 before repair, −0.881 after (global-route parasitics), as r15
     - –
     - +0.025; +0.071
     - 232 after 10 iterations
     - –
     - –
   * - r15
     - ECO holding every unchanged cell in place (runs/r15-eco.rst)
     - −2.462 (extracted)
     - –
     - +0.035
     - 145 nets rerouted
     - 0 router markers after 5 rounds, 8 antenna nets left
     - –
   * - r15
     - ECO keeping only the resizes that fit (the flow's ECO), then final and views
     - −1.182 (extracted)
     - −5.72
     - +0.036
     - 87 nets rerouted
     - 0 router markers after 5 rounds, 3 antenna nets left
     - –
   * - r15 and pair r15
     - final, views and whole sign-off runs of both levels (runs/r15-eco.rst)
     - −1.182 func (signoff); pair +0.377
     - −5.72 (signoff)
     - +0.034 (signoff); pair +0.129
     - 233 after 10 iterations
     - 0 deck markers at both levels, LVS clean; 3 antenna nets
     - 1,110,309
   * - cts_t0 to cts_t3
     - shorter clock trees on r15's placement, global route only (runs/cts-study-r15.rst)
     - −0.723 to −0.440 before repair
     - –
     - +0.025 to −0.093 before repair
     - 195 to 276
     - –
     - –
   * - p16a
     - placement with one site of padding in global placement, clock tree, global route with repair (runs/p16a-placement-padding.rst)
     - −0.064 (placement); −0.523 before repair, −0.559 after (global-route parasitics)
     - −2.88 after repair
     - −0.055 before repair, +0.076 after
     - 87 after 10 iterations
     - –
     - –
   * - r16a to r16d
     - placements on the fixed die with the centre channel open and the capture flops at their pins; r16b and r16d timing-driven, r16c and r16d with the port cells at their pins (runs/r16-placement.rst)
     - −2.069, −1.271, −2.068, −0.715 before the placement's repair; +0.002, +0.006, +0.002, +0.021 after (placement estimate)
     - –
     - –
     - –
     - –
     - 1,028,939; 1,005,188; 1,033,458; 1,009,026
   * - r16a, r16a2
     - r15's and the shorter clock tree on r16a, global route (runs/r16-clock-tree-and-global-route.rst); stopped at the new antenna round (GRT-0045)
     - −0.535, −0.524 before the route's repair (global-route parasitics)
     - −10.7, −13.6
     - −0.070, −0.133
     - 61, 52 after 10 iterations
     - –
     - –
   * - r16d
     - shorter clock tree, global route with repair on its estimate
     - −0.187 before repair, +0.073 after (global-route parasitics)
     - −2.70, then 0.0
     - −0.100, then +0.080
     - 46 after 10 iterations
     - –
     - –
   * - r16d
     - detailed route (again, on the kept global route), ECO with diodes only, final; whole signoff run (runs/r16d-route-and-eco.rst)
     - +0.206 routed, +0.209 after the ECO (flow's extraction); met in func and shift (signoff)
     - 0.0
     - +0.002 routed, −0.000 after the ECO; −0.000172 (signoff, 1 endpoint)
     - 46 after 10 iterations
     - 0 router markers; 1 antenna net; 2 pins over 300 fF
     - 1,074,531
   * - r16e
     - the r16d routed database through the ECO with the hold margin only (stopped for r16f)
     - –
     - –
     - –
     - –
     - –
     - –
   * - r16f
     - the r16d routed database through the ECO with the hold margin and the electrical repair, final; signoff run up to ``corners``
     - +0.188 (flow's extraction and signoff)
     - 0.0
     - +0.034 (flow's extraction and signoff)
     - 46 after 10 iterations
     - 0 router markers; 1 antenna net; 2 pins over 300 fF; DRC not run to the end
     - 1,075,072
   * - r17
     - every stage from an empty build (``make signoff``, variant base), ECO in one round (runs/r17-clean-build.rst); own clock and two-instance checks on its views; signoff stopped
     - +0.056 after the route's repair (global-route parasitics); +0.313 routed, +0.122 after the ECO (flow's extraction)
     - 0.0
     - +0.060 after the route's repair; −0.042 routed, −0.014 after the ECO
     - 48 after 10 iterations
     - 0 router markers; 45 antenna nets routed, 1 after the ECO
     - 1,009,089 placed; 1,076,545 final
   * - r17b
     - r17's routed database through the ECO in rounds, final, views, whole signoff run: SIGNOFF PASS (runs/r17-clean-build.rst)
     - +0.122 after the ECO (flow's extraction and signoff)
     - 0.0
     - +0.025 after the ECO (flow's extraction), +0.030 (signoff)
     - 48 after 10 iterations
     - 0 router markers; 0 antenna nets; 0 kit deck markers
     - 1,076,567
   * - r18
     - r17's clock tree with the clock nets at double spacing, route, ECO stopped in its third round (RSZ-0074) (runs/r18-clock-spacing.rst); failed, rule left off
     - +0.047 after the route's repair; +0.026 routed, −0.298 in the ECO's third round (flow's extraction)
     - −0.595 in the third round
     - +0.081 after the route's repair; +0.009 routed, +0.036 later
     - 30 after 10 iterations
     - 0 router markers
     - –
   * - pair on r17b
     - ``dbe_pair`` on the r17b views, final, whole signoff run: SIGNOFF PASS (runs/r17-clean-build.rst)
     - +1.517 (signoff, on the abutment models)
     - 0.0
     - +0.068 (signoff)
     - –
     - 0 kit deck markers
     - 3,767 (pair level only)
   * - r18b
     - r18's routed database through the ECO of commit 21cac43, final, own clock check, signoff without the RTL checks: 23 of 23 passed (runs/r18-clock-spacing.rst)
     - +0.026 routed, +0.188 after the ECO (flow's extraction and signoff)
     - 0.0
     - +0.009 routed, +0.036 after the ECO (flow's extraction and signoff)
     - 30 after 10 iterations
     - 0 router markers; 0 antenna nets; 0 kit deck markers
     - 1,074,500 (signoff, rounded)
   * - release 1.0, first run
     - ``make signoff`` from a clean checkout of commit 4955842 with an empty build, every stage as r17 and r17b; signoff failed on one net left without wires by the ECO, stopped in the decks (runs/release-1.0.rst)
     - +0.122 after the ECO (flow's extraction)
     - 0.0
     - +0.025 after the ECO (flow's extraction), −0.004 in shift (signoff, the open net)
     - 48 after 10 iterations
     - 1 open net (signoff ``routing`` and ``lvs``)
     - 1,076,567
   * - release 1.0, second run
     - commit 43b6c7a in the same checkout: ECO, final, views, pair, both signoff runs and the own checks (runs/release-1.0.rst)
     - +0.122 (flow's extraction and signoff)
     - 0.0
     - +0.025 (flow's extraction), +0.030 (signoff)
     - 48 after 10 iterations
     - 0 router markers; 0 antenna nets; 0 kit deck markers
     - 1,076,567
   * - release 1.0
     - one ``make signoff`` from a clean checkout of commit 58282e7 with an empty build, 4 h 19 min: SIGNOFF PASS for ``dbe`` and ``dbe_pair``, every own check passes (runs/release-1.0.rst)
     - +0.122 (flow's extraction and signoff)
     - 0.0
     - +0.025 (flow's extraction), +0.030 (signoff)
     - 48 after 10 iterations
     - 0 router markers; 0 antenna nets; 0 kit deck markers
     - 1,076,567
   * - r19
     - clock tree stage with the changes toward release 1.1: tie cells at their loads, placement repair margin 0.2 ns, long clock nets at double spacing (runs/r19-toward-release-1.1.rst); not routed
     - +0.243 after the placement repair (placement estimate); −0.180 on the global-route probe before repair
     - 0.0
     - −0.031 (global-route probe)
     - 5 after 10 iterations (probe)
     - –
     - –
   * - r19a, r19b
     - r19's placement, clock tree stage again with every clock net at double spacing, with (r19a) and without (r19b) a lowered clock wire estimate; global-route probe only (runs/r19c-clock-net-choice.rst)
     - −0.020 (r19a), −0.131 (r19b) on the global-route probe before repair
     - –
     - −0.005 (r19a), −0.030 (r19b) (probe)
     - 5, 4 after 10 iterations (probe)
     - –
     - –
   * - r19c
     - r19's placement, clock rule on spans over 80 µm and on clock-gate outputs, route, ECO (two rounds, no warning), final, views, pair, every own check passes (every release 1.1 clock target met), 23 signoff checks pass, RTL checks and record not run (runs/r19c-clock-net-choice.rst)
     - +0.095 (flow's extraction, scan_en free), +0.369 (signoff)
     - 0.0
     - +0.049 (flow's extraction and signoff)
     - 5 after 10 iterations
     - 0 router markers; 0 antenna nets; 0 kit deck markers (signoff ``drc``)
     - 1,073,007 (own count; signoff: 1.073e+06)
   * - r19e
     - scratch copy of r19c's routed database through the ECO with a slew limit of 1.2 ns added: ``repair_design`` in every round without RSZ-0074, misses 281, 94, 96, 96, ends on FLW-0971 (runs/r19c-clock-net-choice.rst)
     - +0.115 (flow's extraction)
     - 0.0
     - +0.031 (flow's extraction)
     - –
     - –
     - –
   * - r19f
     - as r19e with ``repair_design`` on the extracted parasitics (``est::set_parasitics_src detailed_routing``): stopped in round 2 with RSZ-0074, as r18 did; failed, not kept (runs/r19c-clock-net-choice.rst)
     - +0.209 (flow's extraction, round 2)
     - 0.0
     - +0.031 (flow's extraction, round 2)
     - –
     - –
     - –
   * - r20g
     - r20's clock tree (commit f9cffcb) through the route stage's global route with 30 congestion rounds in place of 10, repair included; detailed routing at 3 threads not finished (runs/r20g-global-route-rounds.rst)
     - +0.065 (global-route estimate, after repair)
     - 0.0
     - +0.080 (estimate)
     - 0 (r20: 5)
     - –
     - –
   * - r20
     - clean ``make signoff`` of commit f9cffcb, stopped in the route stage after the first detailed-route pass (0 markers) to free the cores for r21; global route as r19c (runs/r20-r21-clean-builds.rst)
     - +0.050 (global-route estimate, after repair)
     - 0.0
     - +0.080 (estimate)
     - 5
     - 0 (router)
     - –
   * - r21
     - clean ``make signoff`` of commit 907df22 (ring reset crossing, constraints by mode), ECO and later stages again at commit 18d964f (antenna buffers), views, pair, ``signoff`` by hand with ``--record``: SIGNOFF PASS for ``dbe`` and ``dbe_pair``, every own check passes (runs/r20-r21-clean-builds.rst)
     - +0.125 (sign-off)
     - 0.0
     - +0.053 (sign-off)
     - 11
     - 0 (kit deck)
     - 1,079,183
   * - r21s
     - ``make signoff`` of commit 5f2ce9b on r21's build, every stage up to date: SIGNOFF PASS for ``dbe`` (30 checks, ``lock`` and ``record`` among them) and ``dbe_pair`` (31), every own check passes, 4 h 0 min (runs/r20-r21-clean-builds.rst)
     - +0.125 (sign-off)
     - 0.0
     - +0.053 (sign-off)
     - 11
     - 0 (kit deck)
     - 1,079,183
   * - r22
     - working tree on commit edd7a12: SRAM diodes on their ideal sites, left to the legalizer (15 pins beyond 25 µm), route, ECO (FLW-0971), final; ``make check-antenna-gds`` FAIL, 11 scan data inputs at 201.0 to 202.3, none at an SRAM pin (runs/r22-r25-antenna-diodes.rst)
     - +0.031 (flow's extraction, ``scan_en`` timed)
     - 0.0
     - +0.049 (flow's extraction)
     - 6 after the repair's reroute
     - 0 (router)
     - –
   * - r23
     - commit 0a0e991: SRAM diodes in free sites (all 731 pins within 24.5 µm), route, ECO with the inputs within 3% of their limit; stopped in ECO round 2 (DRT-0073) (runs/r22-r25-antenna-diodes.rst)
     - +0.073 (global-route estimate)
     - 0.0
     - −0.033 (estimate)
     - 6
     - 0 (router)
     - –
   * - r24
     - commit a7982c7 to GDS; ``make check-antenna-gds`` PASS; ``signoff --only`` without ``drc`` and the RTL checks: 22 pass, ``electrical`` (one SRAM pin's slew, 0.655 of 0.595 ns) and ``record`` fail (runs/r22-r25-antenna-diodes.rst)
     - +0.126 (sign-off)
     - 0.0
     - +0.044 (sign-off)
     - 6
     - 0 (router)
     - 1.0835e+06 (sign-off)
   * - r25
     - commit f3b9236 to GDS (route as r24); ``make check-antenna-gds`` PASS; ``signoff --only`` without ``drc`` and the RTL checks, ``--record``: 23 pass; DRC, views and pair not run (runs/r22-r25-antenna-diodes.rst)
     - +0.121 (sign-off)
     - 0.0
     - +0.044 (sign-off)
     - 6
     - 0 (router)
     - 1.0835e+06 (sign-off)
   * - r26
     - clean build of main (commit 4f6ee55 to the final stage, ``make signoff`` at commit c71abc4), r25's layout again stage for stage; ``signoff`` of ``dbe`` 27 checks passed and ``drc`` still running when the session's runs ended; views in part, pair and own checks not run (runs/r26-clean-build.rst)
     - +0.121 (sign-off)
     - 0.0
     - +0.044 (sign-off)
     - 6
     - 0 (router)
     - 1.0835e+06 (r25's sign-off)
   * - r27
     - ``make signoff JOBS=8`` of commit 19df219 from an empty build folder, r25's layout a third time; pair record renewed with ``--record`` on its final database during the run; SIGNOFF PASS for ``dbe`` (30 checks) and ``dbe_pair`` (31), every own check passes, ``make check-antenna-gds`` no marker, 4 h 24 min (runs/r27-whole-signoff.rst)
     - +0.121 (sign-off)
     - 0.0
     - +0.044 (sign-off)
     - 6
     - 0 (kit deck)
     - 1,083,478 (sign-off)
