Clock tree of r15: shorter trees, trials cts_t1 to cts_t3
========================================================

The trials start from r15's placement and change only the clock-tree
scripts (copies under build/, not in the flow). Each tree was globally
routed as ``global_route_stage.tcl`` does before its repair, and the clock
was read from the ``-global_routing`` estimate at each corner in a session
of its own. None was detail-routed or extracted. Extraction of r14 came out
+60 ps (mean) and +155 ps (p99) per sink over this estimate, so a tree
counts as good here at no more than 2.50 ns of insertion and 0.45 ns of
skew at the slow corner and 0.130 ns of tree slew at typical.

.. list-table::
   :header-rows: 1

   * - trial
     - change (each adds to the one above)
     - aim at the clock-tree stage (ns)
     - ``clk`` slow: insertion / skew (ns)
     - worst typical slew, ``clk`` / ring (ns)
     - setup / hold before repair (ns)
   * - cts_t0
     - r15 as built
     - 2.620
     - 2.004–2.613 / 0.610
     - 0.115 / 0.177
     - −0.723 / +0.025
   * - cts_t1
     - repeaters every 1,000 µm instead of 600, wire budget 2,500 µm, clock
       wire 0.60 Ω/µm in the placement estimate
     - 2.279
     - 1.872–2.510 / 0.637
     - 0.183 / 0.261
     - −0.522 / −0.044
   * - cts_t2
     - ring repeaters every 400 µm, SRAM lead 0.15 ns instead of 0.25
     - 2.279
     - 1.962–2.494 / 0.531
     - 0.185 / 0.137
     - −0.584 / −0.093
   * - cts_t2, clock on Metal4 and Metal5
     - ``set_routing_layers -clock Metal4-Metal5`` at global route
     - –
     - 1.953–2.448 / 0.495
     - 0.198 / 0.143
     - −0.440 / −0.032 (276 overflows)
   * - cts_t3
     - wide clock gates fed from their band instead of the hub
     - 2.291
     - 2.009–2.581 / 0.572
     - 0.190 / 0.138
     - −0.612 / −0.091

No trial meets all three figures. The shorter tree takes 0.34 ns off the
aim, but the global route gives back most of it: the latest sink of cts_t2
is only 0.12 ns earlier than r15's. A few clock nets of the middle levels
in the east lane area and around the centre channel are routed at two to
three times their pins' half perimeter (``clk_hub_gates_4_out`` 765 µm
half perimeter, 2,056 µm routed; ``clk_lane_west_registers_1_out`` 629 and
1,755 µm), and they carry the latest 450 sinks and every slew miss. Even a
350 µm ring repeater net came back at 1,100 µm. What these nets share is
where they run. Restricting the clock to Metal4 and Metal5 moved the worst
detour to another net, and feeding the wide gates from the bands (cts_t3)
made a new detoured net in the same area. From trial to trial, routing alone
shifted the figures by 0.1 to 0.15 ns.

Both edges of the centre channel are also where the rows are full after
the placement's repair (runs/r15-eco.rst). The tree change of cts_t2 is
kept out of the flow until the routing capacity there is dealt with. Not checked: hold repair
after the lower SRAM lead, the shift mode, and the trials one change at a
time.
