r01: first synthesis of the full-size RTL
=========================================

The first synthesis of ``dbe`` with ``LANES`` = 4, hierarchical, with the
flow's area-oriented ABC script at 7.142 ns (``make synth``, 138 s).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``ddc`` × 4
     - 34,873 (8,718 each)
   * - ``lane_array``
     - 28,876
   * - ``calibrator``
     - 2,242
   * - ``integrator``
     - 1,167
   * - ``configuration``
     - 1,116
   * - ``delay_line``
     - 953
   * - ``readout``
     - 568
   * - ``ring_if``
     - 520
   * - total
     - 70,393 (2,651 of them ABC buffers)

Report lines (synth_stat)::

    70393 1.45E+06 dbe
    Chip area for top module '\dbe': 1446883.904600
      of which used for sequential elements: 315683.827200 (21.82%)

The standard cells take 0.890 mm² and the seven SRAMs 0.557 mm². There are
6,444 flops. After scan replacement the cells take 0.976 mm², so 53%
starting utilization gives a core of 2097.12 × 1379.70 µm and a die of
2137.44 × 1425.06 µm (3:2).

The count is twice the plan's estimate. The down-converters are the largest
difference: the CIC carries six 42-bit registers a rail, split into halves
with registered carries to meet the period, and every stage is pipelined
and clock-gated. The lane array lands near its estimate of 14,000 once the
lane multipliers use Booth encoding (a later RTL change, 13,500 cells in a
block synthesis).

Decision: ``LANES`` stays 4. Five lanes would add a bank, a wider
coefficient memory and a fifth ``mac_lane``, taking the count further from
the estimate of 31,000, and three lanes cannot carry the reference plan's
3.5 taps per sample. The count is inside the sign-off bound of 1.5 times
the planned 62,000 cells.
