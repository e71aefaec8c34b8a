r22 to r25: antenna diodes at the SRAMs and near the limit
=========================================================

The final GDS of commit ebb9b03 (r21's layout) broke the kit's antenna
rule on two inputs of ``u_bank2``: ``B_ADDR[6]`` at 223 and ``A_DIN[21]``
at 222 on Metal4, against 200. ``signoff``'s ``antenna`` check runs
``check_antennas``, which does not see the wire inside an SRAM up to its
pin, so neither it nor the router's repair saw these nets. The three runs
below rebuild the layout from r21's flow up to the clock tree stage, which
is unchanged, on this machine with ``build/`` a link to a cache folder.
Synthesis to the clock tree stage ran once, from an empty build folder,
for r22 (placement 2,044 s, clock tree 173 s); r23 to r25 start from the
same clock tree database, whose inputs no later commit changes.

``make check-antenna-gds`` (scripts/antenna_gds.py) runs the kit's antenna
deck on the final GDS with a diode credited only for the layers through
which it joins the gate, and the limit without a diode (Ant.b, 200). It
reports each marker with the cumulative ratio and its parts per layer.

r22: diodes on their ideal sites
--------------------------------

Working tree on commit edd7a12 with the first form of
flow/dbe/macro_diodes.tcl: after the global-route stage's last repair, one
``sg13g2_antennanp`` per SRAM input and per other input on a net that
reaches an SRAM pin, set in front of the pin (or on the cell) and left to
``detailed_placement``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     -
     - 713 diodes; 15 pins left 25.6 to 32.5 µm from the nearest diode
       (FLW-0982), 11 of them ``A_DIN`` pins of ``u_integ``, ``u_bank1``,
       ``u_bank0`` and ``u_calib``; overflow 8, then 6 after the repair's
       reroute; setup −0.271 ns, TNS −2.044 ns, hold −0.031 ns on the
       global-route estimate
   * - route stage
     - 2,373 s
     - 0 router markers; 36 antenna nets after the router's repair
   * - ECO
     - 2,823 s
     - 3 rounds; each added 15 diodes for the same 15 pins, which the
       legalizer again pushed beyond 25 µm; ends on FLW-0971 with setup
       +0.031 ns, hold +0.049 ns and 1 capacitance or slew violation on the
       flow's extraction, 0 antenna violations
   * - final
     - 350 s
     -
   * - ``make check-antenna-gds``
     - 1,061 s
     - FAIL, 88 markers: 11 gates, each at two points, on Metal4, Metal5,
       TopMetal1 and TopMetal2; none at an SRAM pin

The 15 far pins stand in front of SRAM pin edges whose rows the capture and
launch flops fill, and the legalizer moved each diode to the nearest free
site rather than the flop. Every marker is a scan data input ``SCD`` of an
``sg13g2_sdfrbpq`` flop, at 201.0 to 202.3:

.. code-block:: text

   u_lane_array/g_lane[3].u_lane/accumulator_i[6]   202.3  (m1 2.4 m2 0.6 m3 0.6 m4 198.6)
   u_lane_array/g_lane[3].u_lane/product_i[24]      202.1
   u_ddc0/u_cic_q/integrator1_high[0]               201.9
   u_ddc0/u_cic_i/comb_high[11]                     201.8
   u_readout/merge_data[3]                          201.7
   u_calibrator/terms[44]                           201.6  (m1 2.4 m2 134.0 m3 0.7 m4 64.5)
   u_ddc1/u_cic_i/memory2_high[11]                  201.6
   u_calibrator/multiplicand[40]                    201.5
   u_delay_line/newest_index[28]                    201.1
   u_ddc1/u_cic_q/memory3_low[19]                   201.1
   u_ddc3/u_cic_q/integrator3_low[6]                201.0

``check_antennas -verbose`` on the same database read these 11 pins at
198.5 to 199.9, the 11 highest of the design. The difference is the
Metal1 of the cell's own pin (2.4 here), which the kit's rule counts and
the cell LEF gives for few pins. By the pin shapes of the cell LEF, that
Metal1 comes to at most 4.3 of the 200 among the cells that the design
uses (``sg13g2_a22oi_1`` ``A1``; ``SCD`` 3.0). ``repair_antennas
-ratio_margin 3`` and ``-ratio_margin 10`` on that database found no
violation, so the router's repair cannot take a margin here. 33 pins lie
within 3% of their limit (194), 110 within 10%.

r23: free sites, and the near-limit inputs in the ECO
-----------------------------------------------------

Commits 1e91323 (global-route stage) and 0a0e991 (ECO). The diodes go into
free sites of the legalized rows, nearest to their pins, and are held
there (FIRM). A pin whose rows are full within 25 µm takes a site that
only movable cells hold, and a second legalization moves those aside. The
ECO counts an input within 3% of its limit as a miss and puts a diode
beside it the same way.

On r22's global-route database with its diodes removed, the free-site
search alone left 7 of 731 pins beyond 25 µm; with the displacement, none
(scratch run, 13 s).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     -
     - 711 diodes, 6 of them on sites that movable cells gave up, then 1
       for a gate that the legalization had moved (largest move 17.0 µm);
       all 731 pins within 24.5 µm; overflow 6 after the repair's reroute;
       setup +0.073 ns, TNS 0.000 ns, hold −0.033 ns on the estimate
   * - route stage
     - 2,618 s
     - 0 router markers; the router's repair inserted 1,039 diodes and
       left 47 antenna nets
   * - ECO round 1
     -
     - 47 antenna violations and 76 inputs within 3% (the 47 among them);
       the router's repair took the 47, 32 diodes went beside the others;
       3 nets buffered at their drivers after the first reroute, 0
       violations after the third
   * - ECO round 2
     -
     - 0 antenna violations, 0 inputs within 3%, setup −0.400 ns, hold
       +0.047 ns; stopped in ``repair_timing -setup`` (DRT-0073, no access
       point for a fanout buffer that ``repair_design`` had just added)

The setup repair's worst endpoint was the scan enable
``u_lane_array/u_sequencer/u_pass_gate/u_cell/SCE``, −0.910 ns on its
estimate, a path that the flow's constraints time from ``scan_en`` and
that neither sign-off mode times. Commit a7982c7 legalizes the buffers of
``repair_design`` before the timing repair.

r24: the layout of commit a7982c7
---------------------------------

The route stage ran again, since its input macro_diodes.tcl changed with
commit 0a0e991 (the diode placement moved into ``diodes_beside``, the same
steps for the route stage), and gave r23's route again, marker for marker
(3,087 s beside other runs). The ECO (2,973 s) differed from r23's from
the legalization after ``repair_design`` on.

.. list-table::
   :header-rows: 1

   * - ECO round
     - result
   * - 1
     - as r23 up to its reroute; 11, then 2 antenna violations after the
       first two reroutes, 3 and 1 nets buffered at their drivers, 0 after
       the third
   * - 2
     - setup −0.416 ns on the flow's extraction, hold +0.052 ns, 0 antenna
       violations, 0 inputs within 3%, 1 electrical miss; the setup
       repair's resize did not fit and was returned; 30 nets routed again
   * - 3
     - as round 2; 5 nets routed again
   * - 4 (check only)
     - setup −0.429 ns, hold +0.052 ns, 0 antenna, 0 within 3%, 1
       electrical; FLW-0971; every SRAM pin with a diode within 24.5 µm

The flow's setup miss is the ``scan_en`` path, which its constraints time
and neither sign-off mode does (``slack`` below). ``make
check-antenna-gds`` on r24's GDS: PASS, no marker in 31 rules (1,061 s).

``signoff run signoff/dbe.toml --only`` with every check but ``design``,
``bench``, ``coverage``, ``mutants`` (RTL and benches unchanged since
commit ef54894, where they passed) and ``drc``, 8 jobs:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 70 s
   FAIL  electrical   17 of 19 items passed, 179 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank3/u_macro/B_ADDR[5] 0.6548 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_bank3/u_macro/B_ADDR[5] 0.6548 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed, 181 s
   PASS  routing      6 of 6 items passed, 358 s
   PASS  lvs          12 of 12 items passed, 710 s
   FAIL  record       13 of 14 items passed, 0 s
           fail excepted_endpoints: 7960, recorded as 7952 (within 0.02)
   SIGNOFF FAIL dbe (not signed off): 22 passed; failed: electrical, record; not run: design, bench, coverage, mutants, frozen, drc, rebuilt, levels, goals, faults

Setup +0.126 ns and hold +0.044 ns (sign-off), cell area 1.0835e+06 µm²,
wire length 5.507 m, power 64.37 mW. The slew miss is the electrical
violation that every ECO round counted: ``B_ADDR[5]`` ends about 400 µm
of wire from its ``sg13g2_buf_4`` (``u_bank3/place17872``), which
``repair_design``'s Steiner estimate reads as met. Commit f3b9236 puts a
buffer in front of each input that the extraction still reads over its
slew limit. The ``record`` miss is 8 more endpoints under an exception
than runs/signoff.csv, which r21 wrote.

r25: the layout of commit f3b9236
---------------------------------

``make final`` after commit f3b9236: the route stage was up to date by
content, the ECO took 2,747 s and the final stage 249 s.

.. list-table::
   :header-rows: 1

   * - ECO round
     - result
   * - 1
     - 47 antenna violations, 76 inputs within 3%, 3 electrical misses;
       2 nets split at their drivers, 1 input buffered in front of it
       (``B_ADDR[5]``) and its new net given a diode, 32 diodes beside the
       inputs within 3%; 204 nets routed again; 15, 1 and 0 antenna
       violations after the three reroutes, 3 nets buffered at their
       drivers
   * - 2
     - setup −0.406 ns on the flow's extraction, hold +0.051 ns, 0
       antenna, 0 within 3%, 0 electrical; the setup repair's resize did
       not fit and was returned; 3 nets routed again
   * - 3
     - as round 2
   * - 4 (check only)
     - setup −0.402 ns, hold +0.051 ns, 0 antenna, 0 within 3%, 0
       electrical; FLW-0971 (the ``scan_en`` path); every SRAM pin with a
       diode within 24.5 µm

``signoff run signoff/dbe.toml --only`` with the same checks as for r24,
with ``--record``, 8 jobs:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 111 s
   PASS  slack        39 of 39 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  routing      6 of 6 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 364 s
   PASS  rtl          7 of 7 items passed, 433 s
   PASS  lvs          12 of 12 items passed, 724 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL dbe (not signed off): 23 passed; not applicable: record; not run: design, bench, coverage, mutants, frozen, drc, rebuilt, levels, goals, faults

Setup +0.121 ns and hold +0.044 ns, cell area 1.0835e+06 µm², wire length
5.503 m, power 64.34 mW, 7,960 of 35,013 endpoints under an exception.
``make check-antenna-gds`` on r25's GDS: PASS, no marker in 31 rules (about 1,140 s). The layout is drawn
in runs/final-r25.png (``scripts/layout_picture.py`` from the final DEF,
with the kit's cell and SRAM LEFs).

Not run on r25: the kit's DRC (``drc``, about 3.4 h on one thread on r21),
the RTL checks at this level, ``make views``, the pair's layout and
sign-off, and the own checks other than the antenna check.
