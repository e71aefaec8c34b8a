r20 and r21: clean builds of main
=================================

Both runs are ``make signoff JOBS=8`` in a fresh clone of main, with
build/ a link to an empty cache folder and an empty HOME, started 48 min
apart on the same machine. r20 builds commit f9cffcb (the flow changes
toward release 1.1 on the frozen RTL), r21 commit 907df22 (the same flow
with the ring reset crossing of the RTL and the hand-off constraints by
mode). r20 was stopped in its route stage so that r21 had the cores, since
r21 holds everything that r20 does.

Neither run can give SIGNOFF PASS as committed: runs/signoff.csv holds
r17b's figures, and the ``record`` check allows 2% of the period on a
slack (0.143 ns) and 2% on the wire length, while r19c, on the same flow,
read +0.369 ns against +0.122 ns and 5.356 m against 5.682 m. The record
has to be written from a build of this flow before a clean build can be
signed off.

r20
---

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 104 s, 90 s
     -
   * - placement
     - 4,312 s
     -
   * - clock tree
     - 283 s
     - 907 of 1,358 clock nets at double spacing, as r19c
   * - global route
     -
     - 5 overflows after the route and after the repair's reroute, setup
       +0.050 ns and hold +0.080 ns after repair, as r19c
   * - detailed route
     - 4,089 s (first pass, beside r21)
     - 0 markers, then stopped in the pass after the antenna diodes

r20's global route repeats r19c's (5 overflows over ``u_bank3``), so the
clean build reproduces the cached r19 placement that r19c came from.

r21
---

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 105 s, 97 s
     -
   * - placement
     - 4,201 s
     -
   * - clock tree
     - 380 s
     - 935 of 1,328 clock nets at double spacing
   * - global route
     -
     - 8 overflows after the route (setup −0.196 ns before repair), 11
       after the repair's reroute; setup +0.073 ns and hold +0.035 ns on
       the estimate after repair
   * - detailed route
     - 6,727 s for the stage, beside r20 and r20g
     - 31,362 markers after the first pass, 0 after the last; 952 antenna
       violations then, 1,094 diodes, routed again to 0 markers
   * - ECO, round 1
     -
     - setup +0.076 ns, hold −0.003 ns on the extracted database, 29
       antenna violations, 2 capacitance and 33 fanout misses;
       ``repair_design`` put 41 buffers in 35 nets, after which setup read
       −0.123 ns; 1 hold buffer, 113 nets routed again
   * - ECO, round 2
     -
     - setup −0.106 ns, TNS −0.197 ns, hold +0.053 ns on the extracted
       database, 1 antenna violation; after repair setup +0.125 ns, hold
       +0.053 ns, 4 nets routed again, and the antenna violation still
       there after two reroutes

The ECO's first round shows the fault of finding 2 in a new form. The 33
fanout misses are new against r19c, which had none. The nets have not been
read yet; the 1,094 antenna diodes of r21's route, each a load on its net,
are the first suspect. ``repair_design`` buffered them without regard to
timing, which took 0.2 ns of setup. The run was still in its ECO's second round, rerouting for that antenna
violation, when this record was written (09:07 on its machine clock, 4 h
44 min after its start).
