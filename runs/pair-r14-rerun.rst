dbe_pair r14: DRC with dbe as a checked block, and a second whole run
=====================================================================

The first whole run of the pair (runs/r14c-whole-signoff.rst) left drc
open, because the out-of-memory killer stopped the kit's deck extra0 while
it checked the two blocks' contents. Once the decks run of r14c had passed
(build/signoff/dbe-r14c-decks), ``signoff`` takes ``dbe`` as a checked
black box in the pair's DRC, as it already did in the pair's LVS::

    signoff run signoff/dbe_pair.toml -D variant=r14 -D views=build/views/dbe/r14c --only drc --out build/signoff/pair-drc -j 4

    FAIL  drc          3 of 4 items passed, 635 s
            fail pending/run: nothing fails under the pending row dbe_pair:drc:run: remove the row
            note: black boxes, not checked inside: dbe (passed in .../build/signoff/dbe-r14c-decks/report.json)

The deck extra0 ran in 178 s with 964 MB and found no marker, against 13.6
GB for the run that looked inside the blocks. The 862 rules found no marker
on the pair's own shapes. The pending row for the deck was removed, and the
whole run was made again with ``--record``::

    signoff run signoff/dbe_pair.toml -D variant=r14 -D views=build/views/dbe/r14c -j 4 --record

    PASS  drc          3 of 3 items passed, 811 s
    PASS  lvs          10 of 10 items passed, 562 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail dbe: build/signoff/dbe/report.json says FAIL [open: dbe's whole run (r14c) is open on antenna, electrical and slack, so no run of dbe says PASS]
    SIGNOFF OPEN dbe_pair (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The run took 21 minutes. Setup slack on the models is +1.259 ns and hold
+0.040 ns, as in the first run. The pair's only open check is ``levels``,
which waits for a run of ``dbe`` that says PASS.

The SRAM layouts inside ``dbe`` are not checked at the pair level in this
way. Their Metal1 pin shapes off the 5 nm grid, which the first pair run
found inside the kit's own SRAM GDS, stay outside every run of the
project, since the ``dbe`` run keeps the SRAMs as black boxes too.

The power figure in runs/signoff.csv changed from 0.175 to 141.0 mW. The
first run took the power of ``dbe`` only from what its Liberty states, and
said that power and IR drop were estimates. This run counts each ``dbe``
with the 70.43 mW of the r14c run's own report. The IR drop of the pair's
grid stays at 0.062%.
