r03: global routing of the first placement
==========================================

Global routing of the r02 placement with the flow's layer adjustments (0.65
on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). The router's extra
iterations did not remove the overflow: after 43 of 50 iterations, 35
minutes in, it was still running, and a second try with 0.30 and 0.25 on
Metal2 and Metal3 behaved the same. Both were stopped. A run limited to two
iterations gave the congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          219939        132457           60.22%             1 /  6 / 8154
    Metal3          384881        216458           56.24%             7 /  2 / 408
    Metal4          543345        365778           67.32%             2 / 12 / 53157
    Metal5          659900        207835           31.49%            12 /  1 / 744
    Total          1808065        922528           51.02%            22 / 21 / 62463

The overflow is almost all vertical (51,073 of 52,178 in the report's
regions), and binned in 100 µm squares it lies on the two bank rows
(y = 400 to 600 µm and 1,000 to 1,100 µm) and on the coefficient memory.
The SRAMs block Metal1 to Metal4, so nothing vertical can cross a bank row
except in the centre channel and the two side strips. The placement put
down-converter cells on both sides of the lower bank row and lane-array
cells on both sides of the upper one (``runs/place-r02.png``), so thousands
of a unit's own nets had to cross a row.

Fix for the next run: placement regions by unit (``flow/dbe/regions.tcl``),
derived from the macro positions. The down-converters stay in the south band,
the lane array and delay line in the lane channel, the integrator and
calibrator under the north strip. Only the nets that the plan routes between
the bands (down-converter outputs, settings, the readout chain, the ring,
the detection result) then cross a bank row.
