# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Final dbe, standard cells coloured by unit](runs/final-r25.png)

Final `dbe` of run r25, whose layout r27 built again and signed off:
down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs as yellow outlines.
Every SRAM stands against a core edge, and the centre channel between them
is open to every cell.

## Status

Main's layout is signed off. One `make signoff JOBS=8` of commit 19df219
from an empty build folder (run r27, runs/r27-whole-signoff.rst) built
both levels to GDS in 4 h 24 min and gave SIGNOFF PASS for `dbe` (30
checks passed, `lock`, `drc` and `record` among them) and for `dbe_pair`
(31 checks passed, `levels` among them), and every own check passed,
`make check-antenna-gds` included. The pair's recorded figures moved with
the new views of `dbe` (cell area −2.6%), so they were renewed in that run
by `signoff run --only placement,slack,routing --record` on the pair's
final database before its whole run compared them. Commit cf7792d holds
them. The commits after 19df219 change runs/signoff.csv, documents and
run records only. The table gives r27's figures, variant `base`.

The flow puts an antenna diode beside every SRAM input and every other
input on the SRAMs' nets after global route, and the ECO puts one beside
every input within 3% of its antenna limit (doc/plan.rst, *Antenna
diodes*). `signoff`'s `antenna` check runs `check_antennas`, which does
not see the wire inside an SRAM up to its pin, so `make
check-antenna-gds` (scripts/antenna_gds.py) runs the kit's antenna rule
on the final GDS with the SRAMs' metal and gates and stands in for that
part (signoff/pending, row `antenna_gds`, a tool row). On r27 it found no
marker in 31 rules.

| target | specification | measured |
|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 14 of 14 (`dbe_pair`, with the reset runs and the `test_mode_reset` run) |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`), 20 of 20 (`dbe_pair`) |
| integrator saturation at 2^48 − 1 | bit-exact | 64 sums, 12 saturations, 3 exactly at the limit (`make integrator-test`) |
| line and branch coverage | 90% | 99.5% lines, 99.4% branches (`dbe`); 99.0% and 98.5% (`dbe_pair`) |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 control (`dbe`); 30 of 30, 16 of 20 control (`dbe_pair`) |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | +0.121 ns in func, +3.547 ns in shift (recovery of the reset release +2.988 ns) |
| hold at the fast corner | no violation | +0.052 ns in func, +0.044 ns in shift |
| slew, capacitance, fanout | Liberty and SDC limits | all within (worst capacitance 294.8 of 300 fF, worst slew 0.450 of 0.595 ns at an SRAM input) |
| outline | 3:2, fixed at freeze | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm |
| starting utilization | 53% | 52.96% |
| clock insertion delay, skew (own script, extracted, every corner and mode) | at most 2.7 ns, 0.6 ns | 2.249 ns and 0.350 ns at slow, 1.482 and 0.258 typical, 1.039 and 0.199 fast |
| clock-path slew (SDC limit, own script at every pin of the tree) | 0.35 ns `clk`, 0.50 ns ring | 0.235 and 0.121 ns at slow |
| routing | no overflow, clean | global route 6 overflows on Metal5 after the route stage's repair, detailed route 0 markers, 0 antenna nets |
| antenna ratio on the final GDS, SRAM metal and gates included (own script, kit's rule) | no marker | no marker in 31 rules |
| power at 140 MHz on the workload | – | 64.34 mW |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | 0.09% on VDD and on VSS in `dbe`; 0.06% on each rail in `dbe_pair` |
| DRC, LVS | clean | 0 DRC markers (6,287 s), LVS clean, with the kit SRAMs as the kit's black boxes in `dbe` and `dbe` as a checked black box in the pair |
| two-instance model against flat timing | within 100 ps at every corner | 0.053 ns at slow, 0.030 typical, 0.016 fast |
| `dbe_pair` timing on the models | no violation | setup +2.031 ns, hold +0.024 ns (shift, fast; +0.167 ns in func) |
| verdict | SIGNOFF PASS | PASS for `dbe` (30 checks) and `dbe_pair` (31 checks), one `make signoff` of commit 19df219 |

The RTL is the frozen one of commit 1ff5725 with the ring reset crossing
of commit 46d2c80.

## Work since release 1.0

Release 1.0 stands on commit 58282e7. Main holds the following beyond it,
and run r27 built and signed off all of it (see Status). The runs that
led there are recorded in runs/r19c-clock-net-choice.rst,
runs/r20-r21-clean-builds.rst, runs/r22-r25-antenna-diodes.rst and
runs/r27-whole-signoff.rst.

- Flow changes toward release 1.1. Tie cells are moved next to their
  loads after global placement, the placement's setup repair works to a
  0.2 ns margin, and the clock nets that span more than 80 µm or leave a
  clock gate get double spacing from the clock tree stage on. The ECO runs
  `repair_design` in every round with a miss, repairs hold to 20 ps past
  its margin and puts a buffer beside the driver of a net that keeps its
  antenna violation after diodes. The own clock check also reports release
  1.1's `clk` targets (slew 0.30 ns, skew 0.50 ns, insertion 2.45 ns) as
  met or missed.
- Antenna diodes at the SRAMs. After the global-route stage's repair a
  diode goes within 25 µm of every SRAM input, clock pins included, and of
  every other input on a net that reaches an SRAM pin (731 pins, the
  farthest diode 24.5 µm away on r27). The ECO adds one beside every input
  within 3% of its limit, legalizes `repair_design`'s buffers before the
  setup repair and buffers an input that the extraction still reads over
  its slew limit. `make check-antenna-gds` holds the final GDS to the
  kit's antenna rule with the SRAMs' own metal and gates.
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
- Main's layout (r27), signed off by one `make signoff` of commit 19df219
  from an empty build folder: SIGNOFF PASS for `dbe` (30 checks) and for
  `dbe_pair` (31 checks), the lock compared and the record checked, and
  every own check passing, `make check-antenna-gds` included.
- Antenna diodes (doc/plan.rst, *Antenna diodes*): beside every SRAM
  input and every input on the SRAMs' nets from the global-route stage on
  (all 731 pins within 24.5 µm on r27), and beside every input within 3%
  of its limit in the ECO. No antenna marker on r27's final GDS by the
  kit's rule with the SRAMs' metal and gates.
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
  519 s, one of commit f3b9236 in 648 s (beside the ECO of r25, at the
  lowest priority), and one of commit cf7792d in 519 s.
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
- `signoff`'s `antenna` check does not see the wire inside an SRAM up to
  its pin (signoff/pending, row `antenna_gds`, a tool row);
  `make check-antenna-gds` stands in for it.
- The ECO ends on FLW-0971 with setup −0.402 ns on the flow's
  constraints, the `scan_en` path that neither sign-off mode times
  (+0.121 ns by `signoff`, r27).
- Global route: 6 overflows on Metal5 after the route stage's repair on
  r27 (r19c: 5 over `u_bank3`; thirty congestion rounds cleared those in
  r20g, runs/r20g-global-route-rounds.rst, a setting not yet through
  detailed routing), and the clock tree's pad buffers, which the spacing
  did not reduce (392 in r19c, 341 in r21 and r27 by the tree stage's
  log).
- The ECO's antenna repair: a net that keeps its violation after diodes
  gets a buffer beside its driver, so on r27 three such nets took two
  more reroutes before the last violation cleared, where a buffer beside
  the violating pin would follow the cause. A resize that has no room
  goes back to its size, and later rounds mostly resize cells that have
  no room to grow (r19e: 96 of 281 slew misses left on a scratch copy
  with a tighter limit).
- The ECO's incremental global route writes its congestion report under a
  file name that it no longer owns: garbled names in the folder that the
  run started from (r19e, r19f, and two files in r27), and on r21 four of
  the ECO's antenna reports overwritten; cause not read.
- The clock-path slew of release 1.0 is 3 ps inside its 0.35 ns limit at
  the slow corner (0.235 ns on r27).
- The pair's hold across its scan inputs in shift mode is +0.024 ns at
  the fast corner on r27's views (`scan_in[31]` to the second copy's
  `scan_in[15]`), against a worst hold of +0.160 ns on r21's views, and
  +0.167 ns in func.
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
(runs/release-1.0.rst). For r27, from an empty build, it took 4 h 24 min:
2 h 30 min to the final database of `dbe`, then 1 h 45 min for the
sign-off of `dbe`, 6,287 s of it the kit's DRC, whose latch-up rules run
flat on one thread, with the views, the pair's layout and the own checks
beside it, and 8 min for the pair's sign-off.

CI runs `make ci` with twelve `signoff` jobs. A clean clone of the
release commit 58282e7 with an empty HOME passed in 573 s, and one of
commit 5f6f18e in 552 s (7a849e7: 737 s,
265446f: 769 s beside a placement run of the flow; f3b9236: 648 s
beside an ECO run; c71abc4: 971 s at the lowest priority beside a route
stage; cf7792d: 519 s).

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
