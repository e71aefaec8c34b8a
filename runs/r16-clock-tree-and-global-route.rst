r16: the shorter clock tree and global route on the open-channel placement
==========================================================================

The shorter tree of trial cts_t2 (runs/cts-study-r15.rst: repeaters every
1,000 µm, ring repeaters every 400 µm, a wire budget of 2,500 µm, an SRAM
lead of 0.15 ns and clock wires estimated at 0.60 Ω/µm) lowered the tree's
aim by 0.34 ns on r15's placement, but only 0.12 ns survived global routing,
because the clock nets detoured round the full rows beside the centre
channel. With the channel open (runs/r16-placement.rst) we built both trees
on the r16a placement and routed them globally through the flow's own step,
then the chosen one on r16d::

    build/trial_cts_grt.sh r16a flow/dbe 4       # r15's tree
    build/trial_cts_grt.sh r16a2 <cts_t2> 4      # cts_t2's tree
    make -o synth -o floorplan -o place cts route DBE_VARIANT=r16d

.. list-table::
   :header-rows: 1

   * - figure
     - r16a, r15 tree
     - r16a2, cts_t2 tree
     - r16d, cts_t2 tree
   * - ``clk`` aim of the balance (placement estimate, ns)
     - 2.622
     - 2.138
     - 2.131
   * - pad buffers, repeaters before distant loads
     - 589, 165
     - 393, 11
     - 392, 9
   * - setup / hold after the tree's repair (placement estimate, ns)
     - −0.01 / +0.03
     - 0.00 / +0.03
     - +0.01 / +0.03
   * - global route: overflow, wire length
     - 61, 7,286,551 µm
     - 52, 7,212,499 µm
     - 46, 7,175,728 µm
   * - setup / hold / TNS before the route's repair (global-route estimate, ns)
     - −0.535 / −0.070 / −10.7
     - −0.524 / −0.133 / −13.6
     - −0.187 / −0.100 / −2.70
   * - after the repair and the reroute
     - –
     - –
     - +0.073 / +0.080 / 0.0

The shorter tree costs nothing in setup on the global-route estimate and
takes 0.48 ns off the aim of the balance, which in r15 ended 0.056 ns over
the 2.7 ns insertion limit once extracted. It went into the flow
(``flow/dbe/cts.tcl``, ``clock_balance.tcl``, ``wire_rc.tcl``). On r16d,
with the timing-driven placement and the port cells at their pins, setup
and hold are met on the global-route estimate after the route stage's
repair, against −0.559 ns for p16a and −0.881 ns for r15 at the same point.
Its overflow (46, 40 of them on Metal5 at the upright SRAMs' pin faces) is
the lowest of any run.

The clock nets were not given layers or spacing of their own in these runs.
Whether their detours are gone is judged on the routed r16d by the clock
check at every corner.

**Failed: antenna diodes at global route.** Both r16a trials stopped in the
route stage's new antenna round, which called ``repair_antennas`` between
``global_route -start_incremental`` and ``-end_incremental``::

    [ERROR GRT-0045] Run global_route before repair_antennas.

The round was taken out again before r16d's route stage, so r16d's diodes
come from the detailed-route stage and the ECO, as in r15. A second try
outside the incremental calls, on r16a2, stopped with::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net test_mode

because ``repair_antennas`` puts diodes on nets that the repair steps keep
untouchable (the port nets). With the port nets opened for it, it went past
that point, placed its diodes, and then stopped in its own incremental
reroute, which does not allow the overflow that the route stage allows::

    [ERROR GRT-0232] Routing congestion too high.

So diodes at global route stay out of the flow.

**Failed: r16d's first route stage.** The detailed route took 27 minutes
(r15's took 1 h 54 min) and then stopped in the flow's antenna repair on
the same kind of net::

    [INFO GRT-0012] Found 1027 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en

``scan_en``'s port buffer had not been moved to its pin, because the port
cell script skipped every port named ``scan_*``. It now skips only the
chain ports ``scan_in`` and ``scan_out``. The detailed-route stage now opens
the port nets before it starts (``flow/dbe/detail_route_pre.tcl``), and the
ECO marks them again for its own repair and opens them for its diode rounds
alone (``diodes`` in ``flow/dbe/eco.tcl``). r16d's detailed route was run
again on its kept global route, with those two changes and its own
placement.
