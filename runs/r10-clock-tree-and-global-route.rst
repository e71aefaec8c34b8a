r10: clock tree and routing on the edge floorplan
================================================

The r09 floorplan with two fixes that its first placed-design check asked
for. The grid script had assumed straps west of its offset, which pdngen
does not draw, so ``u_bank2``'s VDDARRAY! band had no strap and
``flow/dbe/ci_checks.tcl`` failed::

    [WARNING PSM-0038] Unconnected shape on net VDD at (20.160um, 391.705um) - (103.720um, 396.125um), layer: Metal4.
    [ERROR PSM-0069] Check connectivity failed on VDD.
    FAIL power_grid_VDD: PSM-0069

The floorplan script now searches the offset itself, counting only straps at
or east of it, and steps ``u_coef`` west from the corner a site at a time
until one offset crosses every band. Here that took 7.2 µm, with the straps
22.08 µm from the core edge, and the row pieces narrower than 20 µm left
beside ``u_coef`` are dropped, since no strap reaches their rails
(PDN-0179). The grid script only reads and checks the offset. The unit map of this
placement is ``runs/place-r10.png``.

Clock tree (``make cts``, 8 threads, 6 minutes), with the trunk repeaters
600 µm apart instead of 400 µm, which took 0.3 ns off the insertion delay of
the first edge placement (2.86 ns at 400 µm). Figures from
``scripts/clock_report.tcl`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``ring_in_clk`` skew (ns)
   * - slow
     - 2.182 to 2.571
     - 0.389
     - 0.313
   * - typical
     - 1.560 to 1.824
     - 0.264
     - 0.172
   * - fast
     - 1.174 to 1.392
     - 0.219
     - 0.136

The script still fails at the typical corner on its own bound of 0.150 ns of
slew at every tree pin: 0.162 ns at the input of ``clk_hub``, at the end of
the longer trunk segment. After repair the slow-corner setup WNS is
−0.01 ns (TNS −0.02 ns) and the fast-corner hold slack +0.03 ns, with 205
hold buffers.

Global routing failed twice before detailed routing:

- With the flow's default, global routing ended after 30 congestion rounds
  with 10 overflows and stopped (GRT-0116). They lay at the pin faces of the
  upright SRAMs, on nets from a tie cell to a pin of the same macro 270 µm
  along the edge.
- With ``-allow_congestion`` after 15 rounds (56 overflows) it went on, but
  the flow's repair after global routing moved cells and rerouted
  incrementally without that allowance, and stopped with GRT-0232.

- With ``SKIP_INCREMENTAL_REPAIR = 1`` and ten rounds (74 overflows) the
  flow's step still rerouted incrementally once more, after its power
  recovery, and stopped there (GRT-0116).

So global routing is now the project's own step
(``flow/dbe/global_route_stage.tcl``): one routing call that allows the
overflow after ten rounds, with detailed routing and fill left to the flow.
Timing is repaired at the clock tree and again by the ECO stage on the
extracted, routed database, and antennas by the detailed-route stage.

Global routing then ended with 74 overflows, all at the pin faces of the
upright SRAMs::

    Metal2          307341        181754           59.14%             0 /  1 /  1
    Metal3          376238        201904           53.66%             1 /  0 /  1
    Metal4          528215        291898           55.26%             0 /  1 / 12
    Metal5          648400        127931           19.73%             3 /  0 / 60
    Total          1860194        803487           43.19%             4 /  2 / 74

With global-route parasitics the slow-corner setup WNS read −1.015 ns (TNS
−64.6 ns) and the fast-corner hold −0.135 ns. No repair ran there, and the
ECO stage takes the misses on the extracted database.

The flow's detailed router (8 threads) cleared them in about 45 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 28,627
     - 9,440
     - 9,001
     - 169
     - 0

Its antenna check then found 1,083 violations and inserted 1,199 diodes.
The router's pass over the changed nets went 26,951, 3,515, 2,984, 154, 77,
18, 7, 7 and 0 markers (about 30 minutes). The second antenna check found 66
violations and inserted 88 diodes, and the router had started again when
this record was written, and it was stopped there. So the final antenna count, fill, the ECO stage,
the final report, the GDS and every sign-off figure of the layout are still
open.
