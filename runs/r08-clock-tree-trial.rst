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

The committed version of the scripts was then run on a copy of the r07
placement (variant ``cts_e``, 6 min 44 s for the stage). The stock step is
handed only the two root nets and adds nothing. The ring clock has a root of
its own, and the forwarding buffer for ``ring_out_clk`` hangs on it. 621
pads balance the branches.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - skew over registers and SRAM pins (ns)
     - skew with clock-gate pins (ns)
     - ring skew, registers (ns)
     - worst tree slew (ns)
   * - slow
     - 1.306 to 2.608
     - 0.353
     - 1.303
     - 0.151
     - 0.175
   * - typical
     - 0.906 to 1.771
     - 0.289
     - 0.865
     - 0.096
     - 0.118
   * - fast
     - 0.681 to 1.299
     - 0.240
     - 0.618
     - 0.067
     - 0.106

After the SDC re-read and repair: setup WNS −0.004 ns and TNS −0.008 ns at
the slow corner, hold +0.041 ns (slow) and +0.018 ns (fast), 193 hold
buffers, with placement parasitics. The SRAM clocks arrive at 2.26 to 2.31 ns
at the slow corner, ahead of the registers (2.42 to 2.61 ns).

Inside the targets: insertion delay, the skew over registers and SRAM clock
pins, fanout 8 on every clock net, and the clock-pin slew at the typical
corner. ``scripts/clock_report.tcl`` still fails at every corner because it
also counts the clock gates' own pins as sinks: a gate leads its registers
by its delay, its driver and one buffer level per factor of eight, up to
1.3 ns for the configuration's gates, whose registers span the die. Either
those gates are split by region, or the skew is judged over the clocked
elements; that choice is open. The insertion margin (2.61 ns against
2.7 ns) rests on placement estimates and must be measured after routing.
