# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Final dbe, standard cells coloured by unit](runs/final-r25.png)

Final `dbe` of run r25: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs as yellow outlines.
Every SRAM stands against a core edge, and the centre channel between them
is open to every cell.

## Status

Main's layout is that of run r25, whose route, ECO and final stages ran
at commit f3b9236 on the synthesis, placement and clock tree that r22
built from an empty build folder, up to date by content at that commit
(runs/r22-r25-antenna-diodes.rst). Its flow puts an
antenna diode beside every SRAM input and every other input on the SRAMs'
nets, and the ECO one beside every input within 3% of its antenna limit
(doc/plan.rst, *Antenna diodes*). On r25, `make check-antenna-gds` found
no antenna marker on the final GDS, and `signoff run signoff/dbe.toml
--only` with every check but `drc` and the four RTL checks (`design`,
`bench`, `coverage`, `mutants`, whose RTL and benches are those of commit
ef54894, where they passed) passed all 23 that it ran: setup +0.121 ns and
hold +0.044 ns in both modes, slew, capacitance and fanout within their
limits, `antenna`, `routing`, `lvs`, `equiv`, `rtl`, `gatesim`, power
64.34 mW, cell area 1.0835e+06 µm². That run wrote runs/signoff.csv. The
kit's DRC of this layout (about 3.4 h on one thread), the pair's sign-off
on its views and the other own checks have not run, so main's layout is
not signed off yet.

Run r26 built the same flow again from an empty build folder (commit
4f6ee55 to the final stage, then `make signoff JOBS=8` at commit c71abc4,
which changes only the Makefile's `signoff` rule) and gave r25's layout
stage for stage: the same global route, the same ECO rounds and the same
sign-off slacks (runs/r26-clean-build.rst). In that `make signoff` the
`signoff` run of `dbe` had passed 27 checks, `lock`, the four RTL checks,
`lvs`, `antenna`, `slack`, `electrical` and `ir` among them, when this
README was written. Its DRC, its verdict, the pair's layout and sign-off
and the own checks had not finished, so they are still open.

The last SIGNOFF PASS is that of one `make signoff JOBS=8` of commit
5f2ce9b on the layout of run r21 (runs/r20-r21-clean-builds.rst,
*Sign-off by make signoff*): PASS for `dbe` (30 checks, `lock` and
`record` among them) and for `dbe_pair` (31 checks), every own check
passing. That GDS breaks the kit's antenna rule on two inputs of
`u_bank2`: `B_ADDR[6]` at 223 and `A_DIN[21]` at 222 on Metal4, against
200. `signoff`'s `antenna` check runs `check_antennas`, which leaves out
the wire inside an SRAM up to its pin, so it passed; `make
check-antenna-gds` (scripts/antenna_gds.py) stands in for that part and is
among the own checks (signoff/pending, row `antenna_gds`). The table below
gives r21's figures, from that run, variant `base`, unless marked
otherwise.

Commit ef54894 adds the `test_mode_reset` bench run and changes no
design, constraint or flow file. On it, `signoff run --only
design,bench,coverage,mutants,gatesim,power` passed at both levels
(tests/cases/README.rst, *Test mode run*).

| target | specification | measured |
|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 13 of 13 (`dbe_pair`, with the reset runs); 14 of 14 for `dbe_pair` with the `test_mode_reset` run (ef54894) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`), 18 of 18 (`dbe_pair`) |
| integrator saturation at 2^48 − 1 | bit-exact | 64 sums, 12 saturations, 3 exactly at the limit (`make integrator-test`) |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`); 99.0% and 98.2% (`dbe_pair`); with ef54894 99.5% and 99.4%, 99.0% and 98.5% |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 control (`dbe`); 29 of 30, 16 of 20 (`dbe_pair`); with ef54894 30 of 30 and 16 of 20 (`dbe_pair`) |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | +0.125 ns in func, +2.954 ns in shift |
| hold at the fast corner | no violation | +0.053 ns in func and in shift |
| slew, capacitance, fanout | Liberty and SDC limits | all within (worst capacitance 296.3 of 300 fF) |
| outline | 3:2, fixed at freeze | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm |
| starting utilization | 53% | 52.96% |
| clock insertion delay, skew (own script, extracted, every corner and mode) | at most 2.7 ns, 0.6 ns | 2.218 ns and 0.309 ns at slow, 1.462 and 0.223 typical, 1.026 and 0.174 fast |
| clock-path slew (SDC limit, own script at every pin of the tree) | 0.35 ns `clk`, 0.50 ns ring | 0.217 and 0.121 ns at slow |
| routing | no overflow, clean | global route 11 overflows on Metal5 after the route stage's repair, detailed route 0 markers, 0 antenna nets |
| power at 140 MHz on the workload | – | 64.46 mW |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | 0.09% on VDD and on VSS in `dbe`; 0.06% on each rail in `dbe_pair` |
| DRC, LVS | clean | 0 DRC markers (12,261 s), LVS clean, with the kit SRAMs as the kit's black boxes in `dbe` and `dbe` as a checked black box in the pair |
| two-instance model against flat timing | within 100 ps at every corner | 0.041 ns at slow, 0.024 typical, 0.013 fast |
| `dbe_pair` timing on the models | no violation | setup +2.032 ns, hold +0.160 ns |
| verdict | SIGNOFF PASS | PASS for `dbe` (30 checks) and `dbe_pair` (31 checks), one `make signoff` of commit 5f2ce9b |

The RTL is the frozen one of commit 1ff5725 with the ring reset crossing
of commit 46d2c80.

## Work since release 1.0

Release 1.0 stands on commit 58282e7. Main holds the following beyond it,
and run r21 built and signed off all of it (see Status). The runs that
led there are recorded in runs/r19c-clock-net-choice.rst and
runs/r20-r21-clean-builds.rst.

- Flow changes toward release 1.1. Tie cells are moved next to their
  loads after global placement, the placement's setup repair works to a
  0.2 ns margin, and the clock nets that span more than 80 µm or leave a
  clock gate get double spacing from the clock tree stage on. The ECO runs
  `repair_design` in every round with a miss, repairs hold to 20 ps past
  its margin and puts a buffer beside the driver of a net that keeps its
  antenna violation after diodes. The own clock check also reports release
  1.1's `clk` targets (slew 0.30 ns, skew 0.50 ns, insertion 2.45 ns) as
  met or missed.
- The ring reset crossing of commit 46d2c80. The ring reset enters `clk`
  through a two-flop synchronizer that only `rst_n` clears, and both
  resets clear the ring receiver (doc/plan.rst, *Clocks, resets and
  modes*). `make check-reset-crossing` fails on any register input or
  clock-gate enable of one domain that depends through logic on a reset
  that the other domain asserts asynchronously.
- Constraints by mode. `make views` writes `dbe_func.sdc` and
  `dbe_shift.sdc` in place of release 1.0's `dbe.sdc`, and the timing
  models from `dbe_func.sdc`.
- A closer specification. doc/interface.rst and doc/integration.rst settle
  twelve points that release 1.0 left to the reader, among them the first
  access after a reset, stopping the ring clock and the bound of a
  calibration write's wait.

## RTL freeze

The RTL is frozen as of commit 1ff5725: `LANES` = 4, 64,885 cells and
855,677 µm² of standard cells from synthesis (1,412,572 µm² with the seven
SRAMs), 942,053 µm² of cells after scan replacement. At 53% starting
utilization and 3:2 that gives a core of 2074.56 × 1364.58 µm and a die of
2114.88 × 1409.94 µm, which the floorplan now takes as fixed. Every later
RTL change cites the report, review finding or failing test that needs it.

## Release 1.0

Commit 58282e7. `make views` writes the hand-off views of `dbe` to
build/views/dbe/base/: GDS, abstract LEF with antenna areas on the signal
pins, Liberty at slow, typical and fast with arcs from the clock pins,
netlist, SPEF at the three corners and the flow's SDC (`dbe.sdc`), each
naming its run and commit, and the abutment models that only the pair's own
sign-off uses. doc/integration.rst is the chip team's guide to them. On
main, `make views` writes the constraints by mode instead (see above).

Release 1.0 was signed off by one `make signoff JOBS=8` in a clean clone
(4 h 19 min, runs/release-1.0.rst), on the RTL of commit 1ff5725:

| target | specification | measured |
|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 13 of 13 (`dbe_pair`, with the reset runs) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`) |
| integrator saturation at 2^48 − 1 | bit-exact | 64 sums, 12 saturations, 3 exactly at the limit (`make integrator-test`) |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`); 99.0% and 98.2% (`dbe_pair`) |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93.3%), 19 of 20 control (95%) (`dbe`) |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | +0.122 ns in func, +2.648 ns in shift |
| hold at the fast corner | no violation | +0.030 ns in func and in shift |
| slew, capacitance, fanout | Liberty and SDC limits | all within |
| outline | 3:2, fixed at freeze | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm |
| starting utilization | 53% | 52.95% |
| clock insertion delay, skew (own script, extracted, every corner and mode) | at most 2.7 ns, 0.6 ns | 2.465 ns and 0.553 ns at slow, 1.649 and 0.436 typical, 1.170 and 0.344 fast |
| clock-path slew (SDC limit, own script at every pin of the tree) | 0.35 ns `clk`, 0.50 ns ring | 0.347 and 0.206 ns at slow |
| routing | no overflow, clean | global route 48 overflows after 10 iterations, detailed route 0 markers, 0 antenna nets |
| power at 140 MHz on the workload | – | 64.96 mW |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | 0.13% on VDD and 0.10% on VSS in `dbe`; 0.06% on each rail in `dbe_pair` |
| DRC, LVS | clean | 0 DRC markers (5,356 s), LVS clean, with the kit SRAMs as the kit's black boxes in `dbe` and `dbe` as a checked black box in the pair |
| two-instance model against flat timing | within 100 ps at every corner | 0.053 ns at slow, 0.031 typical, 0.017 fast |
| `dbe_pair` timing on the models | no violation | setup +1.517 ns, hold +0.068 ns |
| verdict | SIGNOFF PASS | PASS for `dbe` (30 checks) and `dbe_pair` (31 checks) |

## What is closed and what is open

Closed:
- The layout of r21, signed off by one `make signoff` of commit 5f2ce9b:
  SIGNOFF PASS for `dbe` (30 checks) and for `dbe_pair` (31 checks), the
  lock compared and r21's record checked, and every own check passing.
  Its GDS breaks the kit's antenna rule at two SRAM inputs (see Status),
  which no check of that run saw.
- Antenna diodes (doc/plan.rst, *Antenna diodes*): beside every SRAM
  input and every input on the SRAMs' nets from the global-route stage on
  (all 731 pins within 24.5 µm on r25), and beside every input within 3%
  of its limit in the ECO. `make check-antenna-gds` passes on r25's GDS.
- Release 1.0 (commit 58282e7) signed off by one `make signoff` from a
  clean checkout: SIGNOFF PASS for `dbe` (30 checks passed, `record`
  among them) and for `dbe_pair` (31 checks passed).
- The specification (doc/interface.rst) with the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the integration notes
  (doc/integration.rst, with the pin table in doc/pins.rst).
- Full-size RTL in rtl/, `LANES` = 4, frozen.
- The bit-exact model, the benches of both levels with the reset runs
  (each reset alone in mid-traffic, at exactly its 160 ns, together, from a
  random history, and in every ring cycle of a word's crossing), the
  integrator's saturation bench, coverage, mutants.
- Constraints by mode with clock-path slew limits, the fixed floorplan,
  power grid, scan, timing-driven placement with the port buffers, port
  registers and SRAM capture flops moved to their pins, own clock trees,
  repair on the global-route estimate, detailed routing, and the ECO in
  rounds on the extracted database, which now also routes again any net
  that a repair left without wires and fails if one is left.
- Clock tree: insertion, skew and clock-path slew within the limits at
  every corner and mode (own `clock_tree`).
- Two-instance: model and flat timing within 100 ps at every corner on the
  released views (own `two_instance`).
- CI through global placement: a clean clone of commit 7a849e7 with an
  empty HOME passed in 737 s, the landing of commit 4955842 in 532 s, and
  a clean clone of the release commit 58282e7 in 573 s; on main, a clean
  clone of commit ea7b1a1 passed in 719 s, one of commit 631aa01 in
  880 s, one of commit 606c09a in 1,057 s, one of commit abac7f8 in
  519 s, and one of commit f3b9236 in 648 s (beside the ECO of r25, at the
  lowest priority).
- The own checks: floorplan, antenna ratios of the final GDS with the
  SRAMs' metal and gates (`make check-antenna-gds`, with its two cases in
  `make ci`), scan flush, four-state, reset crossings,
  clock tree at every corner and mode with the SDC's slew limits,
  TopMetal2 spacing, the pair's grid and clock balance, two-instance at
  three corners.
- On main: the ring reset's crossing into `clk` and the receiver's reset
  (design review DR9), checked by `make check-reset-crossing`; hand-off
  constraints by mode; the twelve specification points above.

Open:
- The whole `make signoff` of main's layout (r25, built again as r26):
  the kit's DRC of `dbe` and that run's verdict, `make views` in full,
  the pair's layout and sign-off on the new views, and every own check on
  r26 (`check-antenna-gds` passed on r25's GDS). On this machine, where
  the flow ran 2.2 to 2.5 times slower than in r22 to r25, it took
  5 h 4 min from an empty build folder to the final database, and the
  DRC of `dbe` (12,261 s on r21's run) comes on top. The ECO of r25 and
  r26 ends on FLW-0971 with setup
  −0.402 ns on the flow's constraints, the `scan_en` path that neither
  sign-off mode times (+0.121 ns by `signoff`).
- `signoff`'s `antenna` check does not see the wire inside an SRAM up to
  its pin (signoff/pending, row `antenna_gds`, a tool row);
  `make check-antenna-gds` stands in for it.
- r21's global route: 11 overflows on Metal5 after the route stage's
  repair (r19c: 5 over `u_bank3`; thirty congestion rounds cleared those
  in r20g, runs/r20g-global-route-rounds.rst, a setting not yet through
  detailed routing), and the clock tree's pad buffers, which the spacing
  did not reduce (392 in r19c, 341 in r21 by the tree stage's log).
- The ECO on r21 (runs/r20-r21-clean-builds.rst): the antenna buffer goes
  beside the driver, so the violation moved along a chain of three
  buffers before it cleared, where a buffer beside the violating pin
  would follow the cause; a resize that has no room goes back to its size
  and the slack then read is the estimate of its nets, so rounds 2 and 3
  repeated each other and the ECO ended on FLW-0971 with −0.052 ns from
  `scan_en` on the flow's constraints (no path in either sign-off mode).
  Later rounds mostly resize cells that have no room to grow (r19e: 96 of
  281 slew misses left on a scratch copy with a tighter limit).
- The ECO's incremental global route writes its congestion report under a
  file name that it no longer owns: garbled names in the folder that the
  run started from (r19e, r19f), and on r21 four of the ECO's antenna
  reports overwritten; cause not read.
- The clock-path slew of release 1.0 is 3 ps inside its 0.35 ns limit at
  the slow corner (0.217 ns on r21).
- The pair is signed off on abutment models, whose `clk` arcs count from
  the mean register arrival like the pair's chained budgets, because the
  sign-off command's mean arrival at a level above leaves out the
  registers inside blocks. The hand-off models count from the clock pins
  and are held to flat timing by the two-instance check.
- One mutant of `dbe` (29 of 30 caught) and four control mutants of
  `dbe_pair` survive that no legal stimulus reaches
  (tests/cases/README.rst). The pair's one survivor over all modules at
  the sign-off, `test_mode` stuck at 0 in `u_dbe0`'s synchronizer of
  `rst_n` on the ring clock, is caught by the `test_mode_reset` run of
  commit ef54894.
- The kit's own SRAM layouts have Metal1 pin shapes off the 5 nm grid,
  which no run checks now, since the SRAMs are black boxes everywhere.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module in
`$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases against the model, the integrator test, the reset crossing check, the antenna check on its two cases, bench with coverage and mutants, the flow of `dbe` through global placement with its checks, and `signoff --early` on that database and on the synthesized `dbe_pair` |
| `make verify` | bench, coverage and mutants through `signoff` |
| `make cases` | regenerate tests/cases/ from the model |
| `make synth` … `make final` | flow stages of `dbe` (synth, floorplan, place, cts, route, eco, final), each redone only when the content of its inputs changes |
| `make views`, `make pair-final` | hand-off views of `dbe`, and `dbe_pair` to GDS on them |
| `make own-checks` | the project's own checks on the final data |
| `make check-reset-crossing` | the RTL's reset crossings (scripts/reset_crossing.py), and its bad case, which must fail |
| `make check-antenna-gds` | the kit's antenna rule on the final GDS of `dbe`, SRAM metal and gates included, a diode counted only for the layers that join it (scripts/antenna_gds.py, about 18 min) |
| `make signoff` | both levels to GDS, a whole `signoff` run of each and the own checks; the run of `dbe` starts at its final database, beside the views, the pair's layout and the own checks, and its log is build/signoff-dbe.log |

`make signoff JOBS=8` from an empty build took 4 h 19 min here for the
release: 1 h 45 min to the final database of `dbe`, 26 min for the views
and the pair's layout, 1 h 47 min for the sign-off of `dbe` (mostly the
kit's DRC) and 22 min for the pair's sign-off and the own checks
(runs/release-1.0.rst). On the layout of r21, with every stage up to
date, `make signoff JOBS=8` took 4 h 0 min, 12,261 s of it the kit's DRC
of `dbe`, whose latch-up rules run flat on one thread.

CI runs `make ci` with twelve `signoff` jobs. A clean clone of the
release commit 58282e7 with an empty HOME passed in 573 s, and one of
commit 5f6f18e in 552 s (7a849e7: 737 s,
265446f: 769 s beside a placement run of the flow; f3b9236: 648 s
beside an ECO run; c71abc4: 971 s at the lowest priority beside a route
stage).

Build results go to build/, which may be a link to a cache folder.

| folder | contents |
|---|---|
| doc/ | specification, plan, review table |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact model, case generator, sine table generator |
| tb/, tests/ | testbench, generated cases, four-state bench |
| constraints/ | SDC by mode |
| flow/ | flow settings and hook scripts by stage |
| scripts/ | own checks and report helpers |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, layout pictures |
