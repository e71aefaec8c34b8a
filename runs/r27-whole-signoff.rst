r27: whole sign-off of main's layout from an empty build
========================================================

One ``make signoff JOBS=8`` of commit 19df219, with ``build/`` a link to an
empty cache folder and the lock folder beside the checkout, so that
``lock`` compared the limits. It built every stage of ``dbe``, the views,
the pair and its layout, ran ``signoff`` on both levels and every own
check. It ended with SIGNOFF PASS at both levels and every own check
passing, in 4 h 24 min (``real 263m52s``).

Flow of ``dbe``
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 56 s, 49 s
     -
   * - placement
     - 2,812 s
     -
   * - clock tree
     - 217 s
     - 341 pad buffers, as r21
   * - route stage
     - 3,064 s
     - 711 + 1 diodes, all 731 SRAM-net pins within 24.5 µm; overflow 6
       on Metal5 after the repair's reroute; setup +0.073 ns and hold
       −0.033 ns on the estimate; detailed route 0 markers
   * - ECO
     - 2,583 s
     - round for round as r25 and r26: 47 antenna violations and 76
       inputs within 3% of their limit in round 1, 204 nets routed again,
       then 15, 1 and 0 violations; round 4 setup −0.402 ns (the
       ``scan_en`` path, FLW-0971), hold +0.051 ns, 0 antenna, 0
       capacitance and slew violations
   * - final
     - 263 s
     -

The flow took 2 h 30 min to the final database, against 5 h 4 min for
r26 on a slower machine, and gave r25's layout a third time.

Record of the pair
------------------

With the views of r25's layout the pair's figures moved away from
runs/signoff.csv, which held r21's. A ``signoff`` run of the pair with
``--only`` on its final database, while the DRC of ``dbe`` ran, read:

.. code-block:: text

   figures: die_area_um2=6.393e+06 core_area_um2=6.3542e+06 cell_area_um2=3037.3
   figures: ... wire_length_um=18547 ... setup_slack_ns=2.0306 hold_slack_ns=0.023583

Cell area fell from 3,118.95 to 3,037.31 µm² (−2.6%, outside the 2% of
``record``), and hold from +0.160 to +0.024 ns, within the 0.143 ns that
``record`` allows a slack. ``signoff run signoff/dbe_pair.toml --only
placement,slack,routing --record`` wrote those seven figures, and the
pair's whole run in this ``make signoff`` compared against them. Power
was left as recorded, since a run with ``--only`` counts the copies of
``dbe`` only once their own run has passed (0.139 mW without them, 128.83
mW in the whole run against 129.06 recorded). Commit cf7792d holds the
file.

Sign-off
--------

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 790 s
   PASS  drc          3 of 3 items passed, 6287 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 381 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dbe_pair: 31 passed; not applicable: frozen, rebuilt, faults

The ``signoff`` run of ``dbe`` took 1 h 45 min from the final database,
beside ``make views`` (18 min), the pair's layout (1 min) and the own
checks. The pair's run then took 8 min.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r27
   * - setup, func and shift at slow
     - +0.125 ns, +2.954 ns
     - +0.121 ns, +3.547 ns (recovery +2.988 ns)
   * - hold, func and shift at fast
     - +0.053 ns, +0.053 ns
     - +0.052 ns, +0.044 ns
   * - worst capacitance
     - 296.3 of 300 fF
     - 294.8 of 300 fF
   * - cell area, wire length
     - 1,079,183 µm², 5.574 m
     - 1,083,478 µm², 5.503 m
   * - power on the workload
     - 64.46 mW
     - 64.34 mW
   * - IR drop, VDD and VSS
     - 0.09%, 0.09%
     - 0.092%, 0.094%
   * - DRC markers, time
     - 0, 12,261 s
     - 0, 6,287 s
   * - ``clk`` at slow: insertion, skew, slew
     - 2.218, 0.309, 0.217 ns
     - 2.249, 0.350, 0.235 ns
   * - two-instance, slow / typ / fast
     - 0.041, 0.024, 0.013 ns
     - 0.053, 0.030, 0.016 ns
   * - pair setup, hold
     - +2.032 ns, +0.160 ns
     - +2.031 ns, +0.024 ns
   * - antenna markers on the final GDS (``make check-antenna-gds``)
     - 2 (223 and 222 against 200)
     - 0 in 31 rules

The setup figure of shift mode on r27 is the worst setup check that
``signoff`` reports. r26's record quoted the recovery of the reset
release, +2.988 ns, as the shift setup. The SRAM clock pins now carry
diodes, so the ``clk`` tree is a little later and wider than on r21, still
inside every limit and release 1.1's targets (typical 1.482 and 0.258 ns,
fast 1.039 and 0.199 ns).

The pair's worst hold is now in shift mode at the fast corner, from
``scan_in[31]`` to the second copy's ``scan_in[15]``, the input of its
ring-clock chain, at +0.024 ns. In func it is +0.167 ns, on
``ro_in_data[19]``.

Own checks
----------

``make own-checks`` passed every target: check-final-floorplan
(utilization 52.96%, 16 chains), check-antenna-gds (no marker in 31
rules), check-scan-flush (1,705 bits through each ``clk`` chain, 1,701
through chain 0, 733 through chain 15), check-fourstate on the RTL and the
final netlist, check-reset-crossing with its bad case failing,
check-clock-tree (six corner and mode sessions, no release 1.1 target
missed), pair-checks (the ``clk`` pins within 0.4 ps), check-tm2-spacing,
check-pair-grid and check-two-instance.

Picture and leftovers
---------------------

The picture drawn from r27's final DEF (``scripts/layout_picture.py``
with the kit's cell and SRAM LEFs) is byte for byte runs/final-r25.png,
so that file stands for r27 and no copy was committed. The run left two files with garbled names in the
checkout's root, from the ECO's incremental global route, as in earlier
runs.
