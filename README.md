# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Placed dbe, standard cells coloured by unit](runs/place-r06.png)

Placed `dbe` from run r06: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs in yellow.

## Status

Not signed off. The RTL, model and testbench are at full size and pass every
bench run, coverage and mutant check. The flow reaches placement with setup
timing inside 1% of the period at the slow corner. Global routing of that
placement still overflows where vertical wires cross the bank rows. Clock tree, routing, GDS, the
hand-off views and `dbe_pair` are open.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 | bench `workload` |
| bench runs on RTL | all pass | 12 of 12 (`dbe`), 5 of 5 (`dbe_pair`) | signoff `bench` |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | signoff `mutants` |
| `clk` period at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 7.142 ns | placed WNS −0.043 ns, TNS −0.133 ns (ideal clocks) | r06 |
| hold at the fast corner | no violation | not measured: no clock tree in the committed flow | |
| outline | 3:2 | 2120.64 × 1413.72 µm die, 20.16/22.68 µm margins | r05, r06 |
| starting utilization | 53% | 53.01% | r05, r06 |
| cells (planned 62,000, bound 1.5 times) | at most 93,000 synthesized | 64,885 | r06 |
| clock insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.61 ns, 0.35 ns over registers and SRAM pins (slow, placement estimate); 1.30 ns with clock-gate pins | r08 |
| routing | no overflow, clean | global route overflows on the bank rows | r03, r06 |
| static IR drop | at most 2.5% in `dbe` | not run | |
| DRC, LVS | clean | not run | |
| two-instance model against flat timing | within 100 ps | not built | |

The placement, bench, coverage and mutant figures come from commit 1ff5725
(run r06 and the runs on the same RTL), the clock-tree figures from commit
3f35d90 (run r08, same RTL). The run
records in runs/ give the commands and report lines behind each figure.

## What is closed and what is open

Closed:
- The specification (doc/interface.rst) with the plan (doc/plan.rst) and the
  review table (doc/design_review.rst).
- Full-size RTL in rtl/, `LANES` = 4 after the first synthesis.
- The bit-exact model, twelve bench runs, coverage and mutants.
- Constraints by mode, floorplan, power grid, scan replacement and
  stitching, and placement with post-placement timing repair.

Open, each listed in signoff/pending where signoff judges it:
- Global routing overflows where vertical wires cross the bank rows, since
  the SRAMs leave only Metal5, which runs horizontally, free over them
  (r03, r06, r07). The next step is a floorplan review.
- The clock tree meets insertion delay and register skew on placement
  estimates (r08), but clock-gate pins lead their registers by up to 1.3 ns,
  and nothing is measured after routing yet.
- Routing, fill, GDS, ECO stage, views (LEF, Liberty at three corners,
  netlist, SPEF, SDC).
- `dbe_pair` floorplan, grid and sign-off, and the two-instance check.
- The project's own checks that need a final layout: scan flush through
  every chain, clock insertion and skew, TopMetal2 spacing.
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
| `make synth`, `make floorplan`, `make place` | flow stages of `dbe`, each redone only when the content of its inputs changes |
| `make signoff` | the whole flow and a whole `signoff` run |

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
