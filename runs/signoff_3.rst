signoff_3: Vt recovery and the first make signoff from a clean checkout
=======================================================================

The recovery stage (``flow/recover_find.tcl`` and ``flow/apply_swaps.tcl``)
was added between the slew ECO and fill, and ``make signoff`` was run in a
fresh clone of main with an empty ``HOME``. The clone started at commit
74dfe35 with ``make detail_route`` (synthesis to detailed routing in 55
minutes, 0 router violations). It was then moved forward four times, each time
by a fix to a stage after routing, and ``make signoff`` found every stage
through routing up to date by its input hashes and reran only from the
changed one. The run that passed is at commit e850eb4.

.. image:: signoff_3.png
   :width: 480

Trial on the working-tree database
----------------------------------

The first recovery ran on the ``route_1`` database in the working tree. Its
take-back walked the paths that ``find_timing_paths -slack_max`` returned, and
after the round at a 120 ps margin the worst path stayed at -49.1 ps with no
stepped cell found on it, so each round fell back whole. Reading ``slack_max`` on the
pins of each stepped cell's nets found them, and 16,475 cells stepped up with
setup at +28.1 ps. Applying the list then stopped::

    Error: apply_swaps.tcl, 23 g_bank[0].u_layer_bank/u_rclk_gate/u_icg_9 is not a TIELOx1_ASAP7_75t_L in eco.odb

The database writes brackets in names with backslashes, which a Tcl list read
drops. The lists are now split on blanks (commit 2e2cea5).

Clean checkout
--------------

At commit 2e2cea5 the recovery refused the closed database::

    Error: recover_find.tcl, 141 recover: the closed database already has 10 slew or capacitance misses
    u_pool/_12742_/A2                     320.00  321.72   -1.72 (VIOLATED)

This database differs from the working tree's from global-route repair on
(58,766 cells against 58,759). A BUFx10 drives 93 loads in the pool, and the
net met its limit at SS but not at FF. The slew ECO read SS only. It now reads
both corners and swaps that buffer to SLVT of the same size, with the three
register-port inverters of ``route_1`` (commit 1243a80).

At commit 1243a80 the fifth round stopped with a slew miss on a net that held
no stepped cell::

    Error: recover_find.tcl, 239 recover: round 5 left a miss that none of its own steps explains

A step slows the output slew of the cell it drives, so a step is now also
charged with that cell's outputs, and a slew miss with the cells that drive its
driver. A miss that no step explains takes the whole round back (commit
e850eb4). That run passed::

    PASS  slack        33 of 33 items passed, 230 s
    PASS  electrical   13 of 13 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 403 s
    PASS  ir           2 of 2 items passed, 726 s
    SIGNOFF PASS megrim_tag: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS sim-four-state
    PASS scan-shift
    PASS vt-report
    PASS utilization

``lock`` was not applicable in the clone, since no locked limits stand beside
it. In the project's checkout the same configuration passes ``lock``.

Recovery figures
----------------

Flow figures are from ``build/flow/reports/recover.txt`` (the flow's
constraints, with ``scan_en`` and ``test_mode`` free), the mix and TT leakage
from ``make vt-report`` on ``eco.odb`` and ``final.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed database
     - After recovery
   * - RVT / LVT / SLVT share of cells
     - 55.5% / 20.1% / 24.5%
     - 69.8% / 15.6% / 14.6%
   * - TT leakage, all / standard cells (mW)
     - 1.3216 / 0.1615
     - 1.2646 / 0.1045
   * - worst setup slack at SS (ps)
     - +27.6
     - +27.7
   * - worst hold slack at SS / FF (ps)
     - +11.1 / +0.1
     - +19.5 / +1.2
   * - slew and capacitance misses
     - 0
     - 0

The 12,484 steps were 6,659 LVT to RVT, 4,044 SLVT to LVT and 1,781 SLVT to
RVT, 4,160 of them scan flops. The signoff run gave +27.7 ps setup at SS in
``func``, +42.2 ps in ``shift``, hold +19.5 ps at SS and +1.2 ps at FF, 50.02 mW
on the workload (1.28 mW of leakage at TT), IR drop 1.82% on VDD and 1.67% on
VSS, clock slew 39.7 ps and skew 65 ps.

What was left
-------------

- Round 3 stepped 13,758 cells, and after the take-back the worst path sat
  0.04 ps under the floor with no step within reach, so all of them were taken
  back. The working-tree trial kept 16,475 steps in all, this run 12,484.
  Commit 960dc87 puts the floors 0.1 ps under the closed slacks.
- The run was not one ``make signoff`` from the first commit to the verdict.
  The stages through routing were built at 74dfe35 and kept, since their
  inputs did not change.
- The slowest FF hold path is a scan path into ``u_pool/max_q[6][35]`` with
  +1.2 ps, after the 8 ps hold uncertainty.
