Foyaite-DBE integration notes
=============================

``dbe`` is handed over as a hard macro of 2,114.88 × 1,409.94 µm with seven
kit SRAMs inside. Each copy serves one receiver's ADC, and the chip places
four copies in a column. The readout chain, the footprint strobe and the
control ring enter every copy on its south edge and leave it on its north
edge at the same x, so that the copies join them by abutment. ``dbe_pair``
is built the same way and is the reference assembly for that column.

Column
------

The copies are placed in orientation R0 at the same x, at a pitch equal to
the die height, so copy *k* (0 at the bottom) has its origin at
(*x*\ :sub:`0`, *y*\ :sub:`0` + *k* × 1,409.94 µm). The outline has been
fixed since RTL freeze. Nothing is placed between two copies, neither
cells nor fill nor wires. The chained pins are 0.3 × 1 µm rectangles on
Metal4 at the edge, so the north pin of one copy touches the south pin of
the next, and the 41 chained nets are joined by abutment alone. The chip
drives the south pins of the bottom copy and takes the north pins of the
top copy. All other signal pins of a copy are on its west edge.

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip routes nothing across a copy below TopMetal2. The pair on the r27
views (and before them on the r17b views of release 1.0) passes the kit's
DRC and LVS with ``dbe`` as a checked black box, abutment included, and its
whole sign-off run says SIGNOFF PASS.

Hand-off views
--------------

``make views`` writes them into ``build/views/dbe/VARIANT/`` from the final
database, together with the abutment models that only ``dbe_pair`` uses.
Each view names its run and commit in its first line. The present views
are variant ``base`` of run r27, commit 19df219, and hold the constraint
files below. The commits after 19df219 change only runs/signoff.csv,
documents and run records.

Release 1.0 is variant ``base`` of commit 58282e7. Its views hold one
``dbe.sdc`` in place of the three constraint files below, the flow's
constraints, which leave the test pins free and time the scan ports at the
functional clock, so they are no constraints of either mode. Its timing,
clock, power and IR figures, and those of the two-instance check, equal
the ones of run r17b. The examples below name the run that they come from.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dbe.gds``
     - layout, SRAMs included
   * - ``dbe.lef``
     - abstract: outline, pins, obstructions over the whole outline on
       Metal1 to TopMetal1, TopMetal1 supply pins
   * - ``dbe_slow.lib``, ``dbe_typ.lib``, ``dbe_fast.lib``
     - timing models at 1.08 V 125 °C, 1.20 V 25 °C and 1.32 V −40 °C, with
       arcs from the clock pins, each written in a session with that corner
       alone
   * - ``dbe_abutment_slow.lib``, ``dbe_abutment_typ.lib``,
       ``dbe_abutment_fast.lib``
     - not for the chip: the models of ``dbe_pair``'s flow and sign-off,
       with ``clk`` arcs from the registers' mean clock arrival
   * - ``dbe.v``
     - final netlist
   * - ``dbe_func.sdc``, ``dbe_shift.sdc``
     - the block's constraints in functional and in scan shift mode, each
       with its mode's case analysis on ``scan_en`` and ``test_mode`` as
       sign-off reads it, and without ``set_driving_cell``. The timing
       models are written from ``dbe_func.sdc``.
   * - ``dbe_abutment.sdc``
     - not for the chip: the flow's constraints of the abutment models,
       which time the functional and the shift paths together
   * - ``dbe_slow.spef``, ``dbe_typ.spef``, ``dbe_fast.spef``
     - parasitics from the flow's extraction rules, nominal for typical and
       capacitance scaled by 1.12 and 0.88 for slow and fast

Clock arcs of the timing models
-------------------------------

The hand-off models describe ``dbe`` as any hard macro is described. Every
arc related to ``clk`` counts from the edge at the ``clk`` pin and includes
the clock tree inside the block, so a clock-to-output arc holds the
insertion delay, and a setup or hold arc holds the tree to the capturing
register. The ring ports count from ``ring_in_clk`` at its pin in the same
way. A chip times a copy from the clock that it brings to the pins and adds
nothing by hand, whether the other end of a path is another copy or its own
logic. At the slow corner of run r17b, for example, new data on
``adc_data[0]`` may arrive up to 0.995 ns after the capturing ``clk`` edge at
the pin and must then hold for 1.354 ns (setup −0.995 ns and hold 1.354 ns
for a sharp edge), and ``clk`` to ``ro_out_data[0]`` takes 2.712 ns into
1 fF.

Each model is written from the final layout with its extracted parasitics,
in an OpenROAD session that holds its corner alone, because with several
corners loaded the fast model would get the slow corner's clock-to-output.
Like every other view, each model names in its first line the run and the
commit that wrote it. The GDS is the final stage's own, unchanged, so that
a level above can match it with the block's sign-off run, and its run and
commit are in ``dbe.gds.txt`` beside it.

The specification counts the chained and ADC port budgets from the mean
clock arrival at the block's registers, and the block's own sign-off keeps
them so. A level above whose budgets count from the registers inside a copy
adds the arrival behind the ``clk`` pin that each hand-off model states in
its ``comment``: the early figure to ``-min`` delays and the late figure to
``-max`` delays. Both are the arrivals at the register that the block's own
constraints take as reference, with the block's 5% OCV.

.. list-table:: Arrival of ``clk`` at the registers after the ``clk`` pin, run r27
   :header-rows: 1

   * - corner
     - mean
     - early
     - late
   * - slow
     - 1.938 ns
     - 1.841 ns
     - 2.035 ns
   * - typical
     - 1.263 ns
     - 1.200 ns
     - 1.326 ns
   * - fast
     - 0.878 ns
     - 0.834 ns
     - 0.922 ns

``dbe_pair`` is the one such level that we build, and it is built and
signed off on the abutment models instead. Its chained budgets count from
the registers inside the two copies, but the sign-off command cannot see
those registers at the pair level and counts the budgets from the pair's
``clk`` port. On the hand-off models of r15 that would fail hold into the
chained inputs of ``u_dbe0`` by about 1.7 ns at the slow corner. The
abutment models are written by the same script, with every ``clk`` arc
moved to count from the registers' mean arrival (the mean column above,
without derates): clock-to-output and hold are shorter, and setup is
longer, by that arrival. The move cancels between two copies fed in
balance, and the ring arcs keep their reference at the pin. The abutment
models serve the pair alone and say so in their header. The two-instance
check holds the hand-off models to flat timing of the pair instead, within
100 ps at every corner, with each copy's budgets moved by the arrival that
the model states.

The tool that writes the models leaves out the derates, while a flat
analysis of an assembly derates every cell and wire inside each copy. The
level above derates the models' delay arcs as it does those of any cell,
which covers the clock tree inside a clock-to-output arc. It does not derate
check arcs, so each setup and hold arc carries the slack that the derates
cost the worst path from its pin in the block's own analysis. In the
hand-off models the data arrives at a fixed time after the clock at the pin,
so that cost holds the data path late and the capturing clock tree early.
The abutment models take it under the block's own budgets.

The setup and hold arcs are tables over the slew at the input pin (0 to
1.6 ns), because the first cells behind a pin slow down with the edge that
the neighbour's driver gives it. Each entry is the block's own worst slack
at that slew, so the tables hold for any driver. With a constant check
value, the models of r14c were 0.15 ns optimistic on the chained inputs
(edges of 0.09 to 0.15 ns) and 0.30 ns on a ring input driven through a
delay cell (0.94 ns).

The forwarded ring clock ``ring_out_clk`` is modelled as one positive-unate
arc from ``ring_in_clk``, so that a level above carries the ring clock on to
the next copy.

The models take an ideal edge at the clock pins. The tool can index neither
a clock-to-output nor a check arc by the clock's slew, and a driving cell on
the clock port would add its own delay to every arc, so the views are
written from the block's constraints without ``set_driving_cell``. In
``dbe_pair`` the ``clk`` pins see a 0.07 ns edge at the slow corner, which
makes the tree inside about 40 ps later in flat timing than in the models.
Between two copies this cancels. Between a copy and chip logic it does not:
with a chip register at the pair's ``clk`` port driving ``adc0_data[0]`` and
another capturing ``ro_out_data[0]``, model and flat slack of r15 at the
slow corner were 26 to 43 ps apart. The ``clk`` pin also carries the
earliest and latest register arrival as clock tree path arcs (1.765 and
2.292 ns at the slow corner of r17b, without derates), which only reports of
a macro's internal latency read.

Pins
----

The floorplan script places the pins, so every run from r15 on has them
where the r15 abstract puts them. The table below is generated from the
abstract of r17b and is the same as that of r15. The ``clk`` budgets count from the mean
clock arrival at the registers and the ring budgets from the ring clock at
the pin, as *Clock arcs of the timing models* describes.

.. include:: pins.rst

Each signal pin of the abstract carries the gate area and diffusion area of
the cells on its net inside the block (OXIDE1 model, on the pin's layer), so
the chip's antenna check and repair see the gates behind the pins.

Clock feed
----------

Hold across an abutment has a minimum budget of 0 on each side, so the
``clk`` pins of neighbouring copies must be fed in balance. In ``dbe_pair``
one buffer midway between the two pins drives two mirrored buffers, one a
quarter of the block height towards each pin. The two ``clk`` pins of the
pair on the r27 views differ by at most 0.4 ps over the three corners,
against the 10 ps that the pair's own check allows. The chip's four
``clk`` pins lie 1,409.94 µm apart on the column's west edge and can be
fed the same way, from one root in the middle of the column through
mirrored branches.

The pair also shows how much imbalance a column tolerates. On the r17b
views the worst hold slack across the abutment is +0.394 ns at the fast
corner (``u_dbe1/ro_in_data[34]``, +0.400 ns on the models), and the worst
setup slack there is +4.35 ns at the slow corner (``u_dbe1/fp_in``), both
from the two-instance check of the r17b pair. So we estimate that the upper
copy's ``clk`` may arrive up to about 0.39 ns after the lower copy's, and
several nanoseconds earlier, before a check fails. The margin comes from
one layout and moves from run to run. The pair on the r15 views had
+0.362 ns (``u_dbe1/ro_in_valid``), and that on the r14c views +0.152 ns
(``u_dbe1/ro_in_data[1]``, pair r14 sign-off).

The ring needs no balance. ``ring_in_clk`` enters the bottom copy, and each
copy forwards it on ``ring_out_clk`` beside the data that is timed against
it.

Latency and footprints
----------------------

Every copy passes ``ro_in_*`` and ``fp_in`` through exactly three
registers, whatever its settings. A word or strobe that the bottom copy
samples at cycle *t* is sampled by copy *k* at *t* + 3\ *k*, and by the
chip at the top at *t* + 12. A copy's footprints open at the strobes that
it sees, so those of copy *k* open 3\ *k* cycles (21.4 ns per copy) after
those of the bottom copy, by the same amount in every footprint. The
instrument aligns the footprints of the four bands on that fixed offset.

Because words and strobes take the same three cycles, a slot is the same
all along the chain. The top copy drives slot *s* of a footprint on
``ro_out_*`` 576 + *s* cycles after it drives the strobe on ``fp_out``.
Each copy needs its own position (0 to 3) and a slot base whose five slots
meet no other copy's, for example 0, 5, 10 and 15. Where two copies share a
slot, the word from below passes and the upper copy's word is lost and
flagged.

The ring also passes one register per copy. A frame sent with hop *h* is
taken by copy *h*, and a broadcast frame by every copy. Because of that
register, the top copy of four sees the end of a frame three ring cycles
after the bottom one. A chip that stops ``ring_in_clk`` between frames
therefore keeps it running until ``ring_in_frame`` has been low for six ring
cycles at the bottom copy.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and must each stay
low for at least four ring cycles (160 ns at 25 MHz) with both clocks running
(*Foyaite-DBE interface*, section *Resets*). A copy leaves reset at the
second rising edge after the release and takes inputs from the third. So the
chip keeps ``fp_in`` low up to the second ``clk`` edge after the release, and
the first strobe may come at the third. It keeps ``ring_in_frame`` low at the
third ring edge after the release, and the first frame may start at the
fourth. The copies above see both later still, and while
``rst_n`` is low every copy drives ``ro_out_*`` and ``fp_out`` at 0, so no
copy sees a false word or strobe.
The coefficients and the calibration terms are not reset, and the ring must
write them before the first footprint with run set.

Scan
----

Every flop of a copy is on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]`` on the west edge. In shift mode ``scan_en`` and
``test_mode`` are 1 and ``clk`` and ``ring_in_clk`` both run at 25 MHz.
``test_mode`` also bypasses the reset synchronizers. ``scan_out`` is held
low while ``scan_en`` is 0. In functional use both pins are 0.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0
     - ``clk``
     - 425
   * - 1 to 14
     - ``clk``
     - 426
   * - 15
     - ``ring_in_clk``
     - 183

These are the 6,572 flops of the final netlist of r27, as the floorplan
check traces them. The scan flush of r27's sign-off shifted 1,705 bits
through each ``clk`` chain (1,701 through chain 0) and 733 through chain
15 without an error. The chip may join the chains of the four copies or
bring them out apart, as ``dbe_pair`` does.

Supply and IR drop
------------------

The supply pins are the TopMetal1 straps of VDD and VSS over the whole
height, 2.2 µm wide at a pitch of 75.6 µm (see the pin table). The SRAMs'
array supply is joined to VDD inside the block. TopMetal2 is left to the
chip, whose straps join the TopMetal1 pins from above. The kit requires
5 µm between TopMetal2 lines where one is wider than 5 µm and they run side
by side for over 50 µm, in power straps too. The pair's grid meets it with
10 µm straps running east to west, VDD and VSS 6 µm apart, at a pitch of
49.14 µm.

The static drop of 3% per rail is shared between the levels, because their
drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``dbe``
     - 2.5%
     - 0.092% on VDD (1.10 mV), 0.094% on VSS (1.13 mV)
     - r27 sign-off
   * - chip grid, ``dbe_pair`` standing in
     - 0.5%
     - 0.062% (0.75 mV)
     - pair on the r27 views

Both figures take ideal supplies at the level's own pins, TopMetal1 for
``dbe`` and TopMetal2 for the pair. The chip's path from its pads to the
TopMetal2 grid therefore has to fit into the 0.5% together with that grid.

Power
-----

One copy takes 64.34 mW at 140 MHz on the testbench workload, which keeps
every channel busy (r27 sign-off, typical corner). Of that, 16.5 mW is in
the clock network, 7.3 mW in the SRAMs and 0.02 mW is leakage. A column of
four takes about 257 mW. The activity comes from a simulation without cell
delays, so glitch power is left out.

What the views leave out
------------------------

- Power. The timing models carry none, so a power analysis of the chip
  takes the figure above, as the pair's sign-off does.
- The block's own paths. They are signed off with the block (r27: setup
  +0.121 ns at the slow corner, hold +0.044 ns at the fast corner), and no
  arc of the models shows them.
- The block's wiring on the signal pins' nets. The abstract gives no
  partial metal area, and that wiring can be long (a median of about 300 µm
  from an input pin to its farthest cell), so the chip's antenna ratio at
  a block pin is an estimate on the low side.
- ``test_mode``, which is static and has no arc.
