r16a to r16d: open channel, cells at their pins, timing-driven placement
========================================================================

Four placements of the same scan netlist and the same fixed die
(2,114.88 × 1,409.94 µm) answer three questions that the r15 layout raised.
All four take out the centre channel's partial blockage and move every SRAM
capture flop next to its pin after global placement. r16c and r16d also move
the port buffers and port registers to their pins, and r16b and r16d place
timing-driven. p16a is the last placement with the blockage (run record
p16a)::

    make -o synth -o floorplan place DBE_VARIANT=r16a
    make -o synth -o floorplan place DBE_VARIANT=r16b GPL_TIMING_DRIVEN=1
    make -o synth -o floorplan place DBE_VARIANT=r16c
    make -o synth -o floorplan place DBE_VARIANT=r16d GPL_TIMING_DRIVEN=1

The figures come from the flow's logs, ``scripts/tile_utilization.tcl``
(50 µm tiles of the core, macros and keep-outs taken off) and a short
measurement of pin-to-pin distances on each ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - p16a
     - r16a
     - r16b
     - r16c
     - r16d
   * - timing-driven, port cells at pins
     - no, no
     - no, no
     - yes, no
     - no, yes
     - yes, yes
   * - setup before the placement's repair (ns, endpoints)
     - −1.837, 213
     - −2.069, 210
     - −1.271, 15
     - −2.068, 208
     - −0.715, 10
   * - setup after it (ns)
     - −0.064
     - +0.002
     - +0.006
     - +0.002
     - +0.021
   * - cell area (µm²)
     - 1,592,385
     - 1,585,834
     - 1,562,083
     - 1,590,353
     - 1,565,921
   * - tiles over 80% / 90%, fullest
     - 17 / 9, 97%
     - 3 / 0, 83%
     - 0 / 0, 76%
     - 3 / 0, 83%
     - 0 / 0, 77%
   * - centre channel, cell area over its area
     - 0%
     - 51%
     - 50%
     - 53%
     - 51%
   * - SRAM output to its load, mean / worst (µm)
     - 61 / 203
     - 15 / 23
     - 15 / 21
     - 15 / 23
     - 15 / 21
   * - signal port to port buffer, mean / worst (µm)
     - 210 / 1,613
     - 161 / 2,053
     - 133 / 1,512
     - 41 / 54
     - 41 / 53
   * - global placement, electrical repair (min)
     - 2, 55
     - 2, 58
     - 7, 67
     - 4, 60
     - 9, 69

**Centre channel.** With the blockage the placer left the channel empty,
so the 0.169 mm² above the south bank row went unused and the rows beside
it were the fullest of the block. Open, it takes about half its area in
cells, like the rest of the core, and no tile is over 83%. The chained
stage through it is about 40 nets, so it needs no reserved area.

**Capture flops.** Every flop whose D input is an SRAM output's only load
(288 of them) now sits within 23 µm of its pin. In p16a they were up to
203 µm away, and in r15 up to 320 µm, where B_DOUT[23] of ``u_bank3`` broke
the SRAM's 64 fF limit.

**Port cells.** The repair steps now leave every port net untouched, so a
port buffer that drifts takes the whole net with it: up to 2,053 µm in
r16a (``ring_rst_n``). With the port buffers and port registers moved to
their pins, the worst port net is 54 µm, on the chained pins at the edges
of their group in the channel.

**Timing-driven placement.** It leaves 10 to 15 setup misses for the
repair instead of about 210, 1.5% less cell area after it and no tile over
80%, for about 11 more minutes of placement. It went into the flow
(``GPL_TIMING_DRIVEN = 1``), and r16d, which has every change, goes on to
the clock tree and routing.

A fault of the trial scripts: the first version of the port-net rule in
``flow/dbe/repair_cells.tcl`` also marked the VDD and VSS nets as
untouchable, so the placement's ``global_connect`` skipped them (ODB-0379)
in all four runs. The rule now takes signal ports only. r16d's
``3_place.odb`` had the mark cleared and its supplies connected by a
one-off script before the clock tree (no supply pin left open). Placement
does not read the supply connections, so we expect its cells and timing to
be what the corrected flow gives. That was not rerun.

The placement of r16d is drawn in runs/place-r16d.png.
