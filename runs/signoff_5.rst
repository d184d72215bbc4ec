signoff_5: one make signoff from a clean checkout
=================================================

A fresh clone of main at commit a620335, with an empty ``HOME``, ran ``make
signoff`` once, from synthesis to the verdict and the project's own checks, in
86 minutes on 8 flow threads (07:25 to 08:51). Detailed routing took 1,374 s
and left 0 router violations.

.. image:: signoff_5.png
   :width: 480

::

    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        33 of 33 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  drc          3 of 3 items passed, 612 s
    PASS  ir           2 of 2 items passed, 678 s
    SIGNOFF PASS megrim_tag: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS sim-four-state
    PASS scan-shift
    PASS vt-report
    PASS utilization

``lock`` was not applicable in the clone, since no locked limits stand beside
it.

What the fanout limit and hold margin changed
---------------------------------------------

The limit of 48 loads split 56 nets in the placement and global-route
repairs. The pool's 93-load net is gone, the slew ECO found nothing to swap,
and the worst slew is 292.3 ps at SS. Hold at FF rose from +1.2 to +10.9 ps.
Setup lost 2.8 ps and the cells grew by 112 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_3`` (e850eb4)
     - ``signoff_5`` (a620335)
   * - setup, func / shift, SS (ps)
     - +27.7 / +42.2
     - +24.9 / +61.4
   * - hold, SS / FF (ps)
     - +19.5 / +1.2
     - +23.3 / +10.9
   * - worst slew at SS (ps)
     - 318.7
     - 292.3
   * - placed cells, cell area (um2)
     - 58,766, 7,781.9
     - 59,983, 7,893.8
   * - utilization, final
     - 55.7%
     - 56.3%
   * - clock slew (ps), core_clk latency and skew (ps)
     - 39.7, 308, 65
     - 34.8, 309, 68
   * - power on the workload (mW)
     - 50.02
     - 50.06
   * - static IR drop, VDD / VSS
     - 1.82% / 1.67%
     - 1.82% / 1.67%

Recovery
--------

With the floors 0.1 ps under the closed slacks, no round was taken back
whole. 10,994 cells stepped up: 4,447 LVT to RVT, 2,093 SLVT to LVT and 4,454
SLVT to RVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed database (``eco.odb``)
     - After recovery (``final.odb``)
   * - RVT / LVT / SLVT share of cells
     - 56.2% / 19.8% / 24.0%
     - 71.1% / 15.9% / 13.1%
   * - TT leakage, all / standard cells (mW)
     - 1.3219 / 0.1618
     - 1.2574 / 0.0973
   * - worst setup slack at SS, flow constraints (ps)
     - +24.9
     - +24.9
   * - worst hold slack at SS / FF, flow constraints (ps)
     - +22.3 / +11.0
     - +23.3 / +10.9

FF hold fell by 0.1 ps, within the floor's 0.1 ps. The SRAMs leak 1.16 mW of
the 1.26 mW, so recovery cut the standard cells' leakage by 40% and the
block's by 4.9%.
