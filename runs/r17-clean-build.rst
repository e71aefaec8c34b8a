r17 and r17b: the whole flow from an empty build, and the ECO in rounds
======================================================================

r17 is the first run of every stage from an empty build folder with the
committed scripts alone, as a release run would do it::

    make signoff JOBS=6            # commit 9379231, variant base; ECO of commit 265446f

Every stage repeated r16d's figures closely, without r16d's one-off
repairs (its fixed-up supplies and its second detailed route by hand).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan
     - 74 s, 61 s
     - 64,885 instances, 53.0% starting utilization
   * - placement (timing-driven, repair)
     - 62 min
     - 1,009,089 µm² of cells; no 50 µm tile over 77% (r16d: 77%)
   * - clock tree
     - 4 min
     - balance aim 2.131 ns for ``clk`` (r16d: 2.131), 392 pad buffers
   * - global route and its repair
     - 36 min with detailed route
     - overflow 48 after 10 iterations (r16d: 46); setup +0.056 ns, hold +0.060 ns after repair
   * - detailed route, 12 threads
     - 27.5 min
     - 27,134 markers to 0 in 7 rounds; 1,118 diodes and a reroute to 0; 45 antenna nets left
   * - ECO (one round)
     - 15 min
     - see below
   * - final
     - 6 min
     - 1,076,545 µm² of cells

The ECO's extraction of the routed database read::

    [INFO FLW-0960] Setup WNS 0.313 ns, TNS 0.000 ns, hold WNS -0.042 ns, TNS -0.153 ns
    [INFO FLW-0963] 45 antenna violations on the routed database
    [INFO FLW-0967] 1 capacitance and slew violations on the routed database

It placed 46 diodes, buffered 30 nets (29 of them for fanout that the
flow counts with the diodes), split the one net over 300 fF at its driver
(the new step of commit 265446f), inserted 43 hold buffers and routed 193
nets again. Its second diode round mended the 13 nets that the reroute had
broken, but the reroute after it broke a net that no round had listed::

    Net: u_ddc2/u_rounding/clamped\[16\]
      Pin: u_lane_array/g_lane\[0\].u_lane/low_q\[1\]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
        Layer: Metal4  Cumulative area ratio: 343.14  Required ratio: 200.00 (VIOLATED)

and the extraction after it read hold at −0.014 ns, where the repair had
met 0.030 ns on its estimate::

    [INFO FLW-0960] Setup WNS 0.122 ns, TNS 0.000 ns, hold WNS -0.014 ns, TNS -0.014 ns

This is the same pattern as r16f's one antenna net: the detailed router
moves neighbouring wires when it routes the changed nets, so the last
reroute of an ECO can leave what no check after it sees. The two
capacitance misses of r16d and r16f did not come back here: the one net
over the limit on the routed database was split at its driver.

The own checks on r17's views (``make check-clock-tree`` and ``make
check-two-instance`` with ``DBE_VARIANT=base``) both passed:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - worst tree slew (ns)
     - model against flat (ns)
   * - slow
     - 2.465 (r15: 2.756)
     - 0.553 (r15: 0.748)
     - 0.347 of 0.350 at ``clk_hub_gates_3/A``
     - 0.053 (r15: 0.103)
   * - typical
     - 1.649
     - 0.436
     - 0.278
     - 0.031
   * - fast
     - 1.170
     - 0.344
     - 0.236
     - 0.017

Both modes give the same figures. The earliest sink is ``u_bank2``'s
clock pin and the latest a CIC register of ``u_ddc1``. The slew at the
slow corner has only 3 ps to spare, on the hub's net to the clock-gate
branch. The two-instance figure is now set by ``ring_in_frame`` of the
upper copy, with the port nets untouchable and their buffers at the pins.

The whole ``signoff`` run of r17 was stopped after 18 minutes, in the
kit's decks, once r17b was under way.

r17b: the ECO in rounds
-----------------------

The ECO of commit 66ca369 judges each round on a fresh extraction and
repairs again, at most three times, and repeats diodes and reroute in a
round until no antenna violation is left. r17b took r17's routed database
(``5_route.odb`` and the stage stamps copied to the variant r17b) through
it::

    make -o synth -o floorplan -o place -o cts -o route eco final DBE_VARIANT=r17b

.. list-table::
   :header-rows: 1

   * - round
     - extraction at its start
     - repair
   * - 1
     - setup +0.313, hold −0.042 ns; 45 antenna nets; 1 capacitance miss
     - as in r17, then diode rounds 13, 1 and 0 nets
   * - 2
     - setup +0.122, hold −0.014 ns; 0 antenna nets
     - hold buffers on 2 endpoints
   * - 3
     - setup +0.122, hold +0.025 ns; 0 antenna nets
     - none (the one endpoint under the 0.030 ns margin was left as it was)
   * - 4
     - setup +0.122, hold +0.025 ns; 0 antenna nets; 0 electrical misses
     - (the last round only reports)

The third round changed nothing and still ran a detailed route and a
fourth extraction. Commit 3a4225a ends the ECO at a round without a
change. The run itself stopped on the script's last line, the copy of the
SDC, because that script had been edited while it ran and OpenROAD reads
its script as it goes. The database had been written before that line.
The SDC was copied by hand and the final stage run with ``-o eco``.

Sign-off of r17b
----------------

The first whole ``signoff`` run of r17b passed ``antenna``,
``electrical`` and ``slack``, and failed both of the first two only on
the pending rows of r16f, which had nothing left under them. The rows were
removed, and the run was stopped in the kit's decks and started again::

    signoff run signoff/dbe.toml -D variant=r17b -j 8 --record --out build/signoff/dbe-r17b-2

Read from its timing reports (``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
     - setup, typical
     - hold, typical
   * - func
     - +0.122 ns
     - +0.030 ns
     - +2.545 ns
     - +0.108 ns
   * - shift
     - +2.648 ns
     - +0.030 ns
     - +4.334 ns
     - +0.108 ns

Static IR drop read 0.13% on VDD and 0.10% on VSS, and power 64.96 mW
on the workload (17.4 mW in the clock network). The kit's decks took
8,995 s, beside other runs, and found no marker::

    PASS  drc          3 of 3 items passed, 8995 s
    SIGNOFF PASS dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (``make own-checks DBE_VARIANT=r17b PAIR_VARIANT=r17b``)
all passed, on r17b and on the pair built on its views. The pair's
two-instance margins across the abutment are +0.394 ns of hold at the fast
corner and +4.35 ns of setup at the slow corner.

Not done: r17b is not a release build. Its ECO was run on a copy of r17's
routed database and finished by hand (the SDC copy above), so the release
run (``make signoff`` from a clean checkout, both levels) is still to be
made.

The pair on the r17b views
--------------------------

The pair was built on the r17b views and put through the own checks, which
passed (above). Its first ``signoff`` run ended ``lvs`` with::

    error inside/dbe: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

although dbe's run had passed. The views' ``dbe.gds`` carried the run and
commit in its library name, so its bytes were not those of the
``6_final.gds`` that dbe's sign-off had checked (sha256 4b63a0fc… against
1a1d12ef…), and the pair could not find that run. Its DRC then checked
inside dbe and reported 5,632 ``metal1_pin_Offgrid`` markers inside the
kit SRAMs, as on r14c. Since commit 5d71617 the GDS view is copied
unchanged and ``dbe.gds.txt`` names its run and commit. With the GDS view
copied again and the pair's final stage run on it, the pair's whole run
passed, DRC in 505 s::

    signoff run signoff/dbe_pair.toml -D variant=r17b -D views=build/views/dbe/r17b -j 8 --record --out build/signoff/pair-r17b
    PASS  lvs          10 of 10 items passed, 391 s
    PASS  drc          3 of 3 items passed, 505 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dbe_pair: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +1.517 ns at the slow corner, hold +0.068 ns at the fast
corner (in shift), IR drop 0.062%, 130.1 mW for the two copies, line and
branch coverage 99.0% and 98.2%, mutants 93.3% and 80% of the control
ones. The pending row ``dbe_pair:levels`` was removed before this run,
which leaves signoff/pending empty.

The own checks were run again on the pair's new final stage (``make
own-checks DBE_VARIANT=r17b PAIR_VARIANT=r17b CHECKS_BUILD=build/own-checks-r17b-2``)
and all passed, with the same figures.

The routing layers of the pair on the r17b views are drawn in
runs/pair-r17b.png by ``scripts/gds_picture.py
build/flow_pair/results/ihp-sg13g2/dbe_pair/r17b/6_final.gds
runs/pair-r17b.png --width 900``: the two r17b blocks abutted south to
north, with the pair's TopMetal2 mesh over both and the port buffers and
clock feed on the west edge.
