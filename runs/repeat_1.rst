repeat_1: two builds of one commit, stage by stage
==================================================

Two builds of commit a620335 had parted after the flow's repairs, so the
figures of ``signoff_5`` could not be rebuilt from their commit. We read the
logs of two earlier builds of one commit (dc04f72) side by side and then ran
the stages again from saved databases to find where and why.

Cause
-----

The logs of the two dc04f72 builds agreed through global placement, scan
stitching and repair apart from run times. The first difference was in
legalization::

    < [INFO DPL-0020] Mirrored 16876 instances
    > [INFO DPL-0020] Mirrored 16885 instances

Dumps of both repair databases (every instance with its master, place and
orientation, and every net with its pins) held the same content, but two
repair buffers (``wire4164``, ``wire4165``) stood at other places in the
instance list, so legalization visited cells in another order.

Runs of single stages at 8 threads from one saved database, with the scripts
of a620335:

.. list-table::
   :header-rows: 1

   * - Stage, input
     - Runs
     - Result
   * - repair, from one ``scan_stitch.odb``
     - 10 (4 under ``setarch -R``)
     - 10 equal databases, byte for byte
   * - legalization, from one ``repair.odb``
     - 3
     - 3 equal databases
   * - tree stage, from one ``placed.odb``
     - 6 (3 under ``setarch -R``)
     - 19,044, 19,045, 19,044 cells mirrored; 19,045, 19,044, 19,045 under
       ``setarch -R``
   * - global route, from one ``cts.odb``
     - 3 (with ``signoff_5``)
     - 3 equal databases

Each tree-stage log matched its neighbour up to the last
``optimize_mirroring``. That command sorts the nets by length out of a map
keyed by address, so nets of equal length come in another order in each run,
and the greedy mirroring ends elsewhere. Turning address randomization off did
not remove it. Thread count and incremental global routing were not the cause,
since global route repeated exactly from equal inputs at 8 threads.

The first build pair of the fixed flow then showed two causes of our own. The
register port group listed its members in another order, because
``global_place.tcl`` sorted odb handles, which follow addresses. The two DEFs
differed only in that list. ``scan_stitch.tcl`` removed dead tie cells and nets
in the same kind of order, and the order of removal decides which freed slots
later cells take, which fits the two repair buffers above.

Fix
---

- ``optimize_mirroring`` is no longer run in legalization or after the tree.
  It gave about 1.8% of wire length at placement.
- The register port group and the removals go by name.
- Every saved stage writes the sha256 of its DEF to
  ``reports/digest_STAGE.txt``.

Result
------

Two builds of commit bf40dc8 from fresh clones, one beside the locked limits
(``signoff_6``) and one in another folder, started together at the flow's 8
threads. The first 16 hex digits of each stage's DEF sha256, from
``reports/digest_STAGE.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff_6``
     - second build
   * - ``floorplan``
     - 059a602e12847bfd
     - 059a602e12847bfd
   * - ``pdn``
     - c028a93f88073242
     - c028a93f88073242
   * - ``scan``
     - b23b23f9c0498934
     - b23b23f9c0498934
   * - ``global_place``
     - 23b33100a3ccedd8
     - 23b33100a3ccedd8
   * - ``scan_stitch``
     - 5fc776ad95ad348b
     - 5fc776ad95ad348b
   * - ``repair``
     - 4ac5675a5cfd873a
     - 4ac5675a5cfd873a
   * - ``placed``
     - 08fdff732b09d47d
     - 08fdff732b09d47d
   * - ``cts``
     - 26d2fa3c84873ec1
     - 26d2fa3c84873ec1
   * - ``grouted``
     - 69275433932924bb
     - 69275433932924bb
   * - ``routed``
     - 40844c508b89cc7c
     - 40844c508b89cc7c
   * - ``eco``
     - 40844c508b89cc7c
     - 40844c508b89cc7c
   * - ``recovered``
     - 193f2ccab518ee7e
     - 193f2ccab518ee7e
   * - ``final``
     - b573470c793d28db
     - b573470c793d28db

Every stage is equal, so the cell counts and the flow's slacks are too: 59,958
cells after global route, +1.2 ps setup (SS) and +14.9 ps hold (FF) there, and
0 router violations after detailed routing in both. The slew ECO changed
nothing in either, so ``eco`` equals ``routed``. The two GDS files have the
same size and differ only in the time stamps of their structures (1,302
bytes).

A build of a2b5bc4, before the two fixes of our own scripts, also passed
sign-off, with +21.3 ps setup and +10.4 ps hold. Its global placement held the
same cells in the same places as the pair's and differed only in the order of
the register port group; its later stages differ, since both fixes change the
database.
