r06 and r07: the ECO on r05's routed chip, then with sign-off margins
====================================================================

Both runs start from ``route.odb`` of r05 and change only the stages after
it, so they were run in a second clone, seeded with r05's stage files up to
routing, rather than by ``make signoff`` from an empty folder.

Run r06 is the ECO stage of c7019f8 (the limit repair for every input, the
delay cell for a hold endpoint that the repair leaves) through all six
rounds, then finishing, then the whole sign-off, called directly with the
constraints and pending list of fa5e366. The clone took 39ce829 while the
ECO's tap round was running, so the tap round still held every ``SCD`` pin
low and the shift, bist and last func rounds read the new constraints.

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 25 passed; open: routing, drc, slack,
   clocks, electrical

No check failed outright. Crossings (18 of 18) and constrained (40 of 40)
passed with the constraints of 39ce829, hold passed everywhere (+0.031 ns at
the fast corner), and the open items are those of ``signoff/pending``. Setup
was still -0.361 ns on 8 endpoints at the slow corner, where the ECO's nominal
SPEF showed +0.06 ns.

Run r07 is one functional ECO round of d0b86f0, with 0.45 ns of setup margin
and 0.06 ns of hold margin, on r06's ECO database, then finishing (with the
fill of 6859d8b) and ``signoff run --only slack,electrical,clocks``. Six cells
were resized and 11 hold buffers added, and the slack check passed in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
     - r07
   * - setup, slow corner (ns)
     - -0.361 (11 endpoints)
     - -0.361 (8 endpoints)
     - +0.050
   * - hold, worst (ns)
     - -0.0016
     - +0.031
     - +0.034
   * - clock slew, typical (ps)
     - 240.5
     - 240.5
     - 243.3
   * - pins over their slew limit
     - 24
     - 28
     - 25
   * - placed cells
     - 67,400
     - 67,427
     - not recorded

Both still fail clock slew on the one leaf of bin 3's magnitude stage and the
pin slew that the ECO reads on the nominal SPEF only. A split of long clock
leaves in the ECO was tried on r06's database and dropped: it split 91 leaf
nets, needed 201 hold buffers, and left a net unrouted. r07 judged only slack,
electrical and clocks. Its ECO database was then finished again with the fill
deck of 0656e36 and judged by ``signoff run --only drc,lvs``: LVS passed 27 of
27, and DRC found only NW.b1 (260 markers, in the gap between the macros of
bins 1 and 2). The other checks were not run on r07.
