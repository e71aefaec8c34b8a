r09: every macro against a core edge
====================================

The bank rows of r03 to r07 blocked Metal1 to Metal4 over 1,556 µm of the
2,075 µm core, so vertical wires could cross them only in the centre channel
and the side strips, and global routing overflowed by about 56,000. This run
moves every macro to an edge. ``u_bank0`` and ``u_bank1`` now sit flush with
the south edge, pins facing north. ``u_bank2`` stands upright against the west
edge facing east. ``u_coef`` and ``u_bank3`` stand upright against the east
edge facing west, ``u_coef`` in the south-east corner. The north strip is
unchanged. Upright SRAMs have their Metal4 supply pins running east to west,
so the TopMetal1 straps cross them through stacked vias, and ``pdn.tcl``
chooses the strap offset that puts a VDD strap wholly inside every supply
band of every upright SRAM.

Three placements were judged at global route (two congestion iterations,
``flow/dbe/global_route.tcl`` adjustments), all at 53% starting utilization
on the same netlist:

.. list-table::
   :header-rows: 1

   * - placement
     - TopMetal1 pitch
     - Metal2 adjustment, density
     - overflow
     - slow setup WNS after placement repair (ns)
   * - ``u_coef`` upright mid-east, ``u_bank3`` centred
     - 33.6 µm
     - 0.65, 0.65
     - 27,923
     - +0.005
   * - the same
     - 75.6 µm
     - 0.50, 0.60
     - 6,315
     - +0.002
   * - ``u_coef`` in the south-east corner, ``u_bank3`` above it
     - 75.6 µm
     - 0.50, 0.60
     - 305
     - +0.001

At 33.6 µm the straps' via stacks took about 17% of the Metal2 and Metal4
tracks, and the overflow lay across the whole middle of the die. At 75.6 µm
what was left lay round the upright coefficient memory: the down-converters
spread round it, and their nets crossed it on Metal5 only::

    Metal2          306921        175682           57.24%             0 /  8 / 2240
    Metal4          527893        292401           55.39%             2 /  4 / 1789
    Metal5          653194        119372           18.28%             8 /  1 / 1455
    Total          1864231        774958           41.57%            14 / 14 / 6315

With the coefficient memory in the corner nothing has to cross a macro::

    Metal2          307414        169381           55.10%             0 /  2 / 78
    Metal4          530292        288619           54.43%             0 /  2 / 31
    Metal5          653455         90634           13.87%             3 /  0 / 194
    Total          1867404        734678           39.34%             4 /  5 / 305

The unit map is ``runs/place-r09.png``. The detailed placer's improvement
pass stopped with "bad optional access" beside the upright SRAMs on a legal
placement, so it is switched off (``ENABLE_DPO = 0``). All floorplan and scan
checks pass on the last placement. The same floorplan review that produced
rows F1 and F2 of the design review found no serious fault.
