# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Final dbe, standard cells coloured by unit](runs/final-r14.png)

Final `dbe` from run r14c: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs as yellow outlines.
Every SRAM stands against a core edge, so that no macro lies across the
wires. The routing layers of the same layout are in runs/route-r14.png.

## Status

Not signed off. The RTL is frozen (see below). The latest layout of `dbe` is
run r14c: the flow with the wire model fitted to extraction and repair
without `sg13g2_buf_1`, taken from routing to GDS without an ECO, because
both ECO attempts on it were stopped (runs/r14-calibrated-repair.rst). It
went through a whole `signoff` run in both modes. `dbe_pair` was built to
GDS on the r14c views and went through every check but drc and lvs: its DRC
with the kit's extra rules runs for over four hours on the pair, and its LVS
waits for a clean `dbe`. Every miss is listed in signoff/pending and below.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 | bench `workload` |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 11 of 11 items (`dbe_pair`) | r14c signoff `bench` |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`), 14 of 14 (`dbe_pair`) | r14c signoff `gatesim` |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`); 98.6% and 97.3% (`dbe_pair`) | signoff `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (`dbe`); 28 of 30, 16 of 20 (`dbe_pair`) | r14c signoff `mutants` |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 7 of 7 (54 of 21,774 points on random cycles) | r14c |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | −0.500 ns in func (32 of 13,671 endpoints, TNS −3.85 ns); no recovery miss | r14c signoff `slack` |
| hold at the fast corner | no violation | −0.063 ns (36 endpoints) in each mode; −0.032 ns at typical | r14c signoff `slack` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | no slew miss; 3 pins over 300 fF (worst 339.8 fF); 25 clock-tree buffers with fanout 9 to 11 over 8; every port buffered | r14c signoff `electrical` |
| outline | 3:2 | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm | r14c |
| starting utilization | 53% | 52.95% | r14c |
| cells (planned 62,000, bound 1.5 times) | at most 93,000 synthesized | 64,885 | r14c signoff `size` |
| clock insertion delay, skew (own script, extracted) | at most 2.7 ns, 0.6 ns | `clk` 2.052 to 2.837 ns, skew 0.785 ns at the slow corner; 0.528 ns typical, 0.384 ns fast | r14c own `clock_tree` |
| clock-pin slew at typical | at most 150 ps | no pin over | r14c signoff `clocks` |
| routing | no overflow, clean | global route 255 overflows, detailed route 0 markers; 43 nets over the antenna ratio | r14c |
| power at 140 MHz on the workload | – | 70.4 mW (21.4 mW clock, 7.3 mW SRAMs) | r14c signoff `power` (`--only power,ir`) |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | 0.099% (1.2 mV) (`dbe`); 0.062% (`dbe_pair`) | r14c signoff `ir` (`--only power,ir`) |
| DRC | clean | r14c: still running at landing; r11: 22 markers of M1.b beside `u_integ` | r14c, r11 signoff `drc` |
| LVS | clean | clean (SRAMs as the kit's black boxes) | r14c signoff `lvs` |
| two-instance model against flat timing | within 100 ps | 0.300 ns apart at the slow corner, 0.169 ns typical, 0.107 ns fast | r14c own `two_instance` |
| `dbe_pair` timing on the models | no violation | setup +1.259 ns, hold +0.040 ns (fast, shift) | r14c views, pair signoff `slack` |

The RTL is the frozen one of commit 1ff5725. The layout of r14c comes from
the flow of commit fd5f197, and the pair's bench cases from commit c76e77d.
The sign-off figures were judged with the constraints and the configuration
of commit 83c26a9, whose constraints differ from those of fd5f197 only in
sign-off's functional mode. The run records in runs/ give the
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
- The bit-exact model, the benches of both levels, coverage over both in
  CI, mutants at both levels.
- Constraints by mode for both levels, floorplan with every macro against
  a core edge, power grid, scan replacement and stitching with buffered
  `scan_in` ports and `scan_out` held low outside shift, placement with
  timing repair on a wire model fitted to extraction, own clock trees with
  balancing and repair.
- `dbe` through routing, antenna repair, final reports and GDS (r14c), and
  its hand-off views: abstract LEF with antenna areas on every signal pin,
  Liberty at slow, typical and fast, each written in its own session and
  carrying the OCV of its check arcs, netlist, SDC, SPEF and GDS.
- The whole `signoff` run of `dbe` in both modes (r14c). These checks pass:
  lock, design, size, structure, crossings, placement, grid, equiv, rtl,
  bench, coverage, mutants, gatesim, power, ir, routing, macros,
  parasitics, corners, clocks, sdc, constrained, exceptions, lvs and goals.
  Its DRC was still running when these figures were taken.
- `dbe_pair` built to GDS on the r14c views, and every check of its
  sign-off but drc and lvs passes: lock, design, size, structure,
  crossings, placement, grid, equiv, rtl, bench, coverage, mutants,
  gatesim, power, ir, routing, antenna, electrical, parasitics, slack,
  corners, macros, clocks, constrained, exceptions, sdc and goals.
- The own checks in `make signoff` on the r14c data pass for the final
  floorplan (outline, utilization, macros, pins, scan chains, no Metal1
  rail on a macro), the scan flush through all 16 chains of the final
  netlist, four-state on the RTL and on the final netlist, the `clk` feed
  balance of `dbe_pair` (0.4 ps) and TopMetal2 spacing on its GDS.

Open, each listed in signoff/pending where signoff judges it:
- Timing of `dbe`: setup −0.500 ns on 32 endpoints in the lane
  accumulators, hold −0.063 ns on 36 endpoints (scan inputs from the
  detector into the CIC flops), both from r14c, which has no ECO. The ECO
  stage was stopped twice on r14: with the placement's repair margins it
  changed 5,327 nets and its incremental global route did not finish in an
  hour, and with repair to the Liberty limits its detailed route stalled at
  596 markers. Both figures are those of the routed database, which the
  ECO's own extraction read as −0.500 ns and −0.072 ns.
- 43 nets over the antenna ratio, left for the ECO.
- Electrical: 3 pins over 300 fF, and 25 clock-tree buffers that drive 9 to
  11 loads, because the clock tree now splits a spread leaf group into two
  buffers of the same level without lowering the parent's fanout.
- Clock tree from the extracted layout: insertion 2.052 to 2.837 ns and
  skew 0.785 ns at the slow corner (`ring_in_clk` skew 0.922 ns), and the
  same fanout over 8, against the 2.7 ns, 0.6 ns and 8 of the own check.
- The two-instance check: the models now carry the OCV that flat timing
  applies inside each copy, and the port buffers are `sg13g2_buf_4`, which
  brought the largest difference from 0.654 ns (r11) to 0.300 ns at the
  slow corner, 0.169 ns typical and 0.107 ns fast, all on
  `u_dbe1/ring_in_frame` setup. The ring paths and the rest of the
  difference are open.
- DRC of r14c, whose whole run was still in the kit's decks at landing. On
  r11 it found 22 M1.b markers where row rails touched `u_integ`. The rows
  now stop 1 µm short of every macro, and LVS, which found 618 faults at
  the macro edges on r11, is clean on r14c.
- `dbe_pair`: DRC was not run on the r14c views. On the r11 views the
  kit's decks ran for 4.4 hours and were stopped with two decks unfinished.
  Besides the 44 M1.b markers of the two r11 blocks they found 5,632
  `metal1_pin_Offgrid` markers at the pair's north and east edges, where
  its own cells sit off the 5 nm grid. Its lvs and `levels` wait for `dbe`.
- Two mutants of `dbe` and six of `dbe_pair` survive that no legal stimulus
  reaches (tests/cases/README.rst).
- CI now takes over an hour, because the placement's electrical repair
  takes 50 minutes against the tighter targets (90 seconds before).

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
