r20g: thirty congestion rounds in the global route stage
=========================================================

The global route of r19c and r20 ends with 5 overflows after its ten
congestion rounds, all over ``u_bank3`` on two scan connections at a
chain's turn beside the SRAM's pin face. A probe on r19c with thirty rounds
had cleared them, but its setup slack fell to −0.737 ns, and the detour was
then judged no cure (runs/r19c-clock-net-choice.rst). That probe stopped
after the route and reported before any repair. The route stage itself
repairs on the routed estimate right after the route, and the loss sat on
one detoured net with a slew of about 2 ns, which is the kind of fault that
``repair_design`` mends. So the stage was run whole with thirty rounds.

r20g is r20's ``4_cts.odb`` (commit f9cffcb) through
``flow/dbe/global_route_stage.tcl`` from the same checkout's flow with
``GLOBAL_ROUTE_ARGS`` given on the command line as
``-congestion_iterations 30 -congestion_report_iter_step 5
-allow_congestion -verbose``, 12 threads, as in the route stage. r20's own
route stage (ten rounds) is the reference.

.. list-table::
   :header-rows: 1

   * - route stage, slow, global-route parasitics
     - r20 (10 rounds)
     - r20g (30 rounds)
   * - overflow after the first route
     - 5
     - 0
   * - setup WNS / TNS before repair (ns)
     - −0.052 / −0.149
     - −0.737 / −6.489
   * - ``repair_design``
     - nothing to do
     - 2 capacitance misses, 2 buffers in 2 nets
   * - setup endpoints repaired, hold endpoints, hold buffers
     - 16, 77, 13
     - 14, 89, 86
   * - overflow after the incremental route of the repair
     - 5
     - 0
   * - setup WNS / hold WNS after repair (ns)
     - +0.050 / +0.080
     - +0.065 / +0.080
   * - wire length (µm)
     - 6,791,299
     - 6,805,620 (+0.2%)

From r20g's log::

    Total          1860199        773833           41.60%             0 /  0 /  0
    worst slack max -0.737
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    Total          1860199        774359           41.63%             0 /  0 /  0
    worst slack max 0.065

So thirty rounds remove the overflow at no cost in slack once the stage's
own repair has run, and the earlier verdict on the probe was wrong. The
price is 73 more hold buffers. Detailed routing of r20g runs at 3 threads
beside the clean builds (32,209 markers after its first pass, against
31,362 in r21), and its convergence, the ECO and sign-off on thirty rounds
are not shown here. The setting is not changed on main,
because the next release must repeat the clean build whose figures
runs/signoff.csv records.
