r04: placement regions by unit (failed)
=======================================

The r03 congestion came from units placed on both sides of a bank row. This
run kept each unit in its band with inclusive placement regions, built from
the macro positions in a pre-placement hook: the down-converters in the
south band, the lane array and delay line in the lane channel, and the
integrator and calibrator under the north strip.

First try. The global placer stopped at once::

    [INFO GPL-0014] Region name: south_band.
    [INFO GPL-0015] Region area:                910805.702 um^2
    [INFO GPL-0017] Fixed instances area:       700080.797 um^2
    [ERROR GPL-0301] Utilization 246.824 % exceeds 100%.

The fixed area that it subtracts is that of every blockage in the core, not
of those inside the region: the macro keep-outs were drawn as boxes over the
macros, 718,670 µm² in all, and none lies in the south band. The keep-outs
are now drawn as four strips around each macro (146,917 µm² in all), which
keeps the same cells out.

Second try, with the strips, the lane channel at 380 µm and a placement
density of 0.60: the lane channel came out at 67% against the target
density, and the placer diverged (GPL-0305). Third try, with the lane
channel widened to 440 µm, a fifth of the free height for the north band and
a density of 0.65: the small north region again looked full through the
same accounting (126.9%), so the integrator and calibrator were left
without a region. Fourth try: global placement ran its 400 iterations
without spreading the regions (overflow 0.76 in the south band and 0.47 in
the lane channel at the end), and detailed placement had not finished after
15 minutes. The run was stopped.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - outcome
   * - 1
     - regions for three bands
     - GPL-0301, fixed area counted globally
   * - 2
     - keep-outs as strips
     - GPL-0305, lane channel at 67%
   * - 3
     - lane channel 440 µm, density 0.65
     - GPL-0301 in the north band
   * - 4
     - no north region
     - overflow 0.76 and 0.47 after 400 iterations, detailed placement
       stopped after 15 minutes

Kept: the keep-out strips, the 440 µm lane channel, the north-band share of
a fifth, the density of 0.65 and the setup repair after detailed placement.
Dropped: the regions. The next run (r05) places without them to see how far
the wider lane channel and the larger south band alone reduce the crossing.
Open: the bank rows stay walls for the vertical layers. Only Metal5 is free
over a macro, and it runs horizontally, so the plan's rows of banks across
the data flow are the root of the congestion. A floorplan change (banks in
columns, so that the traffic crosses them on Metal5) is an architecture
change and needs its own review.
