Release 1.0: the whole flow and sign-off from a clean checkout
==============================================================

Release 1.0 is commit 58282e7, built and signed off by one ``make signoff``
in a clean clone, with build/ a link to an empty cache folder and an empty
HOME. Two earlier runs, described after it, found and fixed an ECO fault.
The commits between 43b6c7a and 58282e7 change only documents and run
records, so the release run repeats the second run below to the figure.
Its views differ from that run's only in the commit named in their first
line, the date in the SPEF headers and the GDS time stamps (the library
record and 399 structure records, compared record by record).

Release run, commit 58282e7
---------------------------

::

    make signoff JOBS=8
    == make signoff rc=0 at 2026-12-28 00:53:21, 15521 s

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, floorplan
     - 48 s, 49 s
     - 64,878 cells in the synthesized netlist (``size``)
   * - placement
     - 48 min
     - –
   * - clock tree
     - 3 min
     - –
   * - route
     - 28 min
     - 0 router markers
   * - ECO (three rounds and a reporting fourth)
     - 24 min
     - setup +0.122, hold +0.025 ns on the flow's extraction, round 3 routed 1 net again
   * - final
     - 5 min
     - 1,076,567 µm² of cells
   * - views (export, six models, LEF, GDS), ``dbe_pair`` to GDS
     - 26 min
     - every view names run ``base`` and commit 58282e7
   * - ``signoff`` of ``dbe``
     - 107 min (DRC 6,398 s)
     - ``SIGNOFF PASS dbe: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff`` of ``dbe_pair``
     - 13 min (DRC 422 s)
     - ``SIGNOFF PASS dbe_pair: 31 passed; not applicable: frozen, rebuilt, faults``
   * - own checks
     - 9 min
     - ``PASS own-checks``, every check

The whole run took 4 h 19 min. The ECO's rounds printed the same lines as
the second run's, the third among them::

    [INFO FLW-0962] Round 3: 1 nets routed again
    [INFO FLW-0960] Setup WNS 0.122 ns, TNS 0.000 ns, hold WNS 0.025 ns, TNS 0.000 ns
    [WARNING FLW-0971] Violations left after 3 rounds of the ECO

The warning is the flow's own hold margin of 0.030 ns, which one endpoint
misses by 5 ps on the flow's extraction. Sign-off reads +0.030 ns there.
Both ``record`` checks passed (18 of 18 and 19 of 19 figures) against
runs/signoff.csv, which holds r17b's figures. The release's figures are in
the table at the end of the second run, and the own checks printed::

    clock_report slow shift clk insertion 2.465 ns at u_ddc1/u_cic_q/integrator3_low[5]$_DFF_PN0_/CLK, limit 2.7 ns: PASS
    clock_report slow shift clk skew 0.553 ns, 2.465 ns at u_ddc1/u_cic_q/integrator3_low[5]$_DFF_PN0_/CLK less 1.912 ns at u_bank2/u_macro/B_CLK, over 6387 register and 11 SRAM clock pins, limit 0.6 ns: PASS
    clock_report slow shift clk slew 0.347 ns at clk_hub_gates_3/A, limit 0.350 ns from the SDC, 0 of 9743 tree pins over: PASS
    two_instance slow: 121 chained endpoints, largest difference 0.053 ns (u_dbe1/ring_in_frame setup), 0 failing
    two_instance typ: 121 chained endpoints, largest difference 0.031 ns (u_dbe1/ring_in_frame setup), 0 failing
    two_instance fast: 121 chained endpoints, largest difference 0.017 ns (u_dbe1/ring_in_frame setup), 0 failing
    PASS own-checks: check-final-floorplan check-scan-flush check-fourstate check-clock-tree pair-checks check-tm2-spacing check-pair-grid check-two-instance

The DRC of ``dbe`` took 6,398 s alone, against 5,356 s in the second run
beside other jobs. Its time was not looked into. The layout pictures
drawn again from this run's final DEF and the pair's GDS are byte for byte
the committed runs/final-release-1.0.png and runs/pair-release-1.0.png.


First run, commit 4955842 (failed)
----------------------------------

A clean clone of commit 4955842, with build/ a link to an empty cache
folder and an empty HOME, ran the release command::

    make signoff JOBS=8

Every stage repeated r17 and r17b to the figure, since the thread counts
are fixed (8 for placement, 12 for routing and the ECO). The ECO's rounds
read exactly as r17b's did, and its third round ended the ECO because
the repair had changed no pin and no cell (commit 3a4225a).

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan
     - 52 s, 44 s
   * - placement
     - 51 min
   * - clock tree
     - 3 min
   * - route
     - 27 min
   * - ECO (three rounds)
     - 21 min
   * - final
     - 6 min
   * - views (export, six models, LEF, GDS)
     - 18 min
   * - ``dbe_pair`` to GDS
     - 1 min

The ``signoff`` run of ``dbe`` then failed four checks, all on one net::

    FAIL  parasitics   0 of 3 items passed, 169 s
            fail slow_1p08V_125C: 1 of 74512 loaded nets have no or partial parasitics (unrouted or open?): scan_in_buffer_3_out
    FAIL  slack        38 of 39 items passed, 172 s
            fail hold/shift/fast_1p32V_m40C: -0.004316 ns (at least 0), scan_in[3] to u_integrator/integ_address[0]$_DFF_P_/SCD; 1 of 13584 endpoints miss, by 0.004316 ns in all
    FAIL  routing      5 of 6 items passed, 312 s
            fail opens: 1 of 74528 signal nets open: scan_in_buffer_3_out (scan_in_buffer_3/X on Metal1 at 20.823 323.397 um does not reach u_integrator/integ_address[0]$_DFF_P_/SCD)
    FAIL  lvs          11 of 12 items passed, 772 s
            fail opens: 1 opens: scan_in_buffer_3_out is in 3 pieces, the smallest with u_integrator/integ_address[0]$_DFF_P_/SCD (602.16, 1305.99)

The run was stopped in the kit's decks, 2 h 27 min after its start.

Cause
-----

The net from the port buffer of ``scan_in[3]`` to the first register of
its chain was wired in ``5_4_eco_2.odb`` and had no wires at all in
``6_1_fill.odb``. The third round found that register's hold 5 ps under
the flow's 0.030 ns margin, and its hold repair reported no buffer and no
resized cell::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.025 |   0.000 | u_integrator/integ_address[0]$_DFF_P_/SCD
        final |       0 |       0 |            0 |    +0.0% |   0.030 |   0.000 | u_ddc1/u_cic_i/integrator2_low[9]$_DFF_PN0_/SCD
    [INFO FLW-0972] Round 3: the repair changed nothing, the ECO ends

The repair left the net's pins as they were and its wires gone. A trial
buffer that was taken out again would do this, but that was not traced
in the resizer. The ECO compares pins and cells with a snapshot, found no
change and ended without a reroute. r17b's ECO, from before commit
3a4225a, ran a detailed route in that round anyway, and r17b's net is
wired (its ``lvs`` and ``routing`` passed).

Fix (commit 43b6c7a): the snapshot records whether each net has wires, so
that a net which lost them counts as changed and is routed again, and the
stage fails with FLW-0973 if any signal net with two or more pins is left
without wires. The check was run once on each database of the first
run::

    6_1_fill.odb:   [ERROR FLW-0973] 1 nets have no wires after the ECO: scan_in_buffer_3_out
    5_4_eco_2.odb:  no unwired net

Second run, commit 43b6c7a
--------------------------

The release checkout was moved to commit 43b6c7a, which changes the ECO
script alone, and kept its build folder. The stages from synthesis to
route were found up to date by the content of their inputs, and the ECO
and every later step ran again. To save about half an hour, the steps
of ``make signoff`` were run by hand in the same checkout, with the
``signoff`` run of ``dbe`` beside the views, the pair's flow and the own
checks, and the run of ``dbe_pair`` after it::

    make final JOBS=8
    signoff run signoff/dbe.toml -j 8 -D variant=base                  # beside the next two lines
    make views pair-final JOBS=8
    make own-checks
    signoff run signoff/dbe_pair.toml -j 8 -D variant=base -D views=build/views/dbe/base

The ECO's third round now routed the net again::

    [INFO FLW-0962] Round 3: 1 nets routed again
    [INFO FLW-0960] Setup WNS 0.122 ns, TNS 0.000 ns, hold WNS 0.025 ns, TNS 0.000 ns
    [WARNING FLW-0971] Violations left after 3 rounds of the ECO

The warning is the flow's own hold margin of 0.030 ns, which one
endpoint misses by 5 ps on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ECO (three rounds and a reporting fourth)
     - 20 min
     - setup +0.122, hold +0.025 ns on the flow's extraction
   * - final
     - 4 min
     - 1,076,567 µm² of cells
   * - views, ``dbe_pair`` to GDS
     - 16 min
     - beside the ``dbe`` sign-off run
   * - own checks
     - 8 min
     - ``PASS own-checks``, every check
   * - ``signoff`` of ``dbe``
     - 89 min (DRC 5,356 s)
     - ``SIGNOFF PASS dbe: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - ``signoff`` of ``dbe_pair``
     - 8 min
     - ``SIGNOFF PASS dbe_pair: 31 passed; not applicable: frozen, rebuilt, faults``

The second run took 2 h 2 min from the ECO to the end of the pair's
sign-off. Both ``record`` checks compared the run's figures with
runs/signoff.csv, which holds r17b's, and passed. The figures are those
of r17b throughout:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - ``dbe`` setup, func and shift at slow
     - +0.122 ns, +2.648 ns
   * - ``dbe`` hold at fast, both modes
     - +0.030 ns
   * - power on the workload
     - 64.96 mW
   * - static IR drop, ``dbe``
     - 0.13% VDD, 0.10% VSS
   * - coverage, mutants
     - 99.5% lines, 99.1% branches; 28 of 30, 19 of 20 control
   * - ``clk`` insertion and skew, slow / typical / fast
     - 2.465 and 0.553 / 1.649 and 0.436 / 1.170 and 0.344 ns
   * - worst clock-tree slew at slow (limit 0.35 ns)
     - 0.347 ns at ``clk_hub_gates_3/A``
   * - two-instance, slow / typical / fast (limit 0.100 ns)
     - 0.053 / 0.031 / 0.017 ns
   * - ``dbe_pair`` setup, hold
     - +1.517 ns, +0.068 ns
   * - ``dbe_pair`` IR drop, power
     - 0.06% on each rail, 130.08 mW

The layouts are drawn in runs/final-release-1.0.png (by
``scripts/layout_picture.py`` from the final DEF, with the kit's cell and
SRAM LEFs) and runs/pair-release-1.0.png (by ``scripts/gds_picture.py``
from the pair's final GDS, width 900).

The second run was not one uninterrupted ``make signoff``. It reused the
first run's stages up to routing, whose inputs the fix does not change,
and its steps after the ECO were started by hand in a different order than
``make signoff`` gives, with the same commands. The release run above
replaces it as the release's record.
