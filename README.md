# Foyaite-DBE

Foyaite-DBE is the digital filter-bank radiometer back end of one receiver of
a microwave sounder, hardened on IHP SG13G2 at 140 MHz as a macro that the chip
arrays four times in a column. It mixes the receiver's 8-bit ADC stream down
to four channels of unequal width, filters and detects them on a shared array
of four complex MAC lanes, integrates their power per footprint, calibrates
the sums and merges five words per footprint into a readout chain that passes
through every instance. A serial control ring loads every setting.

![Final dbe, standard cells coloured by unit](runs/final-r15.png)

Final `dbe` from run r15: down-converters in blue, lane array in red, delay
line in cyan, integrator in green, calibrator in purple, readout in orange,
configuration in brown, ring interface in pink, SRAMs as yellow outlines.
Every SRAM stands against a core edge, so that no macro lies across the
wires. The placement of r15 is that of r14, whose routing layers are in
runs/route-r14.png.

## Status

Not signed off. The RTL is frozen (see below). The latest complete layout of
`dbe` is run r15: r14's placement, the clock tree with fanout at most 8,
repair on the global-route estimate, detailed routing and the ECO, which
now routes to zero markers (runs/r15-eco.rst). Its whole `signoff` run in
both modes is open on three checks and passes 26, DRC and LVS included:
setup −1.182 ns on 10 endpoints of lane 0's accumulate loop, 3 nets over
the antenna ratio and one SRAM output pin 1.9 fF over its Liberty limit.
Hold is met. `dbe_pair` on the r15 views is built to GDS, and its whole run
passes 29 checks and is open only on `levels`, which waits for a `dbe` run
that says PASS. Two own checks fail on r15: the clock tree (insertion, skew and slew) and the
two-instance check (0.103 ns at the slow corner against 0.100).

The rows beside the centre channel and in the lane-0 corner are full after
the placement's repair, so the ECO cannot resize the failing paths there,
and the detoured clock nets lie in the same area. The placement now pads
every cell by one site in global placement. Run p16a shows the effect at
global route (87 overflows instead of 232, setup −0.559 ns instead of
−0.881 ns after repair), but it has not been detail-routed yet, so the
figures below are those of r15. Every miss is listed in signoff/pending and
below.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, `FIGURE sample_rate_msps` | at least 140 | 140.02 | bench `workload` |
| bench runs on RTL | all pass | 16 of 16 items (`dbe`), 11 of 11 items (`dbe_pair`) | r15 signoff `bench` |
| bench on the synthesized and final netlists | all pass | 24 of 24 items (`dbe`), 14 of 14 (`dbe_pair`) | r15 signoff `gatesim` |
| line and branch coverage | 90% | 99.5% lines, 99.1% branches (`dbe`); 98.6% and 97.3% (`dbe_pair`) | signoff `coverage` |
| mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (`dbe`); 28 of 30, 16 of 20 (`dbe_pair`) | r15 signoff `mutants` |
| final netlist against synthesis and RTL | proved | `equiv` 6 of 6; `rtl` 7 of 7 (6,522 of 6,579 register next states proved, no difference in 64 random runs of 20,000 cycles) | r15 |
| `clk` setup at the slow corner, 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty, 7.142 ns | no violation | −1.182 ns in func (10 of 13,672 endpoints, TNS −5.72 ns, lane 0); +1.446 ns in shift; no recovery miss | r15 signoff `slack` |
| hold at the fast corner | no violation | +0.036 ns in func, +0.034 ns in shift; +0.087 ns at typical | r15 signoff `slack` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | no slew or fanout miss; 1 pin over its limit (`u_bank3` B_DOUT[23], 65.89 fF against the SRAM's 64 fF); every port buffered | r15 signoff `electrical` |
| outline | 3:2 | 2114.88 × 1409.94 µm die, core 2074.56 × 1364.58 µm | r15 |
| starting utilization | 53% | 52.95% | r15 |
| cells (planned 62,000, bound 1.5 times) | at most 93,000 synthesized | 64,878 | r15 signoff `size` |
| clock insertion delay, skew (own script, extracted) | at most 2.7 ns, 0.6 ns | `clk` 2.008 to 2.756 ns, skew 0.748 ns at the slow corner; 0.461 ns typical, 0.309 ns fast; `ring_in_clk` skew 0.256 ns | r15 own `clock_tree` |
| clock-tree slew at typical (own script), clock-pin slew (signoff) | at most 150 ps | tree 169 ps on `clk`, 273 ps on the ring's repeaters; at the clock pins 62 ps | r15 own `clock_tree`, signoff `clocks` |
| routing | no overflow, clean | global route 233 overflows, detailed route 0 markers; 3 nets over the antenna ratio | r15 |
| power at 140 MHz on the workload | – | 69.7 mW (20.5 mW clock, 7.3 mW SRAMs) | r15 signoff `power` |
| static IR drop | at most 2.5% in `dbe`, 0.5% in `dbe_pair` | 0.101% (1.2 mV) (`dbe`); 0.062% (`dbe_pair`) | r15 signoff `ir` |
| DRC | clean | clean at both levels (862 rules, the extra rules included; `dbe` as a checked black box in the pair) | r15 signoff `drc` |
| LVS | clean | clean at both levels (the kit's SRAMs as black boxes; `dbe` as a black box in the pair, after its own decks passed) | r15 signoff `lvs` |
| two-instance model against flat timing | within 100 ps | 0.103 ns at the slow corner, 0.064 ns typical, 0.034 ns fast (r14c: 0.097, 0.056, 0.030) | r15 views, own `two_instance` |
| `dbe_pair` timing on the models | no violation | setup +0.377 ns (`rst_n` into `u_dbe1`), hold +0.129 ns (fast, shift) | r15 pair signoff `slack` |

The RTL is the frozen one of commit 1ff5725. The layout of r15 comes from
r14's placement (flow of commit fd5f197) with the clock tree and global
route of commits 4dc2d49 and 2328c25 and the ECO of commit 686f584. Its
figures and those of the pair on its views were judged with the
configuration of commit 385202a and the pending list of commit 6d7b1fb, in
the whole runs of runs/r15-eco.rst. The placement padding of commit 095d9dc was
judged at global route only (runs/p16a-placement-padding.rst). The run
records in runs/ give the commands and report lines behind each figure.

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
- `dbe` through routing, antenna repair, an ECO on the routed database,
  final reports and GDS (r15), and its hand-off views: abstract LEF with
  antenna areas on every signal pin, Liberty at slow, typical and fast, each
  written in its own session, with setup and hold arcs as tables over the
  input slew that carry the OCV of the block's own paths, netlist, SDC,
  SPEF and GDS.
- The ECO stage: it legalizes only the cells that it adds or resizes and
  keeps a resize only where the free sites beside the cell hold it. On r15
  its detailed route reached 0 markers in 5 rounds, where the ECO of r14b
  and the first ECO of r15 stalled at 540 to 600 (runs/r15-eco.rst).
- The whole `signoff` run of `dbe` in both modes (r15). These checks pass:
  lock, design, size, structure, crossings, placement, grid, equiv, rtl,
  bench, coverage, mutants, gatesim, power, ir, routing, macros,
  parasitics, corners, clocks, sdc, constrained, exceptions, lvs, drc (no
  marker from 862 rules, the extra rules included) and goals. Its record is
  in runs/signoff.csv.
- The whole `signoff` run of `dbe_pair` on the r15 views, as before on the
  r14c views: every check passes but `levels`, drc and lvs with `dbe` as a
  checked black box (runs/r15-eco.rst, runs/pair-r14-rerun.rst).
- The own checks in `make signoff`: on the r15 data they pass for the
  final floorplan (outline, utilization, macros, pins, scan chains, no
  Metal1 rail on a macro), the scan flush through all 16 chains of the
  final netlist, four-state on the RTL and on the final netlist, the `clk`
  feed balance of `dbe_pair` (0.4 ps), TopMetal2 spacing and the drawing
  grid outside the kit's SRAMs on the pair's GDS.

Open, each listed in signoff/pending:
- Setup of `dbe` r15: −1.182 ns on 10 endpoints of lane 0's accumulate
  loop. The rows of the lane-0 corner and beside the centre channel are 90
  to 100% full after the placement's repair, so the ECO had to return all
  30 of its resized cells (runs/r15-eco.rst). The placement padding of p16a
  takes the worst tile from 97 to 73% and improves setup at global route,
  but p16a has not been routed.
- 3 nets of r15 over the antenna ratio after the ECO's two diode rounds,
  one of them a ring-side input port net that ends at a hold cell.
- One SRAM output pin (`u_bank3` B_DOUT[23]) drives 65.89 fF against its
  Liberty limit of 64 fF.
- Clock tree of r15 from the extracted layout: `clk` insertion 2.008 to
  2.756 ns and skew 0.748 ns at the slow corner, 0.169 ns tree slew at
  typical, and 0.273 ns on the ring's repeaters, against the 2.7 ns, 0.6 ns
  and 150 ps of the own check. The fanout is 8. The cause is a handful of
  clock nets that the global router lays at two to three times their
  length beside the centre channel and in the east lane area
  (runs/cts-study-r14.rst). A shorter tree (cts_t2) lowers the aim by 0.34
  ns, but only 0.12 ns survives the global route (runs/cts-study-r15.rst).
- The two-instance check fails at the slow corner on r15 by 3 ps (0.103 ns
  on the ring input of `u_dbe1`). The hold repair puts delay cells between
  the ring input ports and their port buffers (hold11252 on `ring_in_data`),
  in both blocks of the abutment.
- `dbe_pair` `levels` waits for a `dbe` run that says PASS.
- Two mutants of `dbe` and six of `dbe_pair` survive that no legal stimulus
  reaches (tests/cases/README.rst).
- The kit's own SRAM layouts have Metal1 pin shapes off the 5 nm grid
  (for example at 349.911 µm), found when the pair's DRC looked inside the
  blocks. Every run of the project now keeps the SRAMs as black boxes, so
  these shapes are checked by no run; `scripts/offgrid.py` checks every
  other cell and placement of the pair.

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

CI runs `make ci` with twelve `signoff` jobs. A clean clone of the working
tree of 27 December 2026, before commit, passed in 938 s on 8 of the 15
cores, beside two placement runs, with 285 s in global placement and 273 s
in mutants.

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
