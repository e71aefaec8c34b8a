r07: cell-free strips beside the bank rows (not kept)
=====================================================

The r06 flow with hard blockages in the strips between each bank row and the
core's east and west edges, so that those strips carry only the wires that
cross a row, as the centre channel does, and no unit can spread around the
end of a row.

Placement closed as before: WNS −0.019 ns, TNS −0.084 ns at the slow corner
with ideal clocks, all floorplan and placed-design checks passing. Global
routing, limited to two extra iterations, did not improve::

    Metal2          214711        125067           58.25%             1 /  5 / 6756
    Metal4          530590        347884           65.57%             1 / 12 / 49835
    Total          1766116        885537           50.14%            21 / 20 / 57632

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - nets crossing the lower bank row
     - 3,013
     - 3,170
   * - nets crossing the upper bank row
     - 1,508
     - 1,377
   * - global-route overflow
     - 55,987
     - 57,632

The unit map (``runs/place-r07.png``) shows why. With the strips closed, the
placer put part of the lane array (the schedule table and lane logic) and
the delay line in the south band under the lower row, and pushed the
down-converters of the west side up into the lane channel. The crossing
count did not fall, so the strips were dropped again. Keeping the units in
their bands needs either regions that the placer can honour or a floorplan
whose macro rows do not lie across the data flow.
