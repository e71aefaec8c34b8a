r19: placement and clock tree toward release 1.1 (unfinished)
===============================================================

r19 starts the changes that release 1.1 needs on top of release 1.0
(commit 58282e7): tie cells at their loads, a setup margin in the
placement's repair, the long clock nets at double spacing from the clock
tree stage on, the ECO's electrical repair in every round, and the clock
check's limits on every clock. The run reached the clock tree stage. No
global or detailed route, ECO, extraction or sign-off has run on it, so
none of the release 1.1 targets is shown yet.

Tie cells
---------

Release 1.0's overflows sat at the pin faces of the upright SRAMs. A
probe of the release's global placement (``3_3_place_gp.odb``, 4,398 tie
cells, fanout 1 or 2) found 802 tie-cell loads more than 30 µm from their
tie cell, most of them SRAM BIST and mode pins, for example::

    far u_bank2/u_macro_393 -> u_bank2/u_macro/A_BIST_ADDR[0] 565 um macro=1
    far u_coef/u_macro_910 -> u_coef/u_macro/A_BIST_ADDR[0] 342 um macro=1

Global placement leaves these cells where the floorplan's tie repair put
them, so each pin gets a wire of several hundred µm along the pin face.
``flow/dbe/tie_cells.tcl`` now moves every tie cell next to its load (in
front of the pin edge for an SRAM pin) after global placement. The same
probe after the move found no load farther than 30 µm. Whether this
removes the global-route overflow has not been measured yet.

.. image:: place-r19.png

r19's placement (``3_place.odb``, drawn by ``scripts/layout_picture.py``):
the tie cells stand in single rows in front of the SRAM pin edges.

Placement repair margin
-----------------------

The placement's setup repair now works to 0.2 ns
(``DBE_PLACE_SETUP_MARGIN``) instead of 0. From the same synthesis and
floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 placement (base, rebuilt)
     - r19 (tie cells moved, margin 0.2 ns)
   * - setup WNS after the placement repair, placement estimate
     - +0.021 ns
     - +0.243 ns
   * - cells resized, buffers inserted by that repair
     - 2, 0
     - 5, 4
   * - place stage
     - 3,153 s
     - 2,954 s

Most of the gain came before the repair, with the tie cells moved. The
driver of the worst release 1.0 path (``u_ddc3/sample[1]``) was not read
on r19, so finding 6 is not yet shown to be fixed.

Clock tree with the spacing rule
--------------------------------

``flow/dbe/clock_rule.tcl`` gives double spacing on Metal2 to Metal5 to
every clock net whose pins span more than 80 µm, and the tree stage's
estimate takes 1.35E-04 pF/µm for clock wires (a quarter below the fitted
value, an estimate not yet calibrated by extraction)::

    [INFO FLW-0974] 771 of 1358 clock nets routed at double spacing
    [INFO FLW-0951] Clock balance: 418 pad buffers of sg13g2_buf_4, 0.142 ns each

.. list-table::
   :header-rows: 1

   * - figure (placement estimate, slow)
     - r19 tree without the rule
     - r19 tree with the rule
   * - ``clk`` balance aim (latest register)
     - 2.131 ns
     - 1.955 ns
   * - ``ring_in_clk`` balance aim
     - 1.637 ns
     - 1.545 ns
   * - pad buffers
     - 392
     - 418

The lower clock capacitance brings every branch in earlier, but the pad
count grew, so a uniform wire estimate does not make the pads shrink as
finding 7 asks. The balance must see the spaced and the default nets
apart. This is open.

Global route probe
------------------

One global route of r19's ``4_cts.odb`` with the rule, by a scratch
script (the route stage's settings and ten congestion rounds, parasitics
from the global routes, no repair, 8 threads), against the r18 record's
table:

.. list-table::
   :header-rows: 1

   * - figure, before any repair
     - release 1.0 tree (r17), no rule
     - r18, rule on all clock nets
     - r19, rule on spans over 80 µm
   * - overflow after 10 iterations
     - 51
     - 30
     - 5
   * - worst slew on a clock net, slow
     - 0.256 ns
     - 0.172 ns
     - 0.340 ns at ``u_ddc1/u_gate_quadrature/clock_driver/A``
   * - latest ``clk`` sink, skew
     - 2.308 ns, –
     - 2.201 ns, –
     - 2.373 ns, 0.554 ns
   * - setup WNS, hold WNS
     - −0.017, −0.122 ns
     - −0.133, −0.030 ns
     - −0.180, −0.031 ns

The overflow fell from 51 to 5, which points to the moved tie cells. The
clock figures are worse than either earlier tree: the worst slew sits at
the input of a clock gate's driver, and the 418 pads that the lowered
estimate asked for keep the skew at 0.554 ns. The tree stage's estimate
and the balance need rework before r19 is routed.

Not run
-------

Detailed route, the ECO with its new rounds, extraction,
the own clock check with its new limits and targets (and its failing
case ``tests/cases/clock_tree_ring_over.sdc``), and sign-off.
