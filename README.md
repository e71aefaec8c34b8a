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

Not signed off. The RTL is frozen (see below). The latest complete layout of
`dbe` is run r14c: the flow with the wire model fitted to extraction and
repair without `sg13g2_buf_1`, taken from routing to GDS without an ECO,
because both ECO attempts on it were stopped (runs/r14-calibrated-repair.rst).
Its whole `signoff` run in both modes is open on three checks (antenna,
electrical and slack) and passes every other, DRC and LVS included.
`dbe_pair` was built to GDS on the r14c views, and its whole run passed 27
checks. Its LVS passed in a run of its own once a decks run of r14c existed.
Its DRC has no result from one of the kit's nine decks (extra0), which the
out-of-memory killer stopped, and the others found only off-grid pin shapes
inside the kit's SRAM layouts. Run r15 takes the clock-tree and global-route
changes of commits 4dc2d49 and 2328c25 through routing (runs/r15-route-repair.rst): no
clock net drives more than 8 loads and hold is met before the ECO (+0.027 ns
extracted), but setup is −1.136 ns after the reroute detoured the lane-0
accumulate loop, and its ECO's incremental detailed route stalled at 538
markers, so r15 has no final database. Every miss is listed in
signoff/pending and below.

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
| clock insertion delay, skew (own script, extracted) | at most 2.7 ns, 0.6 ns | `clk` 2.052 to 2.837 ns, skew 0.785 ns at the slow corner; 0.528 ns typical, 0.384 ns fast; `ring_in_clk` skew 0.197 ns | r14c own `clock_tree` |
| clock-pin slew at typical | at most 150 ps | no pin over | r14c signoff `clocks` |
| routing | no overflow, clean | global route 255 overflows, detailed route 0 markers; 43 nets over the antenna ratio | r14c |
| power at 140 MHz on the workload | – | 70.4 mW (21.4 mW clock, 7.3 mW SRAMs) | r14c signoff `power` |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | 0.099% (1.2 mV) (`dbe`); 0.062% (`dbe_pair`) | r14c, r14 pair signoff `ir` |
| DRC | clean | `dbe`: clean (862 rules, the extra rules included); `dbe_pair`: 5,632 `metal1_pin_Offgrid` inside the kit's SRAMs, deck extra0 without a result | r14c, r14 pair signoff `drc` |
| LVS | clean | clean at both levels (the kit's SRAMs as black boxes; `dbe` as a black box in the pair, after its own decks passed) | r14c signoff `lvs`, r14 pair `--only lvs` |
| two-instance model against flat timing | within 100 ps | 0.097 ns at the slow corner, 0.056 ns typical, 0.030 ns fast | r14c views with the models of commit 9690137, own `two_instance` |
| `dbe_pair` timing on the models | no violation | setup +1.259 ns, hold +0.040 ns (fast, shift) | r14 pair signoff `slack` |

The RTL is the frozen one of commit 1ff5725. The layout of r14c comes from
the flow of commit fd5f197, and the pair's bench cases from commit c76e77d.
The sign-off figures of r14c and of the pair r14 were judged with the
configuration of commit 6842a33, in the whole runs of
runs/r14c-whole-signoff.rst. The
two-instance figures come from the r14c layout with its views written again
by the model script of commit 9690137, and the check of commit 28ddaf6. The
run records in runs/ give the commands and report lines behind each figure.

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
  balancing and repair, repair on the global-route estimate before detailed
  routing.
- `dbe` through routing, antenna repair, final reports and GDS (r14c), and
  its hand-off views: abstract LEF with antenna areas on every signal pin,
  Liberty at slow, typical and fast, each written in its own session, with
  setup and hold arcs as tables over the input slew that carry the OCV of
  the block's own paths, netlist, SDC, SPEF and GDS.
- The whole `signoff` run of `dbe` in both modes (r14c). These checks pass:
  lock, design, size, structure, crossings, placement, grid, equiv, rtl,
  bench, coverage, mutants, gatesim, power, ir, routing, macros,
  parasitics, corners, clocks, sdc, constrained, exceptions, lvs, drc (no
  marker from 862 rules, the extra rules included) and goals. Its record is
  in runs/signoff.csv.
- The whole `signoff` run of `dbe_pair` on the r14c views. These checks
  pass: lock, design, size, structure, crossings, placement, grid, equiv,
  rtl, bench, coverage, mutants, gatesim, power, ir, routing, antenna,
  electrical, parasitics, slack, corners, macros, clocks, constrained,
  exceptions, sdc and goals, and lvs in a run of its own after the decks
  run of r14c.
- The own checks in `make signoff`: on the r14c data they pass for the
  final floorplan (outline, utilization, macros, pins, scan chains, no
  Metal1 rail on a macro), the scan flush through all 16 chains of the
  final netlist, four-state on the RTL and on the final netlist, the `clk`
  feed balance of `dbe_pair` (0.4 ps), TopMetal2 spacing and the drawing
  grid outside the kit's SRAMs on its GDS, and the two-instance check with
  the new models (runs/two-instance-r14c.rst).

Open, each listed in signoff/pending where signoff judges it:
- Timing of `dbe` r14c: setup −0.500 ns on 32 endpoints in the lane
  accumulators, hold −0.063 ns on 36 endpoints (scan inputs from the
  detector into the CIC flops). r14c has no ECO.
- 43 nets of r14c over the antenna ratio, left for the ECO.
- Electrical on r14c: 3 pins over 300 fF, and 25 clock-tree buffers that
  drive 9 to 11 loads. The clock tree now splits a spread leaf group only
  while its parent stays at 8 loads, which r15 shows.
- Clock tree of r14c from the extracted layout: `clk` insertion 2.052 to
  2.837 ns and skew 0.785 ns at the slow corner, 0.213 ns slew at typical
  on a detoured net, and the fanout over 8, against the 2.7 ns, 0.6 ns,
  150 ps and 8 of the own check. The cause is 26 upper clock nets that the
  global router lays at 1.3 to 2.7 times their length beside the centre
  channel (runs/cts-study-r14.rst). The ring skew is 0.197 ns, not the
  0.922 ns reported before: the clock script counted an antenna diode as a
  register.
- The ECO stage: its incremental detailed route stalls at about 540 to 600
  markers, seen on r14b and again on r15, so no ECO has yet been taken to
  the final stage. A full reroute after the same changes (trial r15f) was
  still at 468 markers after 9 rounds, where the route stage reaches
  single figures by its 5th, so the cause lies in what the ECO changes
  before routing (runs/r15-route-repair.rst).
- `dbe_pair` DRC: the kit's deck extra0 was stopped by the out-of-memory
  killer while the decks of the `dbe` run and the detailed router shared
  the machine, and needs a run alone of about 4.4 hours. The other eight decks
  found no marker but 5,632 `metal1_pin_Offgrid`, all inside the kit's SRAM
  layouts nested in `dbe`. The kit's own SRAM GDS has Metal1 pin shapes off
  the 5 nm grid (for example at 349.911 µm), which the `dbe` run keeps as
  black boxes and the pair run checks inside. Our `scripts/offgrid.py`
  stands in for the grid of everything else in the pair and passes.
- `dbe_pair` `levels` waits for a `dbe` run that says PASS.
- The two-instance check passes at the slow corner with 3 ps to spare, on
  the ring input of `u_dbe1`, where hold delay cells sit on both sides of
  the abutment instead of behind the port buffers.
- Two mutants of `dbe` and six of `dbe_pair` survive that no legal stimulus
  reaches (tests/cases/README.rst).
- CI takes over an hour, because the placement's electrical repair takes
  50 minutes against the tighter targets.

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
