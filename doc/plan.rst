Foyaite-DBE design plan
=======================

Foyaite-DBE is the digital back end of one receiver of the microwave sounder.
It mixes the receiver's 8-bit ADC stream at 140 MS/s down to four channels of
unequal width around oxygen lines, filters and detects each channel, sums the
power over each footprint, calibrates the sums and merges the results into a
readout chain shared by the four receivers. The chip places four copies of
the macro in a column. Every chained signal enters on the south edge and
leaves on the north edge at the same x, so that the copies abut with nothing
between them.

The behaviour at the ports is specified in the *Foyaite-DBE interface*
document. This plan gives the structure behind it, the clocking, the
floorplan and the sizes and margins that the interface relies on.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
   * - ``dbe``
     - the macro, flat, with its seven SRAMs
   * - ``dbe_pair``
     - two abutted ``dbe`` with nothing between them, standing in for the
       column, for hold across the abutment, abutment DRC and the Liberty
       models

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``, the ADC sample clock
     - 7.142 ns
     - 40 ns
   * - ``ring_in_clk``
     - port ``ring_in_clk``, asynchronous to ``clk``
     - 40 ns
     - 40 ns
   * - ``ring_out_clk``
     - generated on port ``ring_out_clk``, divide by 1 of ``ring_in_clk``
     - forwarded
     - forwarded

The 140 MHz period is rounded down to the picosecond. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1. Every flop is on a chain, and the two
clock domains have chains of their own: 15 on ``clk`` and 1 on
``ring_in_clk``, out of the 16 ``scan_in``/``scan_out`` pairs. Clock gates are
the kit's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``, so that every gated flop shifts.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously and released through a two-flop ``reset_sync`` of
its own domain, bypassed when ``test_mode`` is 1. Each also reaches the other
domain. ``rst_n`` has a second ``reset_sync`` on the ring clock, which clears
the ring's crossing request and the receiver asynchronously, together with
the ring reset, so the receiver skips to the next frame. ``ring_rst_n`` enters
``clk`` only through a plain two-flop synchronizer that the ring reset does
not clear. Its output stops the capture of a new word and returns the ``clk``
side of the handshake to idle, so every ``clk`` register and clock gate sees
the ring reset only at a ``clk`` edge and a word is written whole or not at
all. A reset that one domain asserts asynchronously never feeds the
synchronous logic of the other, which ``make check-reset-crossing`` checks on
the RTL.

The ring reset clears the ring side's event toggles, whose change must not
count as an event. The toggles cross in three stages, one more than the ring
reset's synchronizer, so its mask holds before a cleared toggle arrives even
if each first stage resolves a cycle late. In the ring domain ``free`` also
waits for the request of the cycle before, so the asynchronous clear of the
request cannot open the held word's clock gate at the edge where a reset
falls.

The minimum reset length is four cycles of the slowest clock that a reset
clears. Both resets reach the ring domain, so both need 4 × 40 ns = 160 ns.
That covers the two-flop release of each synchronizer and the longest
handshake phase (two ring cycles to see an acknowledge).

Clock tree
~~~~~~~~~~

The trees are built by script ahead of the flow's own step. ``clk`` enters
on the west edge below ``u_bank2``, and repeaters of ``sg13g2_buf_16`` every
1,000 µm at most carry it to a hub on the centre channel's axis in the middle
of the lane area. The hub feeds one buffer for each third of the lane area,
and each of those feeds, for the west and the east half of its third, a tap
for the registers, a tap for the clock gates and an early tap for the SRAM
clock pins. Below every tap and every clock gate the loads are split into
groups of at most eight (the kit's fanout limit) under an ``sg13g2_buf_8``
each. The ring clock is built the same way, with repeaters every 400 µm,
and its forward chain to ``ring_out_clk`` runs along the centre channel.
Once the tree stands, pad buffers in front of the early branches bring every
register clock pin to the latest register arrival and every SRAM clock pin
0.15 ns ahead of it, because the SRAM inputs need a long hold. The targets
are an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns over
every sink, SRAM clock pins included, at every corner and mode, together
with the slew limits below. In r16d the balance aimed at 2.13 ns on the
placement estimate.

Clock tree slew
~~~~~~~~~~~~~~~

Both SDCs limit the slew on the clock paths to 0.35 ns on ``clk`` and to
0.50 ns on ``ring_in_clk`` and ``ring_out_clk``. The tree is built to meet
them at the slow corner, where the edges are slowest, and the own clock-tree
check judges every pin of every tree against them at each corner and mode.

The kit's Liberty at the slow corner shows what a slower clock edge costs.
The address hold of every SRAM (``hold_rising`` on A_ADDR and B_ADDR,
``rise_constraint``, fastest data edge) grows by about 0.09 ns per 0.1 ns of
clock slew: 1.017 ns at 0.192 ns, 1.157 ns at 0.350 ns and 1.380 ns at
0.595 ns. The data hold grows by about 0.03 ns per 0.1 ns and is the larger
one at sharp edges (A_DIN of RM_IHPSG13_1P_256x48_c2_bm_bist: 1.134, 1.177
and 1.246 ns at the same slews). The read (``rising_edge`` arc of A_DOUT,
``cell_rise`` at 10 fF) of RM_IHPSG13_2P_256x32_c2_bm_bist takes 5.345,
5.389 and 5.457 ns, about 0.03 ns more per 0.1 ns. The scan flop's clock to
output (sg13g2_sdfrbpq_1, ``rising_edge`` arc of Q, ``cell_rise`` at
23.4 fF) grows by about 0.035 ns per 0.1 ns: 0.469 ns at 0.174 ns, 0.522 ns
at 0.329 ns and 0.596 ns at 0.641 ns.

On ``clk`` the SRAMs set the limit. The limit applies at every corner, and
the SRAM clock pins are characterized up to 0.595 ns at the slow corner,
0.476 ns at the typical one and only 0.38 ns at the fast one
(``max_transition`` of A_CLK and B_CLK), so 0.35 ns keeps every SRAM timing
inside its tables. At that slew the worst SRAM input hold is 1.18 ns at the
slow corner, and the read and the flops' clock to output each lose about
0.05 ns against a 0.19 ns edge. The ring clocks reach only flops, whose
clock pins allow 2.507 ns, and the forwarded port. At 0.50 ns the flops'
clock to output is about 0.04 ns later than at 0.35 ns, which is nothing
against the 18 ns ring budgets, so the looser limit saves repeaters on the
long ring nets without any cost in timing.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - cells (estimate)
   * - ``ddc`` × 4
     - 24-bit NCO, quarter-wave table, mixer, third-order CIC, rounding
     - 4 × 4,200
   * - ``delay_line``
     - write queue, rotation, output numbering, fill counts
     - 600
   * - ``lane_array``
     - schedule table, sequencer, SRAM capture, four ``mac_lane``,
       reduction, rounding, detection
     - 14,000
   * - ``integrator``
     - read-modify-write of the 48-bit sums
     - 700
   * - ``calibrator``
     - gain and offset, sequential multiply
     - 900
   * - ``readout``
     - three-stage pass-through, merge, status flags
     - 400
   * - ``ring_if``, ``configuration``
     - ring receiver and forwarder, handshake, settings, footprint control
     - 1,800
   * - wrappers
     - SRAMs, clock gates, synchronizers
     - 800

The first synthesis replaces these estimates (see the run records).

Samples enter through port registers on the west edge. One cycle later they
form the *sample stream*, in step with the settings that apply to them:
``configuration`` loads the active settings from the shadow registers at the edge
that also loads the strobe's sample into the stream. So a sample never needs
to know when the strobe came.

**Down-converters.** Each ``ddc`` adds its NCO word every cycle, rounds the
phase to 10 bits and looks up sine and cosine in a 257-entry quarter-wave
table. The mixer products are 18 bits. The CIC integrators are 42 bits wide,
which is 18 bits plus 3 log2(256) of growth, so their wrap is harmless. The
combs run once per output, sequentially, behind a clock gate. The output
reaches the delay line exactly 11 cycles after the completing sample leaves
the port register.

**Delay-line banks.** Bank *b* holds the outputs *n* with *n* mod 4 = *b*, at
address {channel, (*n* / 4) mod 64}, with I in the low half of the word. Port
A writes and port B reads. One channel may write per cycle, in a rotation
fixed at the start, so outputs that complete together wait at most three
cycles. A bank word is rewritten only 256 outputs later, far beyond the 32
taps that a pass reads.

**Lane array.** The sequencer reads one schedule entry a cycle. At a group-0
entry it decides whether the channel's pass starts, from the newest output
number that the delay line has written. Each of the four lanes then reads
its own bank and the shared coefficient word, selects its tap and multiplies
I and Q by it. For a pass of output *n* with *q* = *n* / 4 and *r* = *n* mod 4,
lane *j* in group *g* reads bank *j* at index *q* − *g* − (1 if *j* > *r*),
which holds output *m* = *n* − 4\ *g* − ((*n* − *j*) mod 4), and takes tap
(*n* − *j*) mod 4 of the word. The mapping is a reflection of the lane number,
not a rotation. A negative index is a tap older than the first output, and
the fill count makes it zero.

The lane pipeline has these stages: schedule decision, bank and coefficient
address flops, SRAM access, capture flops at the macro pins, tap selection,
two multiply stages, the 40-bit accumulate (a one-cycle loop, loaded at group
0), two reduction stages over the lanes, rounding to 16 bits and the
detection squarer, which uses one 16 × 16 multiplier for I and then Q. Passes
end at least eight cycles apart, so the squarer is free in time.

**Reference channel plan.** Decimations 32, 32, 32 and 64 give seven passes
per 64 cycles, 3.5 of the four complex taps per input sample. The reference
table holds passes of channels 0, 1, 2, 3, 0, 1 and 2 at entries 0, 8, 16, 24,
32, 40 and 48, and entries 56 to 63 are idle.

.. list-table::
   :header-rows: 1

   * - channel
     - *R*
     - passes per 64 entries
     - shift *h*
   * - 0, 1, 2
     - 32
     - 2
     - 16
   * - 3
     - 64
     - 1
     - 19

The shift takes the CIC gain *R*\ :sup:`3` out of the 18-bit mixer output:
2\ :sup:`15` at *R* = 32 and 2\ :sup:`18` at *R* = 64, from 18 + 15 and 18 + 18
bits down to 16. Because the write rotation moves a write by up to three
cycles, two outputs of one channel can be written 4 floor(*R*/4) cycles
apart, so a channel's passes must start at most that far apart or a pass
skips an output and sets ``overrun``. With *R* = 32 that is 32 entries, which
the reference table meets exactly.

**Integrator.** The integrator SRAM holds 48-bit sums at {buffer, view,
channel}. The buffer is chosen by the footprint of the detection's output,
and the view is the one that footprint recorded when it opened, so a view
change at a strobe never moves a late detection of the old footprint. A
written flag per {buffer, channel} makes the first detection write and later
ones add. The SRAM has one port. Each detection's read and write take fixed
cycles after the detection, with priority, and detections come at least
eight cycles apart, so the calibrator's reads always find free cycles.

**Calibrator.** 320 cycles after an accepted strobe the calibrator reads the
four sums of the closed footprint and their terms, and forms
*v* = sat30(((*S* · *G* + 2\ :sup:`43`) >> 44) + *O*) with a shift-and-add
multiply. The gain *G* is unsigned with 44 fraction bits. The eight integer
bits of a Q8.24 format are never used on 48-bit sums, while its coarse steps
(0.8% at *S* = 2\ :sup:`46`) would limit the calibration, so the binary point
sits at 2\ :sup:`−44`. The reference hot and cold gain 2\ :sup:`−19` is then
code 2\ :sup:`25`.

**Readout.** The chain passes from the south port register to the merge
register next to the calibrator and on to the north port register. The
instance's words take slots *b* to *b* + 4. A word from below always wins a
slot, so the merged chain never loses a word that was already on it.

**Control ring.** The ring passes through one register on ``ring_in_clk``,
with the hop field decremented on the fly, least significant bit first. A
completed word is held in the ring domain (no reset), and a request crosses
to ``clk`` through a two-flop synchronizer. ``configuration`` writes the word and
acknowledges it, and the request falls when the acknowledge has crossed
back. A word that waits for a memory holds the acknowledge back.

Margins
-------

The interface fixes five numbers. They follow from the pipeline.

**Calibration delay.** The last detection of a footprint closed at *s*
comes, while running, from an output completed just before *s*: written by
*s* + 15, its pass starts within one table round (64 entries), takes eight
entries, and the lane pipeline and the integrator's write add about 30
cycles, so by *s* + 120. At a stop the sequencer runs until the first round
start at or after *s* + 128, that is before *s* + 192, and the last pass ends
by *s* + 192 + 30. The calibrator starts at *s* + 320, with 100 cycles to
spare.

**Calibrator window.** A channel takes 37 cycles: its integrator request,
three cycles of read and capture, 32 steps of the multiply and one for the
offset. Its request waits at most one cycle more, because a detection holds
the integrator port only in its read and write cycles, three apart, and
detections come at least eight cycles apart. Channel 3's request is
therefore granted by *s* + 320 + 1 + 3 × 38 + 1 = *s* + 436, its terms are
read at *s* + 437, a calibration write that waited follows in the next
cycle, and the calibrator finishes by *s* + 472.

**Slots.** The first slot is 576 cycles after the strobe leaves the instance,
after the calibrator has finished, and slots run up to *b* + 4 = 67.

**Shortest footprint.** A strobe must come at least 640 cycles after the
last accepted one. By then the calibrator has read the buffer that reopens
(by *s* + 437), and the reopened buffer's written flags can be cleared. The
next footprint's calibration starts at *s* + 960, after the last slot of
this one (*s* + 645).

**Ring words.** A handshake takes at most six ring cycles (0.24 µs), and
every word is at least 8 bits, so a word never completes while the previous
one crosses. A word that waits for a memory holds its acknowledge back by the
wait. A coefficient write waits at most 79 cycles (0.56 µs), the 15 cycles
from a start strobe to entry 0 and then 64 entries. A calibration write that
reaches ``clk`` at *s* + 321, just after the calibrator starts, waits the
longest, 117 cycles (0.84 µs). The next word completes at least 33 ring cycles
(1.32 µs) after a waiting one, if it is the 8-bit first word of a frame that
follows after a single low cycle, and 48 or 64 ring cycles later in the same
frame. The calibration write, the longer wait, has crossed after
0.84 + 0.24 = 1.08 µs, which leaves a margin of 0.24 µs.

**Setting window.** A ring word applies at a strobe if its last bit comes at
least 1 µs before it. The crossing takes at most three ring cycles, and a
coefficient write adds the wait above, together less than 0.7 µs, so 1 µs
covers every shadow write and the coefficient words of a set that comes into
effect at the strobe. Calibration writes do not apply at strobes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - size (µm)
     - use
   * - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.8 × 137.0
     - delay lines, 16-bit I and Q
   * - ``u_coef``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 × 118.8
     - coefficients, eight sets of four 12-bit taps a word
   * - ``u_integ``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 × 64.4
     - integrator sums
   * - ``u_calib``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 × 64.4
     - gain and offset

At the slow corner a read takes 5.2 to 5.6 ns of the 7.142 ns period, and
the data and address inputs need 1.0 to 1.4 ns of hold. So every SRAM output
is captured in flops at its pins with no logic in front, every input comes
from a flop, and hold buffers are expected on every input. The BIST inputs
are tied off, A_DLY and B_DLY are tied to 1 as the datasheet asks, and the
byte masks write every bit.

Sizing parameter
----------------

``LANES`` sets the lane count, from 3 to 5. The bank count, the coefficient
word (12 × ``LANES`` bits) and the tap budget of ``LANES`` complex taps per
input sample follow it. Three lanes cannot carry the reference plan's 3.5
taps per sample. ``LANES`` is 4 unless the first synthesis puts five lanes
nearer the size estimate; five lanes would need the 256 × 64 coefficient
memory, a fifth bank and a third bank row.

Floorplan
---------

The outline is a 3:2 rectangle of 2,114.88 × 1,409.94 µm, fixed at RTL
freeze. It was sized then for 53% starting utilization (cells and macros
over the core) with the scan netlist, whose cells take 0.942 mm² and whose
macros take 0.557 mm², and a 20 µm margin from die to core. The floorplan
script takes the die as given and no longer derives it, so that no later
change moves the outline. The core edges sit on the site and row grid, so
the margins round up to 20.16 µm and 22.68 µm and the core is
2,074.56 × 1,364.58 µm (52.95%).

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north strip
     - ``u_integ`` (west) and ``u_calib`` (east), flush with the north edge,
       pins facing south, 150 µm centre channel between them
   * - south row
     - ``u_bank0`` (west) and ``u_bank1`` (east), flush with the south edge,
       pins facing north (MX), 150 µm apart around the centre channel
   * - west edge
     - ``u_bank2`` upright, pins facing east (R90), centred on the lane area
   * - east edge
     - ``u_coef`` upright in the south-east corner and ``u_bank3`` upright
       above it, both with pins facing west (R270)
   * - lane area
     - everything between the macros: the down-converters, the delay line,
       the sequencer, the lanes next to their banks, and the integrator,
       calibrator and readout merge under the north strip
   * - centre channel
     - free of macros from the south edge to the north edge, for the chained
       pins and the wires of the readout chain, the strobe and the ring

The SRAMs block Metal1 to Metal4. Of the signal layers, Metal2 and Metal4 run
north to south and Metal3 and Metal5 east to west, so no vertical wire can
cross a macro, while a horizontal one can on Metal5. Every macro therefore
stands against the core's edge, where nothing has to cross it. Those on the
west and east edges are upright, so that they take little of the width. A first floorplan with two full-width
bank rows (1,556 µm of the 2,075 µm core) left vertical wires only the
centre channel and two side strips of about 260 µm. The placer spread the
units across the rows, about 3,000 nets crossed the lower row against about
1,700 tracks, and global routing overflowed by about 56,000 (run records
r03 to r07). Placement regions did not converge in the placer. With the
coefficient memory upright in the middle of the east half, the
down-converters spread round it and global routing still overflowed by
about 6,000 there, which the corner position removed (run record r09).

Keep-outs are hard placement blockages of 10 µm round each macro and one row
height (3.78 µm) on its pin edge. Right after global placement every flop
whose D input is an SRAM output's only load (288 of them) is moved next to
that pin, just outside the keep-out, and the detailed placer legalizes it
there. Left to the placer, the capture flops follow the logic that they
feed: in r15 those of lane 3 sat up to 320 µm from ``u_bank3``'s pins, each
behind a repair buffer, and B_DOUT[23] drove 65.89 fF against the SRAM's
limit of 64 fF.
The rows themselves stop 1 µm short of every macro, since a Metal1 rail that
reaches a macro's edge touches the macro's own Metal1 (LVS, run record r11).

The chained pins sit in the centre channel on Metal4, south and north at the
same x. ``clk``, the resets, ``adc_*``, ``scan_*`` and ``test_mode`` are on the
west edge on Metal3, in the spans below and above ``u_bank2``: the ADC bus and
then the clock, resets and test pins below it, and each scan chain's ports at
the height of its share of the core, or at the nearest end of a free span.
The stage from the south port registers to the merge register crosses about
1,200 µm of the macro's height, and it cannot be pipelined away, because the
three-cycle pass-through is fixed. It needs no reserved area, though. It is
about 40 nets of one register stage each, which take a few buffers apiece
and at most 40 of the 312 Metal4 tracks across the channel's 150 µm,
and the 7.142 ns cycle holds a buffered wire of that length with several
nanoseconds to spare. Earlier floorplans kept the channel at a partial
placement blockage of 33% over its whole height, from the south bank row to
the north strip. The placer honoured it as a full one: the p16a placement
had no cell at all in its 0.169 mm², and the rows on both its edges were 84
to 100% full after the setup repair, against 50 to 70% elsewhere. The
channel is therefore open to every cell.

Each signal port's net runs from the port to its port buffer and nothing
else. The repair steps take those nets as untouchable, so hold delay cells
go behind the port buffer. Since nothing could then shorten a port net,
every port buffer is moved into the first row at its pin right after global
placement, together with the port register that it feeds or that drives it
(scan and clock ports aside), and the detailed placer legalizes them there. In r15 they sat between ``ring_in_data`` and its
buffer, where they moved the port's model timing 0.103 ns from flat timing,
and on ``ro_in_data[22]``, whose Metal4 net to the delay cell then broke the
antenna rule.

Power grid and layers
---------------------

Signals use Metal1 to Metal5. The grid has Metal1 rails and TopMetal1
straps over the whole height at a pitch of 75.6 µm, which are the macro's
supply pins (VDD and VSS, with VDDARRAY! on VDD). The SRAMs' supply pins run
along their height on Metal4. On the macros that lie flat, Metal5 straps
cross them and join the TopMetal1 straps. On the upright ones they run east
to west, so the TopMetal1 straps cross them directly through stacked vias.
The floorplan chooses the straps' offset so that on every upright SRAM a
VDD strap lies wholly inside each VDD! and VDDARRAY! band and a VSS strap
inside each VSS! band (the shortest band is 38.8 µm of VDD! on the
coefficient memory), moving the coefficient memory west from
the corner by whole sites until one offset serves. In run r10 that took
7.2 µm.

The TopMetal1 straps are 2.2 µm wide, the Metal1 rails 0.44 µm and the
Metal5 straps over the flat SRAMs 1.8 µm at a 14 µm pitch. The static drop
of 3% per rail is shared out as 2.5% inside ``dbe`` and 0.5% in the grid of
``dbe_pair``, a TopMetal2 mesh over both copies, because the two drops add
at a copy's cells.

Port timing
-----------

The chained ports are split evenly with the abutted neighbour: 3.6 ns of
input delay and 3.6 ns of output delay on ``clk``, counted from the mean
clock arrival at the registers, leave each side about 3.3 ns after the 0.2 ns
uncertainty. Every chained and ring port also has a minimum budget of 0: an
output never changes before the clock edge, and an input register holds data
that changes right at it. That is what lets two instances meet hold across
the abutment with nothing between them, provided that ``dbe_pair`` feeds both
``clk`` pins in balance. The ring is source-synchronous, timed against its
clock at the pin: 18 ns in and 18 ns out of the 40 ns cycle.

Every port has a buffer of the same strength as the driving cell that the
constraints assume (``sg13g2_buf_4``), so that the edge at an abutted pin is
as sharp in the assembly as in the block's own timing.

Wire model and repair targets
-----------------------------

The flow's estimates use wire RC fitted to the extraction of a routed block
(run r11): about 0.16 to 0.19 fF/µm and 0.44 Ω/µm per layer, and for the
placement estimate 0.197 fF/µm and 1.2 Ω/µm on signal nets, with the
routing detour over the Steiner length included. Sign-off scales extracted
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, so the
flow does the same per corner. The kit's own values read 12 to 28% less
capacitance on long nets, which let repaired nets end at 0.3 to 0.5 pF.

Repair aims at 35% of the Liberty slew limit (0.88 ns of 2.507 ns at the
slow corner) and 75% of the 300 fF capacitance limit, and uses no
``sg13g2_buf_1``. A fanout tree of ``sg13g2_buf_1`` over a long net reached
1.0 to 1.6 ns of slew per stage, and the worst setup and recovery paths of
run r11 ran through such trees.

After global routing the design is repaired once more on the global-route
estimate, before any detailed wire exists: setup with a margin of 0.05 ns
and hold with 0.08 ns. Run r14 lost 0.056 ns of worst hold slack from that
estimate to extraction, and its ECO then had 163 hold buffers to place
among routed wires. With the margin, the routed r15 met hold after
extraction (+0.027 ns) and its ECO placed one hold buffer.

The ECO on the routed database adds diodes, buffers for the electrical
limits and hold cells, and resizes for setup. It keeps every other cell
where it is, and a resized cell keeps its new size only where the free
sites beside it hold it, because the rows next to the centre channel and
in the lane-0 corner are full after the placement's repair. A legalization
of every cell moved 406 cells in that corner on r15, and its reroute did not
converge (run record r15 ECO). A driver that the extraction still reads over
its capacitance limit gets a buffer beside it that takes the whole net,
and an input still over its slew limit one in front of it, since the
electrical repair plans on Steiner estimates: on r24 an SRAM address pin
at the end of about 400 µm of wire read 0.655 ns against its 0.595 ns
after every round.

The ECO works in rounds. Each round starts from an extraction of the
database as it stands, repairs what misses and routes the changed nets
again, and a round without a miss or without a change ends it, after three
rounds at most. The detailed router moves neighbouring wires when it
routes the changed nets, so a single round can leave a miss that no check
after it sees. In r17 the last reroute brought a new antenna violation and
took hold from +0.030 ns on the estimate to −0.014 ns extracted. Within a
round, diodes and reroute repeat until no antenna violation is left.

Antenna diodes
--------------

The kit's antenna rule sums a gate's metal over every layer (Ant.b, 200
without a diode). ``check_antennas`` leaves out two parts of that sum: the
wire inside an SRAM up to its input pin, up to 41% of the limit by the
partial metal area over the gate area in the macro's LEF, and the Metal1 of
a standard cell's input pin, which the cell LEF gives for few pins (up to
4.3 of the 200 among the cells that the design uses, ``sg13g2_a22oi_1``
``A1``). Two kinds of diode therefore go in beside the repairs of the
router:

- Every SRAM input, and every other input on a signal net that reaches an
  SRAM pin, gets an ``sg13g2_antennanp`` within 25 µm, in a free site of
  the legalized rows (flow/dbe/macro_diodes.tcl). The global-route stage
  places them after its last repair. Where the capture and launch flops
  fill the rows in front of a pin edge, the diode takes a site that only
  movable cells hold, and a second legalization moves them aside. Each
  ECO round gives a diode to any pin that its repair took away from one.
  A tied input has its tie cell in front of it, whose diffusion serves as
  a diode, and a clock net has its diode at the SRAM's clock pin only.
- The ECO counts an input whose cumulative ratio is within 3% of its limit
  as a miss and puts a diode beside it in the same way. The router's own
  ``repair_antennas`` does not serve here: with ``-ratio_margin`` 3 or 10
  it found no violation on r22's final database, which broke the rule at
  201.0 to 202.3 on 11 scan data inputs that ``check_antennas`` read at
  198.5 to 199.9.

``make check-antenna-gds`` runs the kit's antenna deck on the final GDS,
with the metal and gates inside the SRAMs, a diode credited only for the
layers through which it joins the gate, and the limit without a diode. It
fails on any marker.

Verification
------------

A bit-exact Python model follows the interface document and writes the
vectors that the testbench replays. The testbench checks every readout word,
strobe and ring output against them. Its workload run keeps every channel
busy with the reference plan and prints ``FIGURE sample_rate_msps``, the rate
of ADC samples whose every output arrived and matched, per microsecond of
simulated time. The target is at least 140.
