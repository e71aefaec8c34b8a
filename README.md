# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Placed dbe, standard cells coloured by unit](runs/place-r10.png)

Placed `dbe` from run r10: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs in yellow. Every SRAM
stands against a core edge, so that no macro lies across the wires.

## Status

Not signed off. The RTL is frozen (see below). The model, RTL and both
levels' testbenches are at full size and pass every bench run, coverage and
mutant check. `dbe` is placed with its own floorplan, grid and clock trees,
and global and detailed routing reach zero router markers (r10); the
antenna repair round, the ECO stage, GDS, the hand-off views, `dbe_pair` on
the real views and the whole `signoff` runs are open.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 | bench `workload` |
| bench runs on RTL | all pass | 12 of 12 (`dbe`), 5 of 5 (`dbe_pair`) | signoff `bench` |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`) | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | signoff `mutants` |
| `clk` period at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 7.142 ns | WNS −0.01 ns, TNS −0.02 ns after the clock tree (placement parasitics); −1.015 ns, TNS −64.6 ns with global-route parasitics, unrepaired | r10 |
| hold at the fast corner | no violation | +0.03 ns after the clock tree (placement parasitics); −0.135 ns with global-route parasitics, unrepaired | r10 |
| outline | 3:2 | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm | r09, r10 |
| starting utilization | 53% | 52.95% | r09, r10 |
| cells (planned 62,000, bound 1.5 times) | at most 93,000 synthesized | 64,885 | r10 |
| clock insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.18 to 2.57 ns, 0.39 ns over registers and SRAM pins (slow, placement estimate); the own script's 0.150 ns slew bound at typical is missed at the hub input (0.162 ns) | r10 |
| routing | no overflow, clean | global route 74 overflows after 10 rounds, detailed route 0 markers after 4 iterations, before antenna repair; after the first antenna round (1,083 violations, 1,199 diodes) 0 markers again, the second round (66 violations, 88 diodes) stopped unfinished | r10 |
| static IR drop | at most 2.5% in `dbe` | not run | |
| DRC, LVS | clean | not run | |
| two-instance model against flat timing | within 100 ps | script written, not run on final views | |

The bench, coverage and mutant figures come from commit 1ff5725, whose RTL
is the frozen one. The floorplan, placement and clock-tree figures come from
commits 67e8b5d and b3e3b26 (runs r09 and r10, the same placement and clock tree since 67e8b5d). The run records in runs/ give the
commands and report lines behind each figure.

## RTL freeze

The RTL is frozen as of commit 1ff5725: `LANES` = 4, 64,885 cells and
855,677 µm² of standard cells from synthesis (1,412,572 µm² with the seven
SRAMs), 942,053 µm² of cells after scan replacement. At 53% starting
utilization and 3:2 that gives a core of 2074.56 × 1364.58 µm and a die of
2114.88 × 1409.94 µm. Every later RTL change cites the report, review finding
or failing test that needs it.

## What is closed and what is open

Closed:
- The specification (doc/interface.rst) with the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- Full-size RTL in rtl/, `LANES` = 4, frozen.
- The bit-exact model, twelve bench runs for `dbe` and five for
  `dbe_pair`, coverage over both in CI, mutants.
- Constraints by mode for both levels, floorplan with every macro against
  a core edge, power grid, scan replacement and stitching, placement with
  timing repair, own clock trees with balancing and repair.
- Global and detailed routing of `dbe` to zero router markers before
  antenna repair (r10).
- Scripts for the rest, all run by `make signoff`: the ECO stage on the
  routed database (flow/dbe/eco.tcl), final reports and GDS, the hand-off
  views (flow/views.mk), the `dbe_pair` flow (flow/dbe_pair.mk) and the
  project's own checks (flow/checks.mk). The ECO and final stages have not
  run yet. The views and the pair flow ran only on an earlier unrouted
  `dbe`.

Open, each listed in signoff/pending where signoff judges it:
- The antenna repair round of detailed routing, the ECO stage on the
  extracted routed database (the setup and hold misses above), GDS and the
  views from the final database.
- `dbe_pair` on the real views: it was built to GDS on views of an earlier
  unrouted `dbe`, where sign-off's timing, placement, routing and equivalence
  checks passed; its DRC and LVS have not run.
- The whole `signoff` runs of both levels in both modes.
- The project's own checks on final data: scan flush through every chain,
  four-state on the final netlist, clock insertion and skew from SPEF, clk
  feed balance, TopMetal2 spacing and the two-instance check. Each was seen
  to fail on a bad input and runs only on stand-ins so far.
- The timing models count `clk` arcs from the mean register clock arrival,
  as the port budgets do (doc/integration.rst); the two-instance check is
  the test of that convention and has not run.
- Two mutants survive that no legal stimulus reaches (tests/cases/README.rst).

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module in
`$PYTHON_EXE`, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, cases against the model, bench with coverage and mutants, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make verify` | bench, coverage and mutants through `signoff` |
| `make cases` | regenerate tests/cases/ from the model |
| `make synth` … `make final` | flow stages of `dbe` (synth, floorplan, place, cts, route, eco, final), each redone only when the content of its inputs changes |
| `make views`, `make pair-final` | hand-off views of `dbe`, and `dbe_pair` to GDS on them |
| `make own-checks` | the project's own checks on the final data |
| `make signoff` | both levels to GDS, a whole `signoff` run of each, then the own checks |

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
