r06: placement with separate digit copies for the Q rows
========================================================

The r05 flow on the RTL whose lane multipliers give the Q rows their own
inverted copies of the Booth digit flops (``make flow-ci``, synthesis 90 s,
floorplan 67 s, placement 527 s).

The setup repair after detailed placement now closes::

    final |      25 |     212 |       65 |      0 |    41 |    +0.1% |    0.000 |        0.0 |        0.0 |      0 |

``scripts/placed_timing.tcl`` on the placed database, slow corner, ideal
clocks, 5% OCV, 0.2 ns setup uncertainty:

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - WNS (ns)
     - −0.510
     - −0.043
   * - TNS (ns)
     - −0.728
     - −0.133
   * - design area with macros (µm²)
     - 1,550,153
     - 1,538,993

The worst remaining paths are the lane accumulate loop (``load`` to
``accumulator_i[38]``, −0.043 ns), the ring word address into the NCO
shadow registers (−0.04 ns) and the overrun flag (−0.02 ns). The hold
figure before the clock tree (−0.70 ns with ideal clocks) is not a result:
hold is repaired after the tree.

The unit map (``runs/place-r06.png``) shows the down-converters in the south
band and up the west strip, the lane array in the lane channel and, for
part of it, up the east strip, and the integrator and calibrator under the
north strip. The SRAMs' pins face the lane channel.

Global routing of this placement, limited to two extra iterations for the
report, still overflows on the bank rows::

    Metal2          214711        128625           59.91%             2 /  6 / 8268
    Metal4          530590        345810           65.17%             2 / 10 / 46879
    Total          1766116        846776           47.95%            23 / 19 / 55987

A count of the nets whose pins lie on both sides of a row shows why: 3,013
nets cross the lower bank row and 1,508 the upper, against roughly 1,700
vertical tracks in the centre channel and the two side strips together
(674 µm at about 2.5 tracks per µm on Metal2 and Metal4 after the layer
adjustments). The largest groups on the lower row are lane-array nets (422
in the lanes, 132 in the schedule table) whose cells sit below the row, and
CIC nets of the down-converters (about 900) whose cells sit in the west
strip beside and above the row. The nets that the plan routes between the
bands (down-converter outputs, settings, readout chain) are only a few
hundred. So the placement still mixes units across the rows, and the side
strips beside the rows hold cells, which also takes their vertical tracks.

Next: keep the side strips beside each bank row free of cells, like the
centre channel, so that they are routing channels and a unit cannot reach
around a row, and check whether the placer then keeps the down-converters
and the lanes apart without regions.
