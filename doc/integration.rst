Foyaite-DBE integration notes
=============================

``dbe`` is handed over as a hard macro with seven kit SRAMs inside. The chip
places four copies in a column, each directly on top of the one below, at
the same x and in orientation R0. Nothing is placed between two copies: the
chained pins of one copy's north edge touch those of the next copy's south
edge, and the nets are joined by abutment. ``dbe_pair`` is built the same
way and is the reference assembly for that column.

Hand-off views
--------------

``make views`` writes them into ``build/views/dbe/VARIANT/`` from the final
database.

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
     - timing models at 1.08 V 125 °C, 1.20 V 25 °C and 1.32 V −40 °C, each
       written in a session with that corner alone
   * - ``dbe.v``
     - final netlist
   * - ``dbe.sdc``
     - the block's functional constraints without ``set_driving_cell``
   * - ``dbe_slow.spef``, ``dbe_typ.spef``, ``dbe_fast.spef``
     - parasitics from the flow's extraction rules, nominal for typical and
       capacitance scaled by 1.12 and 0.88 for slow and fast

Clock arcs of the timing models
-------------------------------

The specification counts the chained and ADC port budgets from the mean
clock arrival at the block's registers, not from the ``clk`` pin. The models
follow it: every arc related to ``clk`` counts from that mean arrival, so
clock-to-output and hold are shorter, and setup longer, than they would be
from the pin, by the mean insertion delay behind the pin. Each library
states that delay in its ``comment``. On a path from one copy to the next
the shift cancels, because both copies are clocked in balance. A chip that
times a copy from its ``clk`` pin adds the stated delay to every ``clk`` arc.
The ring ports are timed against the ring clock at the pin and keep their
arcs.

The tool that writes the models leaves out the 5% OCV derates, while a flat
analysis of an assembly derates every cell and wire inside each copy. So each
setup and hold arc also carries the slack that the derates cost the worst
path from its pin in the block's own analysis, and the mean insertion delay
in the shift is taken without derates. The level above still derates the
models' delay arcs itself, as it does any cell.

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

Clock and supply
----------------

Both ``clk`` pins of two neighbouring copies must be fed in balance: hold on
the chained ports has a minimum budget of 0 on each side of the abutment and
no margin for skew between the copies. ``dbe_pair`` feeds them from one
buffer midway between the two pins through two mirrored buffers.

The supply pins are the TopMetal1 straps of VDD and VSS over the whole
height, at a pitch of 75.6 µm. TopMetal2 is left to the chip, whose straps
join the TopMetal1 pins from above and must keep 5 µm between TopMetal2
lines wider than 5 µm that run side by side for over 50 µm. The static drop
inside ``dbe`` is held to 2.5%, which leaves 0.5% of the 3% per rail to the
chip's grid.

Pins
----

The ADC bus, ``clk``, the resets, ``scan_*`` and ``test_mode`` are on Metal3
on the west edge, outside the span of ``u_bank2``. The chained pins are on
Metal4 in the centre channel, each south pin at the same x as its north pin.
Each signal pin of the abstract carries the gate area and diffusion area of
the cells on its net inside the block (OXIDE1 model, on the pin's layer), so
the chip's antenna check and repair see the gates behind the pins. The block's
own wiring on those nets is not given as partial metal area, and it can be
long (a median of about 300 µm from an input pin to its farthest cell), so
the chip's antenna ratio at a block pin is an estimate on the low side.
