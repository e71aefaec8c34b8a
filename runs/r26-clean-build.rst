r26: clean build of main and the start of its whole sign-off
============================================================

``make final JOBS=8`` from an empty build folder (``build/`` a link to an
empty cache folder) on commit 4f6ee55, then ``make signoff JOBS=8`` on
commit c71abc4, which changes only the ``signoff`` rule of the Makefile
and no stage input. Every stage of the flow was therefore built once, and
``make signoff`` found synthesis to the final stage up to date by content.
The aim was one whole ``make signoff`` of r25's flow. It did not finish:
the kit's DRC of ``dbe`` was still running when this record was written,
and the views, the pair and the own checks had not all run.

Flow of ``dbe``
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 122 s, 98 s
     -
   * - placement
     - 4,531 s
     - ``repair_design`` alone ran on one thread for 64 min
   * - clock tree
     - 327 s
     -
   * - route stage
     - 6,439 s
     - global route as r23: 711 diodes, 6 of them on sites that movable
       cells gave up, then 1 more; all 731 SRAM-net pins within 24.5 µm;
       overflow 6 after the repair's reroute; setup +0.073 ns and hold
       −0.033 ns on the estimate. Detailed route 0 markers, 931 antenna
       violations after it, 0 markers after the repair's reroute
   * - ECO
     - 6,221 s
     - as r25, round for round: 204 nets routed again in round 1, then
       15, 1 and 0 antenna violations; round 4 (check only) setup
       −0.402 ns, TNS −1.593 ns, hold +0.051 ns on the flow's extraction,
       0 antenna, 0 capacitance and slew violations; FLW-0971 (the
       ``scan_en`` path, which neither sign-off mode times)
   * - final
     - 471 s
     -

Each stage took 2.2 to 2.5 times r22's and r23's time on this machine
(placement 2,044 s, route stage 2,618 s, ECO 2,747 s there). The global
route and every ECO round repeat r23 and r25 figure for figure, so the
flow at 8 and 12 threads rebuilds r25's layout.

Sign-off of ``dbe``
-------------------

``make signoff`` started the ``signoff`` run of ``dbe`` at the final
database, 8 jobs, beside ``make views``. Its log (build/signoff-dbe.log)
read as follows 28 minutes in:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 184 s
   PASS  electrical   19 of 19 items passed, 356 s
   PASS  slack        39 of 39 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 580 s
   PASS  routing      6 of 6 items passed, 801 s
   PASS  gatesim      24 of 24 items passed, 905 s
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  rtl          7 of 7 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1239 s
   PASS  lvs          12 of 12 items passed, 1665 s

27 checks passed at that point (size, coverage, structure, crossings,
equiv, placement, grid, parasitics, corners, macros, exceptions,
constrained, sdc and power as well), and ``frozen`` and ``rebuilt`` were
not applicable. The timing reports of that run give setup +0.121 ns
(func, slow) and +2.988 ns (shift, slow, the recovery of the reset
release; the worst setup check there is +3.547 ns by r27), and hold +0.052 ns (func, fast)
and +0.044 ns (shift, fast), as on r25. ``drc``, ``goals``, ``levels``,
``faults`` and ``record`` had not reported.

Not run
-------

The kit's DRC of ``dbe`` (12,261 s on r21's machine, run flat on one
thread), the verdict of the ``dbe`` run, the pair's layout on the new
views, the pair's sign-off and every own check. ``make views`` had
written the netlist, both mode SDCs and five of the six timing models.

The layout is r25's, drawn in runs/final-r25.png. No new picture was made.
