r14c and the pair r14: whole sign-off runs of both levels
==========================================================

Both levels went through a whole ``signoff`` run in both modes, side by
side on the same machine::

    signoff run signoff/dbe.toml -D variant=r14c -j 8 --record
    signoff run signoff/dbe_pair.toml -D variant=r14 -D views=build/views/dbe/r14c -j 4 --record

dbe
---

The run took 81 minutes, most of it in the kit's decks (4,876 s). Its
verdict was FAIL only because the pending rows for drc and record had
nothing left under them, and both rows were removed::

    FAIL  drc          3 of 4 items passed, 4876 s
            fail pending/*: nothing fails under the pending row dbe:drc: remove the row
    SIGNOFF FAIL dbe (not signed off): 25 passed; failed: drc, record; open: antenna, slack, electrical

The kit's decks ran 862 rules, the extra rules included, and found no
marker. The M1.b markers of r11 are gone with the rows that stop short of
every macro. The three open checks are those of the routed database
without an ECO::

    fail nets: 43 nets break an antenna rule: ... value[57] on Metal4 at u_lane_array/g_lane[2].u_lane/accumulator_q[16]$_DFF_P_/SCD (ratio 319.07, at most 200.00)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_delay_line/fill_count[17]$_DFFE_PN0P_/Q 339.8 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 25 pins over; worst clk_lane_east_registers_1/X 11 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.50042 ns (at least 0), ... digit_two_n[0]$_DFF_P_/Q to ... low_q[18]$_DFF_P_/D; 32 of 13671 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.062522 ns (at least 0), u_lane_array/u_detector/sum_i[0]$_DFF_P_/Q to u_ddc2/u_cic_q/integrator2_low[17]$_DFF_PN0_/SCD; 36 of 13568 endpoints miss

A second run of the decks alone (``--only drc,lvs``, build/signoff/
dbe-r14c-decks) passed both checks, so that the pair can take ``dbe`` as
a checked black box.

dbe_pair
--------

The pair's run took 3.7 hours and passed 27 checks. Its configuration
carried ``decks.extra_rules = false`` for this run, which the command
ignores for a top of 258 cells and said so; the extra rules ran, and the
setting was taken out again.

- lvs was open, because no run of ``dbe`` had yet passed drc and lvs on the
  same GDS. Run again after the decks run of r14c, it passed::

      note: black boxes, not checked inside: dbe (passed in .../build/signoff/dbe-r14c-decks/report.json)

- drc is open. The out-of-memory killer stopped the deck extra0 at 12:31,
  while the decks of the dbe run and the detailed router of r15 shared the
  machine::

      error run: klayout exited with -9: no output; see .../build/signoff/dbe_pair/drc/extra0.log
      Out of memory: Killed process 6426 (klayout.bin) total-vm:16255972kB, anon-rss:13663808kB

  The other eight decks found no marker but 5,632 ``metal1_pin_Offgrid``.
  Every one lies inside a kit SRAM within the two blocks. The kit's own
  SRAM layouts have Metal1 pin shapes off the 5 nm grid (571 in
  RM_IHPSG13_1P_64x64_c2_bm_bist, 314 in RM_IHPSG13_2P_256x32_c2_bm_bist,
  513 in RM_IHPSG13_1P_256x48_c2_bm_bist, for example a pin at x =
  349.911 µm). The ``dbe`` run keeps these macros as black boxes, and the
  pair run checks inside them because they are nested in the block's GDS.
  ``scripts/offgrid.py`` checks every other cell and placement of the pair
  and passes. The M1.b markers of the r11 blocks are gone.

- levels is open until a run of ``dbe`` says PASS.

Both runs wrote their figures to runs/signoff.csv.

Not done: the deck extra0 on the pair needs a run alone, which took 4.4
hours on the r11 pair.

The routing layers of the pair r14 are in runs/pair-r14.png, drawn from its
GDS by ``scripts/gds_picture.py build/flow_pair/results/ihp-sg13g2/dbe_pair/r14/6_final.gds
runs/pair-r14.png --width 900``: the two r14c blocks abutted south to north,
with the pair's TopMetal2 mesh over both and the strips of port buffers and
the clock feed on the west edge.
