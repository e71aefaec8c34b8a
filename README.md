# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Routed dbe, standard cells coloured by unit](runs/final-r11.png)

Final `dbe` from run r11: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs as yellow outlines.
Every SRAM stands against a core edge, so that no macro lies across the
wires. The routing layers of the same layout are in runs/route-r11.png.

## Status

Not signed off. The RTL is frozen (see below). Both levels have been
through a `signoff` run in both modes (run r11): `dbe` to GDS with
its own floorplan, grid, clock trees, routing, antenna repair and a scripted
ECO stage, then its hand-off views, and `dbe_pair` built to GDS on those
views. The run of `dbe` is whole; that of `dbe_pair` is whole but for its
DRC, which had not finished when these figures were taken. Every miss is
listed in signoff/pending and below.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 | bench `workload` |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 9 of 9 items (`dbe_pair`) | r11 signoff `bench` |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`), 10 of 10 (`dbe_pair`) | r11 signoff `gatesim` |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`) | signoff `coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (`dbe`); 21 of 30, 14 of 20 (`dbe_pair`) | r11 signoff `mutants` |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 (60 of 21,774 points on random cycles) | r11 |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | −1.662 ns in func (446 endpoints, TNS −156.9 ns); recovery −0.492 ns (func), −0.202 ns (shift) | r11 signoff `slack` |
| hold at the fast corner | no violation | −0.031 ns, 6 endpoints in each mode | r11 signoff `slack` |
| slew, capacitance, port buffers | Liberty and SDC limits | 32 pins over 2.507 ns, 100 over 300 fF (slow); 21 `scan_in` ports unbuffered | r11 signoff `electrical` |
| outline | 3:2 | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm | r11 |
| starting utilization | 53% | 52.95% | r11 |
| cells (planned 62,000, bound 1.5 times) | at most 93,000 synthesized | 64,885 | r11 signoff `size` |
| clock insertion delay, skew (own script, extracted) | at most 2.7 ns, 0.6 ns | `clk` 1.938 to 2.734 ns, skew 0.796 ns at the slow corner; 0.530 ns typical, 0.368 ns fast | r11 own `clock_tree` |
| clock-pin slew at typical | at most 150 ps | 207.5 ps on 2 of 6,569 pins; signoff's latency 2.319 ns, skew 0.521 ns | r11 signoff `clocks` |
| routing | no overflow, clean | global route 90 overflows, detailed route 0 markers; 12 nets over the antenna ratio | r11 |
| power at 140 MHz on the workload | – | 67.6 mW (19.9 mW clock, 7.4 mW SRAMs) | r11 signoff `power` |
| static IR drop | at most 2.5% in `dbe` | 0.12% (1.4 mV) | r11 signoff `ir` |
| DRC | clean | 22 markers of M1.b beside `u_integ` | r11 signoff `drc` |
| LVS | clean | opens, shorts, ports and devices pass; 618 faults where Metal1 rails touch the SRAMs | r11 signoff `lvs` |
| two-instance model against flat timing | within 100 ps | up to 0.65 ns apart at the slow corner | r11 own `two_instance` |

The bench, coverage and mutant figures come from commit 1ff5725, whose RTL
is the frozen one, and were measured again in the r11 run. The layout and
sign-off figures come from run r11, built with the flow of commit 1815a26
(the ECO stage as committed there) and judged with the configuration of
commit 9fb77f2. Later commits change the rows beside the macros and the
pair's crossing entries, which r11 predates. The run records in runs/ give
the commands and report lines behind each figure.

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
- The bit-exact model, the benches of both levels, coverage over both in
  CI, mutants.
- Constraints by mode for both levels, floorplan with every macro against
  a core edge, power grid, scan replacement and stitching, placement with
  timing repair, own clock trees with balancing and repair.
- `dbe` through routing, antenna repair, the ECO stage, final reports and
  GDS (r11), and its hand-off views: abstract LEF with antenna areas on
  every signal pin, Liberty at slow, typical and fast, each written in its
  own session, netlist, SDC, SPEF and GDS.
- The whole `signoff` run of `dbe` in both modes. These checks pass: lock,
  design, size, structure, crossings, placement, grid, equiv, rtl, bench,
  coverage, mutants, gatesim, power, ir, routing, macros, parasitics,
  corners, sdc, constrained, exceptions and goals.
- `dbe_pair` built to GDS on those views. Its sign-off on them passed
  every check that ran but mutants and lvs (see below): bench, coverage,
  gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
  routing, antenna, power, ir, slack, clocks, electrical, corners,
  parasitics, sdc, constrained, exceptions and goals. Its DRC is still
  open.
- The own checks in `make signoff`, run on the r11 data: scan flush through
  all 16 chains of the final netlist, four-state on the RTL, the `clk` feed
  balance of `dbe_pair` (0.4 ps) and TopMetal2 spacing on its GDS pass.

Open, each listed in signoff/pending where signoff judges it:
- Timing of `dbe`: setup −1.662 ns, recovery −0.492 ns, hold −0.031 ns (r11
  signoff). The worst paths run through fanout trees of `sg13g2_buf_1` that
  the placement repair built on long nets, and through the reset tree of
  `clk`. The flow's placement wire model reads 12 to 15% less capacitance
  than extraction on long nets, and sign-off's slow corner adds its maximum
  RC on top. The ECO stage's repair sees no wire on the nets that it changes,
  so its own prediction (−0.297 ns) missed the extracted result.
- Slew and capacitance misses on the same nets, and 21 `scan_in` ports
  without a buffer.
- 12 nets over the antenna ratio after the ECO.
- LVS faults and the M1.b markers where Metal1 rails touch the SRAMs. Rows
  now end 1 µm short of every macro (commit 8059ce9), and the floorplan
  check fails on a rail that touches one; the r11 layout predates that.
- Clock tree from the extracted layout: skew 0.796 ns and insertion up to
  2.734 ns at the slow corner, over the 0.6 ns and 2.7 ns targets, and the
  0.150 ns slew bound at typical.
- The four-state check of the final netlist: `scan_out` stays unknown after
  reset, because the chains end on flops without a reset, while the RTL
  ties `scan_out` low.
- The two-instance check: the timing models and flat timing differ by up to
  0.65 ns at the pair's inputs.
- `dbe_pair`: the whole run's DRC with the kit's extra rules had not
  finished after two hours on the 2.2 × 2.9 mm pair, so every other check
  ran again in a run without drc. Its lvs and `levels` wait for `dbe` to
  pass. The crossing entries for its resets and `scan_in` were added after
  the whole run, which stopped on them.
- Two mutants survive that no legal stimulus reaches (tests/cases/README.rst).
- The `dbe_pair` bench catches 21 of 30 mutants over all modules (70%,
  against 85%). The survivors lie inside `dbe`, whose internals the pair
  bench does not compare with the model.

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
