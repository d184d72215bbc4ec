data_1: data transition and fanout limits, release 1.4 against 1.5
==================================================================

``scripts/data_limits.tcl`` reads one mode at one corner in a session of its
own and gives every signal net a class: clock, scan enable, test mode and
reset trees from their ports, tie, port, SRAM, scan hop (a net that reaches a
scan input) and logic. It was run on release 1.4's database (``signoff_10``)
with the new limits set on top of its SDCs, and on release 1.5's through
``make data-limits`` with the SDCs of commit 916e0e2. The routed databases
are read with their extracted parasitics (the SS file serves TT too, since
the kit has one set of extraction rules).

Final databases
---------------

.. list-table:: Worst data transition, driver capacitance and fanout
   :header-rows: 1

   * - Mode and corner
     - Release 1.4: transition, nets over 150 ps
     - Release 1.5: transition, nets over 150 ps
     - Worst capacitance, 1.4 / 1.5 (Liberty limit 23.04 fF)
   * - func and shift, SS
     - 312.7 ps, 1,437
     - 149.1 ps, 0
     - 16.05 / 9.07 fF
   * - func and shift, TT
     - 236.3 ps, 161
     - 104.3 ps, 0
     - 17.05 / 9.54 fF
   * - func and shift, FF
     - 236.0 ps, 40
     - 100.1 ps, 0
     - 18.48 / 10.24 fF

The two modes read the same figures in both releases. The widest fanout is
48 in both (``u_broadcast`` logic), and no pin is over its capacitance
limit. At SS in release 1.4 the 1,437 nets over 150 ps were 727 scan hops,
527 logic nets, 165 scan enable nets, 17 SRAM nets and one test mode net;
the worst was ``core_rdata[7]`` into ``u_cdc_handshake/_312_/A`` at 312.7 ps.
In release 1.5 the worst pin is ``u_pool/_19210_/A2`` at 149.1 ps.

By stage at SS
--------------

Each stage's database is read as its repair sees it: the placement estimate
before the tree (with ideal clocks), the placement estimate after it, a
global route of the database for the global-route repair, and the extracted
parasitics of the routed database. The flow SDC leaves ``scan_en`` and
``test_mode`` free, so shift-only nets are read as well.

.. list-table:: Data nets over 150 ps at SS (scan hop / logic / scan enable / SRAM)
   :header-rows: 1

   * - Stage
     - Release 1.4 (limit 320 ps in the flow)
     - Release 1.5
   * - before the placement repair
     - 1,032 (635 / 297 / 98 / 2)
     - 113 (4 / 105 / 4 / 0)
   * - before the tree stage's repair
     - 1,070 (638 / 317 / 112 / 3)
     - 35 (27 / 8 / 0 / 0)
   * - before the global-route repair
     - 1,325 (725 / 434 / 162 / 4)
     - 7 (5 / 1 / 1 / 0)
   * - routed, before the slew ECO
     - 1,121 (645 / 334 / 137 / 5)
     - 1 (0 / 1 / 0 / 0), worst 160.1 ps
   * - after the slew ECO
     - 1,121
     - 0, worst 146.4 ps
   * - final, after Vt recovery
     - 1,437
     - 0, worst 149.1 ps

In release 1.5 the timing-driven global placement already repairs to the
SDC's limits, so the placement repair found 113 nets, as its log says
(``Found 113 slew violations``, 188 buffers, 73 cells resized). The tree
stage repaired 34 nets after the chains were stitched again, and the
global-route repair, at 20% under the limit, 87. One routed net was over,
and the ECO swapped its driver to SLVT. Vt recovery's first three rounds met
20, 12 and 8 slew or capacitance misses on their first pass and took back
the steps that caused them.

Estimate against route
----------------------

The margin of the global-route repair was taken from release 1.4: for the
4,003 data nets over 90 ps in a global route of its ``grouted`` database, the
extracted transition of its routed database was at most 1.15 times the
estimate for 99% of them and 1.30 times for 99.9% (the worst 1.37, median
0.95). Scan hops stayed within 1.09 for 99%, logic within 1.19, SRAM nets
within 1.15. A 20% margin therefore leaves a few nets for the ECO, and in
release 1.5 it left one.

Cost
----

The limits cost area. The placed database of release 1.5 holds 3,852
buffers from the placer's timing-driven repair against 1,481 in release 1.4,
and the function cells came to 7,649.5 um2 at global placement against
7,447.6 um2. Removing those buffers and repairing the final global placement
instead gave 7,847 um2 of function cells after the placement repair, against
7,660 um2 with them, so the placer's buffering was kept. A trial of
gain-based buffering (``repair_design -buffer_gain 4``) on the same database
stopped at once with EST-0104 (inconsistent parasitics state) and gave no
figure. Both trials ran on copies of the development build's spares stage
database, in sessions of their own. The goal of 7,780 um2 for the function
cells is missed by 150.0 um2 (7,930.0 um2, ``signoff_11``).
