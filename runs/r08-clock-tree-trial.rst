r08: first own clock tree (trial)
=================================

The clock tree stage with the project's own tree script
(``flow/dbe/cts.tcl`` ahead of the stock step, ``flow/dbe/clock_balance.tcl``
and the SDC re-read with timing repair after it), on an earlier placement
of the full design (the 380 µm lane channel and the RTL before the digit
copies), so the figures are a trial of the method, not of the committed
placement. Figures from ``scripts/clock_report.tcl`` with placement
parasitics and the SDC's 5% late derate.

The stock tree before it gave 4.19 ns of insertion delay and 2.49 ns of skew
at the slow corner, with 1,310 hold buffers. The script builds a trunk from
the root through repeaters to a hub and band buffers with east and west
taps, splits each tap into groups of at most eight sinks, gives every clock
gate a driver of its own (an ``sg13g2_slgcp_1`` driving three spread buffers
took up to 1.0 ns), feeds gates whose registers span more than 400 µm from
the band buffer, and then pads early branches with buffers so that every
register lands near one aim, with the SRAM clock pins 0.25 ns ahead.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ns)
     - register and SRAM window (ns)
     - with clock-gate pins (ns)
     - ring registers (ns)
     - clock-pin slew (ns)
   * - slow
     - 2.562
     - 0.437
     - 1.444
     - 0.121
     - 0.157
   * - typical
     - 1.742
     - 0.295
     - 0.963
     - 0.078
     - 0.133
   * - fast
     - 1.284
     - 0.236
     - 0.696
     - 0.062
     - 0.122

After the tree and repair: setup WNS −0.08 ns, TNS −0.13 ns, hold +0.03 ns
at the slow corner with placement parasitics, and 180 hold buffers.

Inside the targets: insertion delay (2.7 ns) and the window over the
registers and SRAM clock pins (0.6 ns) at every corner, and the clock-pin
slew at the typical corner (0.150 ns limit; the 0.157 ns is the slow
corner's). Still open: the clock gates' own clock pins lead their registers
by up to 1.3 ns at the slow corner, which the skew figure counts if gate
pins are taken as sinks, and the tree has not been built on the committed
placement or measured after routing.

A later version of the same scripts (the one committed with this record)
was run on a copy of the r06 placement: 2,287 ``clk`` sinks behind 135
clock gates (8 of them fed at the hub), 106 ring registers, repeaters in
front of 129 distant clock loads. After the SDC re-read and repair, setup
at the slow corner was WNS −0.00 ns and TNS −0.01 ns, and hold +0.03 ns,
with placement parasitics. Its insertion delay and skew were not measured
before this record was written.
