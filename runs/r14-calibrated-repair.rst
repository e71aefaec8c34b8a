r14: wire model from extraction, repair without sg13g2_buf_1
=============================================================

The r11 sign-off misses (setup −1.662 ns, recovery −0.492 ns, 32 slew and
100 capacitance pins over) all ran through fanout trees of ``sg13g2_buf_1``
that the placement repair had built on long nets. The kit's wire model read
12 to 15% less capacitance than extraction on those nets (22 to 28% on clock
nets), and sign-off's slow corner adds 12% on top. So the repair saw nets
that were fine where the extracted ones were not::

     8  308.1891    1.5741    1.3590    4.6335 v fanout9999/X (sg13g2_buf_1)
     4  143.3950    0.8994    0.7968    6.9090 ^ u_config/fanout4831/X (sg13g2_buf_1)
     8  158.8204    1.0042    0.9963    8.7549 ^ u_config/fanout4828/X (sg13g2_buf_1)

Run r13 (the r11 placement with rows that stop 1 µm short of every macro)
was still in detailed routing when its session ended, and was not taken
further. Its global route matched r11 (90 overflows, −0.874 ns).

Changes
-------

- ``flow/dbe/wire_rc.tcl``: per-layer and placement wire RC fitted to the
  r11 extraction (``scripts/rc_calibration.tcl``), capacitance scaled by
  1.12 at the slow corner and 0.88 at the fast corner as sign-off scales it.
- ``flow/dbe/repair_cells.tcl``: no ``sg13g2_buf_1`` in any repair, and
  ``SLEW_MARGIN`` 65 and ``CAP_MARGIN`` 25 (0.88 ns and 225 fF at the slow
  corner).
- Port buffers are ``sg13g2_buf_4``, the constraints' driving cell.
- ``scan_in`` ports drive a buffer, and each ``scan_out`` is the chain's end
  ANDed with ``scan_en`` behind a buffer, low outside shift as in the RTL.
- The ECO extracts in a session of its own and reads slow and fast SPEF
  with the sign-off scale. Read back on the r11 final database, that SPEF
  gave exactly sign-off's figures (setup −1.66 ns on
  ``u_config/decim_m1[27]``, hold −0.031 ns).
- A clock-tree leaf group that spreads over more than 160 µm is split at
  its widest gap.

Results
-------

Placement repair (``repair_design``) now takes 50 minutes instead of 90
seconds, and found 2,129 slew, 812 fanout and 158 capacitance violations
against the tighter targets. It resized 1,843 cells and put in 6,203
buffers, 48,000 µm² more than r11 (design area 56% of the core).

.. list-table::
   :header-rows: 1

   * - stage
     - r11
     - r14
   * - placement repair, setup WNS (ideal clocks)
     - not recorded
     - −0.234 ns (TNS −2.2 ns)
   * - clock tree and repair, setup WNS / hold
     - −0.01 / +0.03 ns (r10 tree)
     - −0.19 / +0.03 ns
   * - global route overflows
     - 90
     - 255
   * - global route, setup WNS / TNS / hold
     - −0.874 / −73.6 / −0.125 ns
     - −0.539 / −13.8 / −0.016 ns
   * - detailed route markers, first pass
     - 28,714 to 0 in 30 min
     - 30,116 to 0 in 28 min
   * - antenna round
     - 1,159 violations, 1,309 diodes, 84 nets left
     - 1,086 violations, 1,167 diodes, 43 nets left
   * - routed, extracted with the sign-off scale
     - −1.371 ns, TNS −77.8 ns (nominal RC)
     - −0.500 ns, TNS −3.85 ns, hold −0.072 ns

The r14 figures are estimates of the flow where the stage is before routing,
and, from the routed database on, extraction with the kit's rules scaled as
sign-off scales them. The clock balance aimed at 2.623 ns of insertion delay
for ``clk``.
