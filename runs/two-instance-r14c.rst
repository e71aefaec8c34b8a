Two-instance check on r14c: slew-dependent check arcs
=====================================================

On the r14c views the two-instance check failed at every corner: model
slack was up to 0.300 ns above flat slack at the slow corner (69 endpoints
over 100 ps), 0.169 ns at typical and 0.107 ns at fast. Every chained input
of ``u_dbe0`` was about 0.15 ns optimistic, and ``u_dbe1/ring_in_frame``
setup 0.30 ns::

    FAIL two_instance slow u_dbe0/fp_in: setup slack model 1.309 ns, flat 1.161 ns, 0.148 ns apart
    FAIL two_instance slow u_dbe0/ring_in_frame: setup slack model 18.360 ns, flat 18.250 ns, 0.110 ns apart

Diagnosis
---------

The model path and the flat path were compared stage by stage at the slow
corner for ``u_dbe0/fp_in``, ``u_dbe0/ro_in_data[19]`` and
``u_dbe1/ring_in_frame``. The pair-level clock and data paths, the cell
setup times and the models' latency shift (2.362 ns) agree within a few ps.
The difference has three main parts.

- The models' setup and hold arcs were single numbers for an ideal edge at
  the pin, because the views are written from constraints without a driving
  cell. In the pair the pins see 0.09 ns (``fp_in``), 0.12 to 0.15 ns
  (``ro_in_data``) and 0.94 ns (``ring_in_frame`` of ``u_dbe1``, which a hold
  delay cell drives), and the first cell behind each pin is 52, 66 to 80 and
  316 ps slower than the model assumed.
- The check read the pair's constraints before the SPEF, so the register at
  the mean clock arrival, from which the chained budgets count, was chosen
  from unannotated latencies: 41 ps above the mean at slow and 79 ps below
  it at fast.
- The check's flat view read the kit's reference Liberty, a later revision
  than the flow's copy, which the models and sign-off read. Its pin
  capacitance ranges moved the clock tree by about 20 ps.

The forwarded ring clock's edge (0.12 ns at ``u_dbe1``), the lumped pin
load of the model and the ring's CRPR (35 ps flat, 16 ps in the model) make
5 to 50 ps more on the ring.

Changes
-------

- ``flow/views/timing_model.tcl`` writes every setup and hold arc as a table
  over the slew at the pin (0, 0.05, 0.1, 0.2, 0.4, 0.8 and 1.6 ns). Each
  entry is the OCV and slew cost of the input's worst path in the block at
  that slew, measured with ``set_input_transition``. The zero-slew entries
  are the former values, and the tables describe the block alone, so they
  hold for any neighbour.
- ``scripts/two_instance.tcl`` reads the parasitics before the constraints
  and reads the flow's cell Liberty.

Results
-------

The views of r14c were written again with the new models into
``build/views/dbe/r14c_m`` (``make -o final views DBE_VARIANT=r14c
DBE_VIEWS_DIR=...``) and the check run on the pair r14 with them.

.. list-table::
   :header-rows: 1

   * - corner
     - r14c models
     - models with slew tables
   * - slow
     - 0.300 ns, 69 endpoints over 100 ps
     - 0.097 ns (``u_dbe1/ring_in_frame`` setup), none over
   * - typical
     - 0.169 ns, 40 endpoints
     - 0.056 ns, none over
   * - fast
     - 0.107 ns, 22 endpoints
     - 0.030 ns, none over

The check was then seen to fail on the same views with one arc of
``dbe_slow.lib`` (``clk`` to ``ro_out_data[5]``) 200 ps slower::

    FAIL two_instance slow ro_out_data[5]: setup slack model 2.498 ns, flat 2.722 ns, 0.223 ns apart

The slow corner passes with only 3 ps to spare, on the ring input of
``u_dbe1``. A hold delay cell sits between ``u_dbe1``'s ``ring_in_frame`` pin
and its port buffer, and another after ``u_dbe0``'s ``ring_out_frame`` port
buffer, so the abutment net is driven and loaded by weak cells. Keeping the
hold cells behind the port buffers is the next step. The pair r14 itself was
built on the former models, and its sign-off figures are from those.
