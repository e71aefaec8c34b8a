p16a: padding in global placement, judged at global route
=========================================================

The ECO of r15 showed that the rows beside the centre channel and in the
lane-0 corner are full after the placement's setup repair
(runs/r15-eco.rst), and the clock-tree trials found the detoured clock nets
in the same area (runs/cts-study-r15.rst). p16a places the r15 floorplan
again with one site of padding on each side of every cell in global
placement only, and the target density raised from 0.60 to 0.70 to make room
for the padding::

    make -o floorplan place DBE_VARIANT=p16a CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 PLACE_DENSITY=0.70

The detailed placement packs the cells without the padding, so the room
stays next to every cell, where the repair needs it. Then the clock tree and
the project's global-route stage (repair on the global-route estimate and
the incremental reroute), without detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (r14 placement)
     - p16a
   * - setup WNS after the placement's repair (placement estimate, ns)
     - −0.117
     - −0.064 (ddc2, no longer lane 0)
   * - 50 µm tiles with more than 80% / 90% of their area in cells
     - 9 / 1
     - 4 / 1
   * - tile at x 900 µm, y 200 µm (lane-0 corner)
     - 97%
     - 73%
   * - column beside the channel at x 950 µm, mean / max
     - 70% / 83%
     - 64% / 82%
   * - setup / hold after the clock tree (placement estimate, ns)
     - −0.29 / +0.03
     - −0.16 / +0.03
   * - global route: overflow, wire length
     - 232, 7,257,196 µm
     - 87, 7,384,140 µm
   * - setup / hold on the global-route estimate, before repair (ns)
     - −0.723 / +0.025
     - −0.523 / −0.055
   * - after repair and the incremental reroute (ns)
     - −0.881 / +0.071, TNS −4.78
     - −0.559 / +0.076, TNS −2.88

Global routing leaves 87 overflows instead of 232 for 1.7% more wire, and
setup after the reroute is 0.32 ns better. The setting went into the flow
(``flow/dbe/config.mk``). p16a was not detail-routed in this run, so its
extracted timing, its ECO and its clock tree after routing are not known.
The electrical repair of the placement took 55 minutes, as before.

The placement is drawn in runs/place-p16a.png by ``scripts/layout_picture.py``
from a DEF of 3_place.odb. The lane array and the down-converters now
spread into the empty north-west and south-west corners of r15's placement
(runs/final-r15.png).
