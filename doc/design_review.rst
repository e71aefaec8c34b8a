Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it, a second time later on
the same terms, a third time when the floorplan changed (rows F1 and
F2), and a fourth time when the centre channel was opened, the die fixed and
the port and capture cells tied to their pins (rows F3 to F8). Every case below held for the plan as it then stood. The
plan and the interface document now carry each fix. The last column names the
testbench run (``+test=NAME``) or flow run that covers the case, and its state
is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With one accumulator pair per lane a pass takes eight entries, and the
       first table had no room for the detection entries, so every second
       output of a channel at *R* = 32 was lost.
     - serious
     - Detection is a pipeline stage at the end of the lane array; the
       reference table has passes at entries 0 to 48 and idles 56 to 63.
     - ``workload`` (140 MS/s, no overrun), ``overrun`` (too-far passes set
       the flag)
   * - DR2
     - A calibrator read could land on a detection's access to the single
       port integrator SRAM for 14 of the 64 strobe phases, and a term write
       on a calibrator read.
     - serious
     - Detections own fixed cycles, the calibrator takes free ones, the
       calibration delay covers the longest wait, term writes wait for the
       reads.
     - ``strobe_phases`` (all 64 phases), ``calibration`` (term writes in
       the read window)
   * - DR3
     - The first passes after a start read bank words that were never
       written.
     - serious
     - A per-channel fill count makes taps older than the first output zero.
     - ``startup``; gate-level runs from random and all-ones memories
   * - DR4
     - A footprint with no detection reported a stale sum.
     - serious
     - A written flag per buffer and channel; *S* = 0 and ``empty``.
     - ``startup`` (channel left out of the table)
   * - DR5
     - Unity terms saturated the hot and cold words.
     - serious
     - Reference hot and cold gain 2\ :sup:`−19`.
     - ``calibration`` (long full-scale footprint)
   * - DR6
     - Settings written while running took effect on a cycle set by the
       clock phase, which no model can follow.
     - serious
     - Shadow registers applied at the next strobe; decimations and table
       only while stopped.
     - ``settings``
   * - DR7
     - A strobe closer than the calibration window, or held high for two
       cycles, corrupted two footprints.
     - serious
     - A strobe is a rising edge; strobes under 640 cycles after the last
       accepted one are ignored and flagged.
     - ``strobes``
   * - DR8
     - A ring reset in mid-frame made a false header downstream.
     - serious
     - After reset the ring forwards frame low and takes nothing until it
       has seen ``ring_in_frame`` low; a short frame drops its partial word.
     - ``ring_reset``; ``dbe_pair`` bench (not built yet)
   * - DR9
     - A ring reset during the capture of the held word wrote zeros or a mix.
     - serious
     - The held word has no reset. The ring reset enters ``clk`` through a
       plain two-flop synchronizer that only ``rst_n`` clears, so the
       capture and the handshake see it only at a ``clk`` edge, and the
       word is written whole or dropped.
     - ``ring_reset``, ``clk_reset`` (reset in each ring cycle of a
       crossing), ``make check-reset-crossing``
   * - DR10
     - The lane array was costed at half its size, and the lane channel would
       have started over 100% full.
     - serious
     - Revised costs, a lane channel sized from the first synthesis (440 µm
       once the lanes and delay line came to about 0.40 mm² with scan), an
       outline from the first synthesis.
     - first synthesis and placement (runs r01, r05, r06)
   * - DR11
     - Hold across the abutment had no budget, so two instances could miss
       hold with nothing between them.
     - serious
     - A minimum budget of 0 on chained and ring ports, port registers at
       their pins, a balanced ``clk`` feed in ``dbe_pair``.
     - ``dbe_pair`` sign-off and the two-instance check (not built yet)
   * - L1
     - ``u_coef`` faced the pinless back of a bank.
     - lesser
     - It sits in the lane channel facing lane 1.
     - floorplan check in CI
   * - L2
     - Five lanes need a third bank row.
     - lesser
     - ``LANES`` stays 4 after the first synthesis.
     - first synthesis record
   * - L3
     - SRAM input hold grows to 1.4 ns with clock slew.
     - lesser
     - Inputs from flops with hold buffers; skew counts macro clock pins.
     - clock and hold runs (not built yet)
   * - L4
     - The coefficient selection was described as a rotation.
     - lesser
     - The plan gives the lane-to-tap mapping as a reflection.
     - ``workload`` (all four *n* mod 4 phases)
   * - L5
     - With *R* not a multiple of 4 the rotation can bring two outputs
       4 floor(*R*/4) apart.
     - lesser
     - Passes start at most that far apart.
     - ``overrun``
   * - L6
     - The SRAM read takes two cycles from address flop to capture flop.
     - lesser
     - The lane pipeline has its own SRAM access stage.
     - placed timing (run records)
   * - L7
     - A ring word handshake takes six ring cycles.
     - lesser
     - Every word is at least 8 bits.
     - ``ring_reset``
   * - R1
     - Under a full table (four decimations of 32) a coefficient write
       waited forever for an idle entry and blocked the ring, even a later
       run = 0.
     - serious
     - A write waits at most 64 entries, then is refused and flagged, and
       its handshake completes.
     - ``overrun`` (full table)
   * - R2
     - A Q8.24 gain has 0.8% steps on a quarter-range sum and can't
       represent small gains at all.
     - serious
     - The gain is in units of 2\ :sup:`−44`; reference code 2\ :sup:`25`.
     - ``calibration``
   * - R3
     - A view or run change at a strobe moved late detections of the closing
       footprint to the new view or dropped them, and a late pass used the
       new coefficient set.
     - serious
     - Each footprint records its view and run when it opens, a pass uses
       the set of its output, and a stop finishes pending passes.
     - ``settings``, ``gaps``
   * - R4
     - Sticky flags had no clear, and the first strobe after run = 1 flagged
       every channel empty.
     - lesser
     - Flags clear when the status word is merged, and a footprint opened
       with run = 0 is not reported.
     - ``chain``, ``startup``
   * - R5
     - ``rst_n`` alone in mid-frame restarted the ring's bit counter inside a
       frame and could write misaligned words.
     - serious
     - ``rst_n`` clears only the crossing request and makes the receiver
       skip to the next frame; forwarding goes on.
     - ``clk_reset``
   * - R6
     - The effect of ``adc_valid`` low was not defined.
     - lesser
     - The NCO advances every cycle, the CIC and its counter hold.
     - ``gaps``
   * - F1
     - The upright ``u_bank3`` flush with the east edge, snapped east onto
       the site grid, stuck out of the core by 0.17 µm (136.97 µm is not a
       whole number of 0.48 µm sites), and its east keep-out was skipped.
     - lesser
     - Macros on the east edge are snapped west, into the core.
     - ``check-floorplan`` (``east_edge``, ``keepouts``), run r09
   * - F2
     - TopMetal1 straps at a 33.6 µm pitch, chosen to cross the narrowest
       supply band of an upright SRAM, blocked about 17% of the Metal2 and
       Metal4 tracks with their stacked vias, against 7.5% at 75.6 µm.
     - lesser
     - The pitch stays 75.6 µm. The floorplan script chooses the offset that
       puts a strap wholly inside every supply band of every upright SRAM,
       stepping the coefficient memory west from the corner until one
       exists, and the grid script stops if a band is missed.
     - run r09 (global-route overflow 27,923 at 33.6 µm, 6,315 at 75.6 µm
       with the coefficient memory mid-east)
   * - F3
     - With the port nets untouchable and the channel open, nothing holds a
       port buffer at its pin: both of its nets are as long wherever it
       sits on the line to the logic. A drift like that of r15's capture
       flops (320 µm) leaves a 343 µm Metal4 port net of about 65 fF that no
       repair may buffer or give a diode.
     - serious
     - Right after global placement every port buffer goes into the first
       row at its pin, with the register that it feeds or that drives it
       beside it, and the detailed placer legalizes them.
     - run r16c (port nets after placement and routing), antenna check of
       sign-off
   * - F4
     - The forwarded ring clock crosses the block's height from
       ``ring_in_clk`` to ``ring_out_clk`` (about 1,365 µm) and the plan named
       no builder or slew target for it. One stage would reach about 0.19 ns
       of slew from the wire alone.
     - serious
     - The clock-tree script builds the forward chain with repeaters along
       it, and the constraints limit the ring clocks' slew to 0.50 ns and
       ``clk``'s to 0.35 ns, apart from the data target.
     - ``check-clock-tree`` (slew at every tree pin, ``ring_out_clk``
       included, every corner and mode)
   * - F5
     - The plan gave no clock-tree structure, no early SRAM tap and no
       measurement. An SRAM clock 0.6 ns late against its capture flops
       leaves the read path about 0.06 ns.
     - lesser
     - The plan describes the tree, the SRAM lead and the limits.
     - ``check-clock-tree``
   * - F6
     - ``u_calib`` has 64 capture flops of 16.8 µm on a 784.5 µm pin edge, so
       they need two rows that global placement has already filled.
     - lesser
     - The detailed placer spreads them over the nearest free rows. Their
       distance to the pins is measured on the placed design.
     - run r16c (capture flop distance, SRAM output load in sign-off)
   * - F7
     - The plan's strap rule named only VDD, and it gave neither strap widths
       nor the split of the IR drop.
     - lesser
     - The plan states the rule per net (the script already checked VSS),
       the widths and the split of 2.5% and 0.5%.
     - ``signoff`` IR drop at both levels
   * - F8
     - The plan's reason for the ECO's limited resizing describes the full
       rows beside the reserved channel, which no longer exists.
     - lesser
     - The reason is measured again on the open-channel placement.
     - run r16c tile utilization

Review of release 1.0
---------------------

Release 1.0 met every limit of the specification, and was then read again
for margin where a chip team would look first. Each finding below has a run
or a check; the README says which are closed. Release 1.1's own margins
(``clk`` clock-path slew at most 0.30 ns, skew at most 0.50 ns, insertion
at most 2.45 ns at every corner and mode) are reported by
``check-clock-tree`` and do not enter the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - finding
     - change
     - run or check
   * - R1
     - The clock-path slew left 3 ps to its limit at the slow corner; double
       spacing on every clock net fixed it but made the data nets beside the
       short leaf nets detour.
     - Double spacing from the clock tree stage on the clock nets whose pins
       span more than 80 µm and on every clock gate's output net
       (``DBE_CLOCK_RULE_SPAN``, ``DBE_CLOCK_RULE_GATES``).
     - global-route trials r19, r19a to r19c; route r19c
   * - R2
     - The ECO repaired slew and capacitance in its first round only, since a
       later ``repair_design`` stopped on stale incremental routes.
     - ``repair_design`` in every round with a miss, planned on Steiner
       trees. It no longer stops, but its later rounds mostly resize cells
       that have no room to grow, so part of the misses stay (open).
     - r19e (scratch ECO with a 1.2 ns slew limit: 281, 94, 96 misses)
   * - R3
     - Global route ended with 48 overflows.
     - Tie cells next to their loads after global placement; the 5 overflows
       left sit over ``u_bank3`` on scan chain turns beside its pin face.
     - r19c route stage (5 overflows)
   * - R4
     - The ECO ended on FLW-0971, one endpoint 5 ps under its hold margin.
     - Hold repair aims 20 ps past the margin that counts a miss.
     - ECO of r19c
   * - R5
     - The ``record`` check compared later runs with r17b's figures.
     - Both levels recorded after the release run.
     - release 1.1 run
   * - R6
     - The worst setup path started with a weak driver on a heavy net.
     - Placement repair works to a 0.2 ns setup margin.
     - r19 placement; r19c's clock tree stage (that path +0.595 ns)
   * - R7
     - The clock tree balances with 392 pad buffers, up to four in series.
     - Not changed: the pads follow the placement estimate, which does not see
       the spacing.
     - r19, r19a to r19c (pad counts)
   * - R8
     - The clock check held only ``clk`` to the insertion and skew limits.
     - Every clock is held to them; ``clk`` also gets release 1.1's margins.
     - ``check-clock-tree``, failing case
       tests/cases/clock_tree_ring_over.sdc
