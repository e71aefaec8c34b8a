r15: fanout-limited leaf split, repair on the global-route estimate
====================================================================

r15 takes r14's placement (``3_place.odb``, built before commit 83c26a9,
whose constraint change touches only the sign-off mode) through the clock
tree, routing and the ECO with three changes:

- ``cts.tcl`` splits a spread leaf group only while its parent stays at 8
  loads, the widest groups first. 31 groups stayed whole (FLW 946), and no
  clock net drives more than 8 loads, where r14c had 15 tree buffers with 9
  to 11.
- ``global_route_stage.tcl`` repairs on the global-route estimate before
  detailed routing: electrical repair to the Liberty limits, setup with a
  0.05 ns margin and hold with 0.08 ns, the slack that r14 lost from this
  estimate to extraction, then an incremental reroute that allows the
  overflows at the SRAM pin faces.
- The ECO's detailed route stops after 24 rounds.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r14
     - r15
   * - clock tree, setup WNS / hold (placement estimate)
     - −0.19 / +0.03 ns
     - −0.29 / +0.03 ns
   * - global route, before repair: setup / hold / overflow
     - −0.539 / −0.016 ns / 255
     - −0.723 / +0.025 ns / 232
   * - global-route repair
     - –
     - 4 buffers (capacitance), 72 resized and 66 buffers (setup to +0.009
       ns), hold at least +0.071 ns
   * - after the incremental reroute
     - –
     - −0.881 / +0.071 ns / 233
   * - detailed route, antenna round
     - 0 markers, 43 antenna nets
     - 0 markers, 51 antenna nets (1,220 diodes)
   * - extracted routed database, setup / hold
     - −0.500 / −0.072 ns
     - −1.136 ns (10 endpoints, TNS −5.5 ns) / +0.027 ns

Hold is now met before the ECO: the ECO had one hold buffer to place
(r14b: 163). Setup got worse. The worst path is the accumulate loop of lane
0, where two weak cells drive long wires after routing::

     2    0.051    0.679    0.668    6.319 ^ u_lane_array/g_lane[0].u_lane/_5356_/X (sg13g2_xor2_1)
     2    0.083    0.816    0.967    7.286 v u_lane_array/g_lane[0].u_lane/_5361_/Y (sg13g2_nand2_1)
                                    -1.136   slack (VIOLATED)

The global-route repair had brought this path to +0.009 ns, and the
incremental reroute after the repair took it to −0.881 ns, so the nets of
this path were detoured by that reroute, beside the south SRAM row where
Metal2 and Metal4 carry most of the overflow.

The ECO resized 38 cells (setup to −0.249 ns on its own estimate, where
buffering failed without wire estimates), inserted 53 diodes and one hold
buffer and rerouted 689 nets. Its incremental detailed route then stalled
as on r14b::

    6923. 1203. 1038. 613. 573. 567. 561. 555. 542. 538. 538. 538. 538. 538.

It was stopped after 14 rounds, at about 5 minutes a round. The markers
were not written, since the router writes them at its end.

Trial r15f: the same ECO with a full reroute
--------------------------------------------

To tell a fault of the incremental route from one of the ECO's changes, a
copy of the ECO script (not part of the flow) ran on the same r15 routed
database with the same repairs, and then took the wires off every signal
net, so that the detailed router routed the whole block again from the
global route::

    34630. 11709. 11055. 856. 569. 513. 494. 474. 468.

The full route of the route stage went 30116, 10062, 9016, 133, 6, 3 on
r14 and reached 0. The full reroute after the ECO's changes was at 468
markers after 9 rounds, falling by 6 to 20 a round, and was stopped. It
levels off much like the incremental one, so the stall comes from what
the ECO changes before routing (53 diodes, 18 repair buffers, 38 resized
cells, one hold buffer and the legalization after them, which moved cells by
up to 35.5 µm), not from routing only the changed nets. The ECO script does
not write the router's markers until its end, so the next run sets
``-drc_report_iter_step`` as the route stage does, to read them while it
runs.
