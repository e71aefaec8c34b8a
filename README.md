# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Final dbe, standard cells coloured by unit](runs/final-r17b.png)

Final `dbe` from run r17b: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs as yellow outlines.
Every SRAM stands against a core edge, and the centre channel between them
is open to every cell.

## Status

Both levels are signed off on run r17b: the whole `signoff` run of `dbe`
and that of `dbe_pair` on its views each say SIGNOFF PASS, and every own
check passes. The RTL is frozen (see below). r17 is the first run of every
stage from an empty build folder (`make signoff`), and r17b is its routed
database through the ECO in rounds, which judges each round on a fresh
extraction (runs/r17-clean-build.rst). Release 1.0, the same from a clean
checkout in one `make signoff`, has not been built yet.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 | r17b signoff `bench` |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 13 of 13 (`dbe_pair`, with the reset runs) | r17b signoff, both levels |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`) | r17b signoff `gatesim` |
| integrator saturation at 2^48 − 1 | bit-exact | 64 sums, 12 saturations, 3 exactly at the limit | `make integrator-test` |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`); 99.0% and 98.2% (`dbe_pair`) | r17b signoff `coverage`, both levels |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93.3%), 19 of 20 control (95%) (`dbe`) | r17b signoff `mutants` |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 | r17b signoff |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | +0.122 ns in func, +2.648 ns in shift (r15: −1.182 ns) | r17b signoff `slack` |
| hold at the fast corner | no violation | +0.030 ns in func and in shift | r17b signoff `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | all within (r16f: 2 pins over 300 fF) | r17b signoff `electrical` |
| outline | 3:2, fixed at freeze | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm | r17b own floorplan check |
| starting utilization | 53% | 52.95% | r17b own floorplan check |
| clock insertion delay, skew (own script, extracted, every corner and mode) | at most 2.7 ns, 0.6 ns | 2.465 ns and 0.553 ns at slow, 1.649 and 0.436 typical, 1.170 and 0.344 fast (r15: 2.756 and 0.748 at slow) | r17b own `clock_tree` |
| clock-path slew (SDC limit, own script at every pin of the tree) | 0.35 ns `clk`, 0.50 ns ring | 0.347 and 0.206 ns at slow | r17b own `clock_tree` |
| routing | no overflow, clean | global route 48 overflows after 10 iterations, detailed route 0 markers, 0 antenna nets | r17, r17b signoff `routing`, `antenna` |
| power at 140 MHz on the workload | – | 64.96 mW, 17.4 mW of it in the clock network (r15: 69.7 mW) | r17b signoff `power` |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | 0.13% on VDD and 0.10% on VSS in `dbe`; 0.062% in `dbe_pair` | r17b signoff `ir`, both levels |
| DRC, LVS | clean | 0 DRC markers, LVS clean, with the kit SRAMs as the kit's black boxes in `dbe` and `dbe` as a checked black box in the pair | r17b signoff `drc`, `lvs`, both levels |
| two-instance model against flat timing | within 100 ps at every corner | 0.053 ns at slow, 0.031 typical, 0.017 fast (r15: 0.103 at slow) | r17b views, own `two_instance` |
| `dbe_pair` timing on the models | no violation | setup +1.517 ns, hold +0.068 ns | pair on r17b, signoff `slack` |
| verdict | SIGNOFF PASS | PASS for `dbe` (29 checks) and `dbe_pair` (30 checks) | r17b, pair on r17b |

The RTL is the frozen one of commit 1ff5725. r17 ran the flow of commit
9379231 with the ECO of commit 265446f. r17b took r17's routed database
through the ECO of commit 66ca369 (commit 3a4225a only ends a round that
changes nothing). Its views were written from commit 3a4225a, with
only run records and the pending list changed in the working tree, and its
sign-off run read the configuration of commit 9699d26, whose pending list
names no `dbe` check. The GDS view was copied again unchanged at commit
5d71617, the pair's final stage run on it, and the pair's sign-off run read
the configuration of that commit with an empty pending list. The run
records in runs/ give the commands and report lines behind each figure.

## RTL freeze

The RTL is frozen as of commit 1ff5725: `LANES` = 4, 64,885 cells and
855,677 µm² of standard cells from synthesis (1,412,572 µm² with the seven
SRAMs), 942,053 µm² of cells after scan replacement. At 53% starting
utilization and 3:2 that gives a core of 2074.56 × 1364.58 µm and a die of
2114.88 × 1409.94 µm, which the floorplan now takes as fixed. Every later
RTL change cites the report, review finding or failing test that needs it.

## What is closed and what is open

Closed:
- Both levels signed off on r17b: SIGNOFF PASS for `dbe` (29 checks
  passed, none open) and for `dbe_pair` on the r17b views (30 checks
  passed, `levels` among them), figures in runs/signoff.csv. The hand-off
  GDS is now the final stage's own, byte for byte, so that the pair finds
  `dbe`'s passing run for its `lvs` and `levels`. signoff/pending is empty.
- The specification (doc/interface.rst) with the plan (doc/plan.rst), the
  review table (doc/design_review.rst, rows F3 to F8 for the open channel
  and the cells at their pins) and the integration notes
  (doc/integration.rst, with the pin table in doc/pins.rst).
- Full-size RTL in rtl/, `LANES` = 4, frozen.
- The bit-exact model, the benches of both levels with the reset runs
  (each reset alone in mid-traffic, at exactly its 160 ns, together, from a
  random history, and in every ring cycle of a word's crossing), the
  integrator's saturation bench, coverage, mutants.
- Constraints by mode with clock-path slew limits, the fixed floorplan,
  power grid, scan, timing-driven placement with the port buffers, port
  registers and SRAM capture flops moved to their pins, own clock trees,
  repair on the global-route estimate, detailed routing, the ECO.
- Setup, hold, electrical limits and antennas of `dbe`: met at sign-off
  on r17b in both modes (setup +0.122 ns, hold +0.030 ns; r15: −1.182 ns
  setup). No 50 µm tile of the placement is over 77%, and detailed routing
  takes 27.5 minutes at 12 threads (r15: 1 h 54 min).
- The ECO in rounds on the extracted database, until nothing misses or a
  round changes nothing (runs/r17-clean-build.rst).
- Clock tree: insertion, skew and clock-path slew within the limits at
  every corner and mode on r17b (own `clock_tree`).
- Two-instance: model and flat timing within 0.053 ns at every corner on
  the r17b views (own `two_instance`).
- Hand-off views: abstract LEF, Liberty at three corners with arcs from the
  clock pins, netlist, SDC, SPEF, GDS, each naming its run and commit, and
  abutment models for the pair's own sign-off.
- CI through global placement: a clean clone of commit 7a849e7 with an
  empty HOME passed in 737 s.
- The own checks: floorplan, scan flush, four-state, clock tree at every
  corner and mode with the SDC's slew limits, TopMetal2 spacing, the pair's
  grid and clock balance, two-instance at three corners. All pass on r17b
  and the pair on its views.

Open:
- The pair is signed off on abutment models, whose `clk` arcs count from
  the mean register arrival like the pair's chained budgets, because the
  sign-off command's mean arrival at a level above leaves out the
  registers inside blocks. The hand-off models count from the clock pins
  and are held to flat timing by the two-instance check.
- Clock nets have no spacing of their own. Double spacing (option
  `DBE_CLOCK_NDR=1`) cut the worst clock slew on the global-route
  estimate from 0.256 to 0.172 ns. In r18 it took the routed setup slack
  from +0.313 to +0.026 ns, and its ECO stopped, but r18b, the same
  routed database through the ECO of commit 21cac43, ended at setup
  +0.188 ns and hold +0.036 ns on the flow's extraction. It stays off
  until a whole run with it is judged (runs/r18-clock-spacing.rst). The clock-path slew of r17b is 3 ps inside
  its 0.35 ns limit at the slow corner.
- The ECO's `repair_design` stopped with RSZ-0074 in a round after the
  first (r18), where the resizer builds its trees from the earlier
  rounds' global routes. Since commit 21cac43 it runs in the first round
  only, and later rounds split overloaded nets at their drivers (r18b went
  past that point). A slew miss in a later round is then left to the
  report. r17b, signed off with the ECO before that change, needed no
  electrical repair after its first round.
- Release 1.0 (a `make signoff` from a clean checkout, both levels PASS)
  has not been run. r17b's ECO ran on a copy of r17's routed database and
  its last line, the SDC copy, was done by hand.
- Two mutants of `dbe` and six of `dbe_pair` survive that no legal
  stimulus reaches (tests/cases/README.rst).
- The kit's own SRAM layouts have Metal1 pin shapes off the 5 nm grid,
  which no run checks now, since the SRAMs are black boxes everywhere.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module in
`$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases against the model, the integrator test, bench with coverage and mutants, the flow of `dbe` through global placement with its checks, and `signoff --early` on that database and on the synthesized `dbe_pair` |
| `make verify` | bench, coverage and mutants through `signoff` |
| `make cases` | regenerate tests/cases/ from the model |
| `make synth` … `make final` | flow stages of `dbe` (synth, floorplan, place, cts, route, eco, final), each redone only when the content of its inputs changes |
| `make views`, `make pair-final` | hand-off views of `dbe`, and `dbe_pair` to GDS on them |
| `make own-checks` | the project's own checks on the final data |
| `make signoff` | both levels to GDS, a whole `signoff` run of each, then the own checks |

CI runs `make ci` with twelve `signoff` jobs. A clean clone of commit
7a849e7 with an empty HOME passed in 737 s (265446f: 769 s, beside a
placement run of the flow).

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
