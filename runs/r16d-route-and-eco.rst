r16d: detailed route and ECO
============================

r16d is the first layout with the open centre channel, the port and capture
cells at their pins, timing-driven placement and the shorter clock tree
(runs/r16-placement.rst, runs/r16-clock-tree-and-global-route.rst). Its
first route stage stopped in the antenna repair (ODB-0373 on ``scan_en``).
The detailed route was run again on the kept global route, with the port
nets opened for the diodes (``flow/dbe/detail_route_pre.tcl``), then the
ECO and the final stage::

    make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=r16d NUM_CORES=12 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    make -o synth -o floorplan -o place -o cts -o route eco final DBE_VARIANT=r16d

The detailed route needed 5 rounds to reach 0 markers (27,013, 7,717,
6,640, 93, 7, 0), then one antenna round inserted 1,138 diodes and its
reroute reached 0 markers in 4 rounds (18,885, 1,976, 1,379, 26, 0). The
stage took 46 minutes at 12 threads, against 1 h 54 min for r15, whose
rows beside the channel were full. 46 nets were left over the antenna
ratio (r15: 51).

The ECO extracted the routed database and found timing met::

    [INFO FLW-0960] Setup WNS 0.206 ns, TNS 0.000 ns, hold WNS 0.002 ns, TNS 0.000 ns
    [INFO FLW-0963] 46 antenna violations on the routed database

So it only placed diodes. Its reroute of 46 nets reached 0 markers in 5
rounds and left 2 antenna nets, and the second diode round left 1. After
the second reroute the extraction read::

    [INFO FLW-0960] Setup WNS 0.209 ns, TNS 0.000 ns, hold WNS -0.000 ns, TNS -0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (flow's extraction)
     - r16d (flow's extraction)
   * - setup WNS after routing / after the ECO (ns)
     - −1.136 / −1.182 (sign-off)
     - +0.206 / +0.209
   * - hold WNS after routing / after the ECO (ns)
     - +0.027 / +0.036
     - +0.002 / −0.000
   * - antenna nets after the route stage / after the ECO
     - 51 / 3
     - 46 / 1
   * - detailed route, 12 threads
     - 1 h 54 min
     - 46 min

Setup on lane 0, the open item of r15, is met with 0.2 ns to spare: the
placement no longer leaves its repair without room. The ECO treated a hold
slack of +0.002 ns as met, and the antenna reroute took it to −0.000 ns.

The whole ``signoff`` run of r16d (``signoff run signoff/dbe.toml -D
variant=r16d -j 6 --record``) found no setup miss, and three checks open::

    fail hold/func/fast_1p32V_m40C: -0.000172 ns (at least 0), u_config/decim_m1[16]$_DFFE_PN1P_/Q to u_config/slot_shadow[3]$_DFFE_PN0P_/SCD
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_config/decim_m1[6]$_DFFE_PN0P_/Q 330.6 fF (at most 300), u_ddc1/complete_stage[9]$_DFF_PN0_/Q 315.7 fF
    fail nets: 1 nets break an antenna rule: u_ddc2/u_cic_q/integrator2_high[14] on Metal2 at u_ddc2/u_cic_q/memory1_low[4]$_DFF_PN0_/SCD (ratio 257.80, at most 200.00)

The two capacitance misses come from the route stage's diodes, which the
ECO left alone because timing was met. The ECO now counts hold as missed
below the flow's hold margin of 0.03 ns, runs the electrical repair
whenever the extracted database has a capacitance or slew violation, and
repairs setup only when it misses. r16e, the first run with the hold rule
alone, was stopped when the capacitance misses were read, and r16f takes
r16d's routed database through the ECO with both rules.

r16f: the same routed database through the new ECO
---------------------------------------------------

::

    make -o synth -o floorplan -o place -o cts -o route eco final DBE_VARIANT=r16f

The ECO found the two capacitance violations and counted hold as missed
below 0.03 ns. The electrical repair found 21 fanout and 2 capacitance
violations and inserted 26 buffers in 23 nets (the flow counts the diodes
as fanout, sign-off does not), the hold repair inserted 15 hold buffers,
and nothing was resized. 123 nets were routed again to 0 markers in 5
rounds, leaving 9 antenna nets, and after the second diode round and its
reroute (0 markers in 4 rounds) one was left::

    [INFO FLW-0960] Setup WNS 0.188 ns, TNS 0.000 ns, hold WNS 0.034 ns, TNS 0.000 ns

The ECO and the final stage took 37 minutes. Then the whole ``signoff``
run started (``signoff run signoff/dbe.toml -D variant=r16f -j 6 --record``)
beside the views. Its checks up to ``corners`` had reported when the
session ended, DRC, LVS and the later ones had not::

    OPEN  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_ddc2/u_cic_q/integrator2_high[14] on Metal2 at u_ddc2/u_cic_q/memory1_low[4]$_DFF_PN0_/SCD (ratio 257.80, at most 200.00)
    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_config/decim_m1[6]$_DFFE_PN0P_/Q 330.6 fF (at most 300), u_ddc1/complete_stage[9]$_DFF_PN0_/Q 311.6 fF (at most 300)
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row dbe:slack: remove the row

So setup and hold are met in both modes: setup +0.188 ns at the slow
corner in func (+3.085 ns in shift) and hold +0.034 ns at the fast corner
in both, read from the run's timing reports. The row was removed. The two
capacitance misses and the antenna net are those of r16d, although the ECO
found both pins and buffered 23 nets, and its two diode rounds saw the
antenna net. Why they stay was not found in this session.
