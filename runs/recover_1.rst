recover_1: two trials of Vt recovery on the first 1.4 database
==============================================================

The first build of the release 1.4 flow (commit 83c913b, the database that
``make signoff`` built before the dangling cfg_clk buffer was found) closed
with 50.13 mW of workload power and 1.2336 mW of TT leakage after recovery,
against goals of 50.10 mW and 1.2315 mW. Vt recovery is the last stage that
lowers leakage, so we ran it twice more on that build's closed database
(``eco.odb``), in scratch folders, with 8 threads as in the flow.

Recovery steps every SLVT and LVT cell whose worst slack clears the floor by
a round's margin, takes back the round's steps on any cell whose paths then
fall below the floor, and never tries a taken-back cell again. The release
flow's rounds on this database::

    recover: setup floor 14.6 ps, hold floor 3.3 ps
    recover: round 1, margin 300 ps, 5713 stepped, 0 taken back
    recover: round 2, margin 200 ps, 9525 stepped, 0 taken back
    recover: round 3, margin 120 ps, 14054 stepped, 8042 taken back
    recover: round 4, margin 80 ps, 3005 stepped, 453 taken back
    recover: round 5, margin 50 ps, 815 stepped, 367 taken back
    ...
    recover: round 9, margin 6 ps, 164 stepped, 161 taken back
    cells stepped up       17302

Round 3 takes back more than half of its steps, and those 8,042 cells keep
their Vt for good.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - two more rounds
     - margins 3 and 1 ps after the flow's nine
     - 42 and 4 cells stepped, every one taken back; the database and its
       leakage are those of the flow
   * - taken-back cells tried again
     - the held set cleared at the start of each round
     - round 4 stepped 10,912 and took back 9,580 (kept 1,332 against the
       flow's 2,552), round 5 kept 401 (448), round 6 kept 133 (242); the
       trial was stopped after round 6, since every retried round kept
       fewer cells than the flow's

- The steps of one round slow each other's paths, and the take-back is by
  path, so a larger batch keeps fewer cells. Neither trial lowers the
  leakage, and the flow is unchanged.
- Leakage and power were not measured for either trial. The first ends with
  the flow's own swap list, and the second was stopped before its swap list
  was written.
