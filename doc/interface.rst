Foyaite-DBE interface
=====================

Foyaite-DBE takes one receiver's 8-bit ADC at the `clk` rate, forms four
channels, detects and integrates their power per footprint, calibrates the
sums and merges five words per footprint into a readout chain that passes
through every instance of the column. A serial control ring, clocked by its
own clock, loads every setting. This document gives everything that can be
seen at the ports, precisely enough to build a bit-exact model and a
testbench from it.

Cycles are counted on `clk`. Cycle *t* is the period that starts at rising
edge *t*, and a port input "at cycle *t*" is the value that edge *t* samples.
Ring cycles are counted the same way on `ring_in_clk`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - compute clock, 140 MHz, the ADC sample clock
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - reset of the ring domain, active low, asynchronous
   * - ``adc_data``
     - in
     - 8
     - ADC sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - ``adc_data`` holds a sample
   * - ``fp_in``, ``fp_out``
     - in, out
     - 1
     - footprint strobe, passed through
   * - ``ro_in_data``, ``ro_out_data``
     - in, out
     - 36
     - readout word, passed through and merged
   * - ``ro_in_valid``, ``ro_out_valid``
     - in, out
     - 1
     - the readout word is present
   * - ``ring_in_clk``, ``ring_out_clk``
     - in, out
     - 1
     - ring clock, 25 MHz at most, asynchronous to ``clk``; forwarded
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 1
     - ring data, LSB first
   * - ``ring_in_frame``, ``ring_out_frame``
     - in, out
     - 1
     - high for every bit of a frame
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains (0 to 14 on ``clk``, 15 on ``ring_in_clk``)

Every input is sampled and every output is driven on the rising edge of its
clock. The chained ports (``ro_*``, ``fp_*``, ``ring_*``) are timed so that
instances abut with nothing between them.

Chain pass-through
------------------

``ro_in_*`` and ``fp_in`` reach ``ro_out_*`` and ``fp_out`` through exactly
three registers, so the values sampled at cycle *t* are driven from edge
*t* + 2 and sampled by the next instance at *t* + 3. The only change on the way
is the merge of this instance's own words (see *Readout*). While the ``clk``
domain is in reset (see *Resets*), ``ro_out_*`` and ``fp_out`` are 0.

``fp_out`` is ``fp_in`` delayed by three cycles in every case, including
strobes that this instance ignores.

Footprints
----------

A strobe is a cycle *s* in which ``fp_in`` is 1 and was 0 in cycle *s* − 1.
A strobe is accepted if it is the first since reset or comes at least 640
cycles after the last accepted strobe. A strobe less than 640 cycles after
the last accepted one is ignored inside the instance, forwarded as usual, and
sets the ``strobe_ignored`` flag. Holding ``fp_in`` high for several cycles
makes one strobe.

Each accepted strobe closes the open footprint and opens the next. A sample
at cycle *t* belongs to the footprint opened by the last accepted strobe *s*
with *s* ≤ *t*. Each footprint records, when it opens, the view and the run
setting that take effect at its strobe. A footprint that opens with run = 1
is reported: 576 cycles after its closing strobe appears at ``fp_out`` the
instance sends its words (see *Readout*). A footprint that opens with run = 0
is not reported.

Settings and when they apply
----------------------------

Run, the NCO words, the shifts, the coefficient set, the view, the slot base
and the position are written into shadow registers and take effect at the
next accepted strobe. A setting that takes effect at strobe *s* applies to
every sample at cycle *t* ≥ *s*. The decimations and the schedule table take
effect when written, and are accepted only while the array is stopped.
Writing a setting twice before a strobe leaves the second value.

A ring word whose last bit is sampled at least 1 µs before a strobe takes
effect at that strobe. A word whose last bit comes after the strobe takes
effect at the next one. In between, the word may take effect at either.

The array is *running* from the accepted strobe at which run becomes 1 until
the sequencer stops after run becomes 0 (see *Starting and stopping*).

Signal processing
-----------------

All arithmetic is two's complement and exact. Every narrowing rounds half up
(adds half of the last kept bit's weight, then shifts right arithmetically)
and saturates to the narrow range. Sums that wrap are modulo the stated width.

Down-converters
^^^^^^^^^^^^^^^

Each channel *c* = 0 to 3 has an NCO with a 24-bit phase. At a start strobe
*s*\ :sub:`0` the phase is 0. For each later cycle,

  phase(*t* + 1) = phase(*t*) + word\ :sub:`c`\ (*t*)   mod 2\ :sup:`24`

where word\ :sub:`c`\ (*t*) is the NCO word in effect at cycle *t*. The phase
advances every cycle, whether ``adc_valid`` is 1 or not. The phase is
rounded to 10 bits,

  *p*\ (*t*) = ((phase(*t*) + 2\ :sup:`13`) >> 14) mod 1024

and looked up in a sine table of amplitude 511,

  T[*k*] = round(511 · sin(π *k* / 512)) for *k* = 0 to 256,

  sin10(*p*) = T[*p*], T[512 − *p*], −T[*p* − 512], −T[1024 − *p*]
  for *p* in [0, 256], [257, 511], [512, 768], [769, 1023],

  cos10(*p*) = sin10((*p* + 256) mod 1024).

With *x*\ (*t*) the ADC sample, the mixer gives

  I(*t*) = *x*\ (*t*) · cos10(*p*\ (*t*)),   Q(*t*) = −(*x*\ (*t*) · sin10(*p*\ (*t*)))

as 18-bit values. Each of I and Q feeds a third-order CIC decimator with
42-bit state. Only samples with ``adc_valid`` = 1 at cycles *t* ≥ *s*\ :sub:`0`
of a running footprint enter it. For each such sample, in order, the three
integrators update together from their old values,

  *i*\ :sub:`1` ← *i*\ :sub:`1` + I(*t*),   *i*\ :sub:`2` ← *i*\ :sub:`2` + *i*\ :sub:`1`,   *i*\ :sub:`3` ← *i*\ :sub:`3` + *i*\ :sub:`2`   (mod 2\ :sup:`42`)

and a sample counter counts up. When it reaches *R*\ :sub:`c` it returns to 0
and the CIC produces an output from *u* = *i*\ :sub:`3` (after the update)
through three combs with their previous values,

  *d*\ :sub:`1` = *u* − *u*\ ′,   *d*\ :sub:`2` = *d*\ :sub:`1` − *d*\ :sub:`1`\ ′,   *d*\ :sub:`3` = *d*\ :sub:`2` − *d*\ :sub:`2`\ ′   (mod 2\ :sup:`42`)

and rounds *d*\ :sub:`3`, taken as a signed 42-bit value, to 16 bits with the
channel's shift *h* (0 to 31): sat16((*d*\ :sub:`3` + 2\ :sup:`h−1`) >> *h*),
without the rounding term for *h* = 0. The output is *completed* at the cycle
*t* of the sample that made the count reach *R*\ :sub:`c`, and uses the shift
in effect then. All state (phase, integrators, comb memories, counter) is 0
at a start strobe. Outputs are numbered *n* = 0, 1, 2, … per channel from the
start. Q is formed the same way from Q(*t*).

Delay lines and passes
^^^^^^^^^^^^^^^^^^^^^^

Output *n* of channel *c* completed at cycle *t* is *written* at the first
cycle *w* ≥ *t* + 12 with (*w* − *s*\ :sub:`0`) mod 4 = *c*.

The sequencer steps through the 64-entry schedule table, entry *e* of round
*r* at cycle *p* = *s*\ :sub:`0` + 16 + 64\ *r* + *e*. An entry is idle or
group *g* (0 to 7) of channel *c*. At a group-0 entry of channel *c*, a pass
starts if the channel has an output written at a cycle *w* < *p* that is newer
than the one used by its previous pass (or any output, for its first pass).
The pass uses the newest such output, *n*. If outputs newer than the
previous pass's were skipped, the ``overrun`` flag of the channel is set. For
a channel's first pass since the start, that is any *n* > 0. A pass that
starts and is not completed still counts as the channel's previous pass. An
entry of group *g* > 0 of channel *c* carries the pass on if the entry just
before it (in time, across the end of the table) carried group *g* − 1 of the
same channel's pass. Any other entry is idle. A pass that does not reach
group 7 gives no result.

A pass of output *n* of channel *c* forms, separately for I and Q,

  *a* = Σ\ :sub:`k = 0..31` *h*\ [*k*] · *x*\ [*n* − *k*],   *x*\ [*m*] = 0 for *m* < 0

with *x*\ [*m*] the 16-bit output *m* of the channel since the start and
*h*\ [*k*] the 12-bit signed tap *k* of the channel in coefficient set *σ*,
the set in effect when output *n* was completed. The FIR result is
*y* = sat16((*a* + 2\ :sup:`10`) >> 11) for each of I and Q, and the
detection is *P* = *y*\ :sub:`I`\ ² + *y*\ :sub:`Q`\ ² (32 bits, unsigned).

Integration
^^^^^^^^^^^

A detection belongs to the footprint to which output *n* belongs, that is
the footprint open at the cycle at which *n* was completed. Each reported
footprint keeps, per channel, the sum of its detections, saturating at
2\ :sup:`48` − 1. A channel whose sum saturated sets its ``sum_saturated``
bit in that footprint's status word.

Calibration
^^^^^^^^^^^

For each channel, with *S* the footprint's sum (0 if it had no detection),
and *G* (32 bits, unsigned) and *O* (32 bits, signed) the terms at
{view, channel} of the calibration memory, where view is the footprint's,

  *v* = sat30(((*S* · *G* + 2\ :sup:`43`) >> 44) + *O*)

so *G* is the gain in units of 2\ :sup:`−44`. The reference gain for the
hot-load and cold-sky views is 2\ :sup:`−19`, code 2\ :sup:`25`, which maps
the 48-bit range onto the positive half of the 30-bit value. Only a sum within
2\ :sup:`18` of full scale saturates. A channel without a
detection sets its ``empty`` bit, and one whose *v* saturated sets
``value_saturated``. The terms used are those present when the calibrator
starts reading them, 320 cycles after the closing strobe. A term write that
arrives while the calibrator is reading waits until it has finished.

Readout
-------

A readout word is

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 35:34
     - position of the sending instance
   * - 33:32
     - channel (0 in a status word)
   * - 31:30
     - kind: 0 scene, 1 hot load, 2 cold sky, 3 status
   * - 29:0
     - value: *v* as a signed 30-bit number, or the status flags

Slots are counted from the closing strobe. Slot *k* of a footprint is the
cycle in which ``ro_out_*`` is driven 576 + *k* cycles after the strobe is
driven on ``fp_out``. Because a word and a strobe take the same three cycles
through every instance, slot *k* is the same slot all along the chain. An
instance sends the words of channels 0 to 3 in slots *b* to *b* + 3 and its
status word in slot *b* + 4, with *b* the slot base (0 to 63) in effect after
the closing strobe. The kind of a channel word is the view of its footprint.
The position field is the position in effect after the closing strobe.

A word that arrives with ``ro_in_valid`` = 1 always passes. If it arrives in
one of this instance's slots, this instance's own word is dropped and the
``slot_collision`` flag is set. Where neither a word from below nor an own
word is present, ``ro_out_valid`` is 0 and ``ro_out_data`` passes
``ro_in_data`` unchanged.

Status flags
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - flag
     - kind
     - set when
   * - 3:0
     - ``empty[c]``
     - footprint
     - channel *c* had no detection in the footprint
   * - 7:4
     - ``sum_saturated[c]``
     - footprint
     - the sum of channel *c* saturated
   * - 11:8
     - ``value_saturated[c]``
     - footprint
     - *v* of channel *c* saturated
   * - 15:12
     - ``overrun[c]``
     - sticky
     - a pass of channel *c* skipped an output
   * - 16
     - ``strobe_ignored``
     - sticky
     - a strobe came less than 640 cycles after the last accepted one
   * - 17
     - ``write_refused``
     - sticky
     - a decimation or schedule write while running, a decimation below
       32, or a view setting of 3
   * - 18
     - ``coef_refused``
     - sticky
     - a coefficient write was refused (see *Coefficient writes*)
   * - 19
     - ``ring_dropped``
     - sticky
     - a ring word completed before the previous one had been taken
   * - 20
     - ``frame_truncated``
     - sticky
     - a frame ended before its last word was complete
   * - 21
     - ``slot_collision``
     - sticky
     - an own word was dropped because a word from below held its slot
   * - 29:22
     - 0
     -
     -

Footprint flags describe the reported footprint. Sticky flags collect
events since they were last reported. When the status word is merged into
the chain, the sticky flags that it carried are cleared. The status word's
cycle is the one in which its slot is sampled on ``ro_in_*``. Strobes and
collisions count in the cycle in which they are sampled, so an ignored
strobe in that cycle or later is kept for the next status word, and an
earlier one goes into this one. A collision in slots *b* to *b* + 3 goes
into this status word, and a collision of the status word itself into the
next. An event caused by a ring word or a pass reaches the flags a few cycles
after its cause, so one within four cycles of the status word's cycle may go
to either status word, but never to both. If the status word is dropped,
the sticky flags stay.

Starting and stopping
---------------------

At the accepted strobe *s*\ :sub:`0` at which run becomes 1, the
down-converters and the output numbering start from zero, the delay lines
count as empty, and the sequencer starts at entry 0 at cycle
*s*\ :sub:`0` + 16.

At the accepted strobe *s*\ :sub:`1` at which run becomes 0, samples at
cycles *t* ≥ *s*\ :sub:`1` are no longer taken. Outputs completed before
*s*\ :sub:`1` are still written, and the sequencer goes on until the first
round start *s*\ :sub:`0` + 16 + 64\ *r* ≥ *s*\ :sub:`1` + 128, where it stops
before executing that entry. So every channel in the table gets its pending
pass, and its detection reaches the footprint that *s*\ :sub:`1` closed. A
pass that runs across the end of the table is cut by the stop and gives no
result, so a table meant to be stopped keeps its passes inside entries 0 to
63.

Control ring
------------

The ring passes from ``ring_in_*`` to ``ring_out_*`` through one register on
``ring_in_clk``, and ``ring_out_clk`` is ``ring_in_clk`` forwarded. A frame is
the run of ring cycles with ``ring_in_frame`` = 1. Its first 24 bits are the
header *H*, least significant bit first,

.. list-table::
   :header-rows: 1

   * - bits of *H*
     - field
   * - 23
     - broadcast
   * - 22:20
     - hop
   * - 19:16
     - target
   * - 15:8
     - address of the first word
   * - 7:0
     - count: the frame carries count + 1 words

and then count + 1 words of the target's width, each least significant bit
first, at consecutive addresses (modulo 256). Bits after the last word, up to
the end of the frame, are ignored. The forwarded copy is the same frame with
hop decreased by 1 (modulo 8). An instance takes a frame whose hop is 0 or
whose broadcast bit is 1. Between frames ``ring_in_clk`` may stop low once
``ring_in_frame`` has been low for three ring cycles, and start again at any
time.

.. list-table::
   :header-rows: 1

   * - target
     - width
     - address
     - content
   * - 0
     - 8
     - 0 run (bit 0), 1 coefficient set (2:0), 2 view (1:0, with 0 scene,
       1 hot load and 2 cold sky), 3 slot base (5:0), 4 position (1:0)
     - control registers; other addresses ignored
   * - 1
     - 24
     - channel (0 to 3)
     - NCO word
   * - 2
     - 8
     - channel (0 to 3)
     - decimation *R* − 1 (31 to 255)
   * - 3
     - 8
     - channel (0 to 3)
     - shift *h* (4:0)
   * - 4
     - 8
     - entry (0 to 63)
     - schedule entry: bit 5 used, bits 4:3 channel, bits 2:0 group
   * - 5
     - 48
     - {set[2:0], channel[1:0], group[2:0]}
     - coefficient word, tap 4\ *g* + *i* in bits 12\ *i* + 11 : 12\ *i*
   * - 6
     - 64
     - {view[1:0], channel[1:0]} in bits 3:0, bits 7:4 ignored
     - calibration terms, *G* in bits 63:32 and *O* in bits 31:0
   * - 7 to 15
     - 8
     - any
     - ignored

Bits of a word above the field are ignored. Addresses beyond the listed ones
are ignored before any other test, so they set no flag. A schedule entry with
bit 5 clear is idle. Every word of a taken frame crosses to ``clk``, whatever
its target, so an ignored word can also be dropped. ``frame_truncated`` is
set by a frame that ends inside its header, or inside the words of a frame
that this instance takes. A frame cut short by a reset sets no flag.

Each completed word crosses to ``clk`` in a four-phase handshake, with the
word held in the ring domain. A word that completes while the previous one is
still crossing is dropped and sets ``ring_dropped``. A frame whose
``ring_in_frame`` falls in the middle of a word drops that word and sets
``frame_truncated``. Every word, including one that waits for a memory
(see below), finishes crossing before the next word completes, whether that
is in the same frame or in a following one, so well-formed frames drop no
word.

Coefficient writes
^^^^^^^^^^^^^^^^^^

While the array is stopped, a coefficient word is written at once. While it
runs, a write to the set in effect, or to the set in effect before the last
strobe that changed it, is refused and sets ``coef_refused``. Any other write
waits for the next schedule entry that carries no pass. If the next 64
entries all carry a pass, the write is refused and sets ``coef_refused``.
Either way the word's handshake then completes, so a full table never blocks
the ring. A write that is still waiting when the sequencer stops is written
at once.

A write is judged when it arrives. One that is still waiting when a strobe
puts its set in effect is written at its entry as usual, and the passes
before that entry read the older word. A set's words must therefore end at
least 1 µs before the strobe that puts the set in effect.

Calibration writes
^^^^^^^^^^^^^^^^^^

A calibration word is written at once, except while the calibrator reads the
terms of a footprint (from 320 to at most 437 cycles after the strobe), when
it waits until the reads are done.

Reset values
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - setting
     - after ``rst_n``
   * - run, coefficient set, view, slot base, position
     - 0
   * - NCO words, shifts
     - 0
   * - decimations
     - 31 (*R* = 32)
   * - schedule entries
     - idle
   * - flags
     - clear

The memories (delay lines, coefficients, integrator, calibration terms) are
not reset. The delay lines never need it. The coefficients and the
calibration terms must be written before a run. The integrator never reads
a sum that its footprint has not written.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously and released through a two-flop synchronizer of
its clock, so the logic leaves reset at the second rising edge after the
port rises and inputs are taken from the third edge on. Each reset must stay
low for at least four cycles of the ring clock (160 ns at 25 MHz). With
``test_mode`` = 1 the synchronizers are bypassed.

``rst_n`` alone sets the ``clk`` domain to the reset values above, stops the
array, forgets the open footprint and drives the chain outputs to 0. In the
ring domain it clears a crossing request and holds the receiver, which drops
the rest of the current frame. The receiver takes nothing while ``rst_n`` is
low, nor after the release until it has sampled ``ring_in_frame`` low at the
third ring edge or later, so a frame that starts during the reset is dropped
whole. Forwarding goes on.

``ring_rst_n`` alone resets the receiver and the forwarder. From the reset
until ``ring_in_frame`` has been seen low, ``ring_out_frame`` and
``ring_out_data`` are 0 and no frame is taken, so a reset in mid-frame never
makes a false header downstream. A word whose crossing request reached
``clk`` before the reset is still written, because the held word has no
reset. A word whose request did not reach ``clk`` is dropped. A
``frame_truncated`` or ``ring_dropped`` event that comes less than one ring
cycle before ``ring_rst_n`` is asserted may be lost. The ``clk`` domain's
settings are kept.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - delay-line write port
     - outputs of several channels completed in one cycle
     - one channel a cycle, in a four-cycle rotation
   * - delay-line word
     - a write and a pass's read
     - never the same word in one cycle: a pass uses outputs written
       before it starts, and a word is rewritten only 256 outputs later
   * - coefficient memory
     - a pass's read and a ring write
     - the write takes the next entry without a pass, or is refused (see
       above)
   * - integrator memory
     - a detection's read and write, and the calibrator's reads
     - detections have fixed cycles and priority, the calibrator takes the
       free cycles between them
   * - calibration memory
     - the calibrator's reads and a ring write
     - the write waits for the reads (see above)
   * - readout slot
     - a word from below and an own word
     - the word from below passes, the own word is dropped and flagged
   * - ring handshake
     - a word completes before the previous one was taken
     - the new word is dropped and flagged
   * - a setting
     - a ring write near a strobe
     - either strobe, inside the 1 µs window (see above)
   * - status flags
     - an event in the cycle of the status word
     - kept for the next status word (see *Status flags*)

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. Each of the 16 chains runs from ``scan_in[i]`` to ``scan_out[i]``. No
chain mixes the two clock domains. Functional behaviour needs ``scan_en`` and
``test_mode`` at 0.
