# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Final dbe, standard cells coloured by unit](runs/final-r16d.png)

Final `dbe` from run r16d: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs as yellow outlines.
Every SRAM stands against a core edge, and the centre channel between them
is open to every cell.

## Status

Not signed off. The RTL is frozen (see below). The latest layouts of `dbe`
are r16d and r16f, the first on the fixed die with the centre channel open,
the port cells and SRAM capture flops at their pins, timing-driven
placement and the shorter clock tree (runs/r16-placement.rst,
runs/r16-clock-tree-and-global-route.rst, runs/r16d-route-and-eco.rst).
r16f is r16d's routed database through the ECO that also repairs hold
below 0.03 ns and capacitance or slew violations. Its `signoff` run meets
setup (+0.188 ns at the slow corner) and hold (+0.034 ns at the fast
corner) in both modes, and is open on two flop outputs over the 300 fF
capacitance limit (330.6 and 311.6 fF, loaded by antenna diodes) and one
net over the antenna ratio. Its DRC, LVS and later checks had not finished
when the session ended, nor had its views, the pair on them and the own
checks. r16d's whole run passed LVS, IR and power and was open on the same
two pins, the same net and a hold miss of 0.000172 ns, which r16f removes.
`dbe_pair` was last built and signed off on the r15 views.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 | r16d signoff `bench` |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 13 of 13 (`dbe_pair`, with the new reset runs) | r16d signoff; pair bench of the working tree |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`) | r16d signoff `gatesim` |
| integrator saturation at 2^48 − 1 | bit-exact | 64 sums, 12 saturations, 3 exactly at the limit | `make integrator-test` |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`); 99.0% and 98.2% (`dbe_pair`) | signoff `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (`dbe`) | r16d signoff `mutants` |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 | r16d signoff |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | +0.188 ns in func, +3.085 ns in shift (r15: −1.182 ns) | r16f signoff `slack` |
| hold at the fast corner | no violation | +0.034 ns in func and in shift (r16d: −0.000172 ns on 1 endpoint) | r16f signoff `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | 2 pins over 300 fF (330.6, 311.6 fF); slew and fanout pass; every SRAM output within its 64 fF | r16f signoff `electrical` |
| outline | 3:2, fixed at freeze | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm | r16d |
| starting utilization | 53% | 52.95% | r16d floorplan |
| clock insertion delay, skew (own script, extracted, every corner and mode) | at most 2.7 ns, 0.6 ns | r15: 2.756 ns and 0.748 ns at slow; r16d not measured; the balance's aim fell from 2.62 to 2.13 ns | r15 own `clock_tree`, r16d clock-tree log |
| clock-path slew (SDC limit, own script at every pin of the tree) | 0.35 ns `clk`, 0.50 ns ring | r15: 0.222 and 0.329 ns at slow | r15 own `clock_tree` |
| routing | no overflow, clean | global route 46 overflows, detailed route 0 markers; 1 net over the antenna ratio | r16d, r16f signoff `antenna` |
| power at 140 MHz on the workload | – | 69.7 mW (r15) | r15 signoff `power` |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | passes (r16d); 0.101% (r15) in `dbe`, 0.062% in `dbe_pair` (r15) | signoff `ir` |
| DRC, LVS | clean | LVS clean (r16d); DRC of r16d and both of r16f not finished in this session; r15 clean (862 rules) | r16d, r15 signoff |
| two-instance model against flat timing | within 100 ps at every corner | 0.103 ns at slow, 0.064 typical, 0.034 fast, on the hand-off models of r15 | r15 views, own `two_instance` |
| `dbe_pair` timing on the models | no violation | setup +0.377 ns, hold +0.129 ns | r15 pair signoff `slack` |

The RTL is the frozen one of commit 1ff5725. r16d was placed, routed and
put through the ECO with the flow of commits 46bc196 to fc15de2 and judged
with the configuration of commit fc15de2; r16f's ECO is that of commit
daf56b3, and its run was judged with the pending list of commit 7e1a521. The run records in runs/ give the commands and report lines
behind each figure.

## RTL freeze

The RTL is frozen as of commit 1ff5725: `LANES` = 4, 64,885 cells and
855,677 µm² of standard cells from synthesis (1,412,572 µm² with the seven
SRAMs), 942,053 µm² of cells after scan replacement. At 53% starting
utilization and 3:2 that gives a core of 2074.56 × 1364.58 µm and a die of
2114.88 × 1409.94 µm, which the floorplan now takes as fixed. Every later
RTL change cites the report, review finding or failing test that needs it.

## What is closed and what is open

Closed:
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
- Setup and hold of `dbe`: met at sign-off on r16f in both modes (setup
  +0.188 ns, hold +0.034 ns; r15: −1.182 ns).
  The lane-0 rows are no longer full (no 50 µm tile over 77%), and detailed
  routing takes 46 minutes instead of 1 h 54 min.
- Hand-off views: abstract LEF, Liberty at three corners with arcs from the
  clock pins, netlist, SDC, SPEF, GDS, each naming its run and commit, and
  abutment models for the pair's own sign-off.
- CI through global placement: a clean clone of commit fc15de2 passed in
  1,155 s beside the flow runs (5857c99: 1,058 s).
- The own checks: floorplan, scan flush, four-state, clock tree at every
  corner and mode with the SDC's slew limits, TopMetal2 spacing, the pair's
  grid and clock balance, two-instance at three corners.

Open, each listed in signoff/pending:
- Two flop outputs over 300 fF and one antenna net on r16f, the same as
  on r16d, although the ECO's electrical repair found both pins and its
  diode rounds the net. r16f's DRC, LVS, views, pair and own checks have
  not run to the end.
- Clock tree: not yet measured on a routed layout with the shorter tree.
  r15 missed insertion (2.756 ns) and skew (0.748 ns) at slow.
- The two-instance check, 3 ps over at the slow corner on r15's views.
  The port nets are now untouchable and their buffers sit at the pins,
  which removes the cause, but no pair has been built on r16 views yet.
- `dbe_pair` `levels` waits for a `dbe` run that says PASS.
- The pair is signed off on abutment models, whose `clk` arcs count from
  the mean register arrival like the pair's chained budgets, because the
  sign-off command's mean arrival at a level above leaves out the
  registers inside blocks. The hand-off models count from the clock pins
  and are held to flat timing by the two-instance check.
- Clock nets have no routing layers or spacing of their own.
- Release 1.0 (a `make signoff` from a clean checkout) has not been run.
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
fc15de2 with an empty HOME passed in 1,155 s beside the flow's runs, with
about 5 minutes in global placement and 4.5 minutes in mutants.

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
