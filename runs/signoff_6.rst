signoff_6: one make signoff beside the locked limits
====================================================

One ``make signoff`` in a fresh clone of commit bf40dc8, placed beside the
locked limits so that ``lock`` and the outline goal get a verdict, with an
empty ``HOME``. It ran from synthesis to the verdict, the hand-off folder, the
path reports and the own checks in 109 minutes, while a second build of the
same commit (``repeat_1``) and a CI run shared the machine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        33 of 33 items passed, 207 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS megrim_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed: four-state reset, scan shift through all 8 chains, Vt
mix with leakage and power before and after recovery, and utilization. Every
hand-off view was read back (``PASS`` on all nine and the manifest).

.. image:: signoff_6.png
   :width: 480

Changes since signoff_5
-----------------------

- ``optimize_mirroring`` is no longer run, and the flow scripts order by name,
  so that two builds repeat (``repeat_1``).
- The shift mode has one clock on both trees and times ``scan_en``. The flow
  SDC keeps the hold checks between the trees, so that the tree stage and
  global route repair them. On the ``signoff_5`` database one such path had
  missed by 3.9 ps at FF. Here the worst is +35.5 ps.
- The bench checks every memory's reads and writes per candidate (mutants 30
  of 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_5`` (a620335)
     - ``signoff_6`` (bf40dc8)
   * - Setup, SS, func / shift
     - +24.9 / +61.4 ps
     - +27.6 / +389.4 ps
   * - Hold, SS / FF
     - +23.3 / +10.9 ps
     - +28.0 / +10.0 ps
   * - Placed cells, cell area
     - 59,983, 7,893.8 um2
     - 59,958, 7,890.3 um2
   * - Wire length
     - not recorded
     - 299,581 um
   * - Clock slew, worst clock pin
     - 34.8 ps
     - 52.5 ps (limit 60)
   * - IR drop VDD / VSS
     - 1.82% / 1.67%
     - 1.82% / 1.67%
   * - Power on the workload
     - 50.06 mW
     - 49.92 mW
   * - Vt mix RVT / LVT / SLVT after recovery
     - 71.1 / 15.9 / 13.1%
     - 79.2 / 10.3 / 10.5%
   * - TT leakage before / after recovery, no activity
     - 1.3219 / 1.2574 mW
     - 1.3219 / 1.2387 mW
   * - Mutants
     - 28 of 30
     - 30 of 30

The shift setup figure is larger because the port crossing is no longer a
891 ps bound in that mode. The limiting shift path is now the reset bound.
Recovery stepped 15,958 cells, against 10,994 in ``signoff_5``. The clock slew
rose to 52.5 ps at ``u_pool/pair_q[372]`` (TT), within the 60 ps limit. That pin
hangs on the same leaf buffer in both runs (``clkbuf_leaf_101_core_clk_regs``,
a BUFx8 with 20 sinks) and reads 62.5 ps at SS against 40.5 ps before, from
the flow's own extraction. We have not traced why that leaf net got slower.

Worst paths
-----------

``make paths`` on the final database, one corner per session. The 20 worst
setup endpoints at SS in func are all within 6 ps, 15 of them in the dense head::

    rank  slack_ps  group      class                          startpoint                                                         endpoint
    1         27.6  core_clk   dense head                     u_dense/feature_q[5]$_DFF_P_/QN                                    u_dense/product_q[1][62]$_DFF_P_/D
    2         27.7  core_clk   dense head                     u_dense/out_first_q$_DFF_P_/QN                                     u_dense/sum_q[25]$_DFFE_PP_/D
    3         28.0  core_clk   dense head                     u_regs/g_cfg[19].g_weight.value_q[6]$_DFF_P_/QN                    u_dense/out_product_q[13]$_DFF_P_/D
    12        30.4  core_clk   multiply                       u_conv_array/g_channel[7].g_lane[2].u_mac/pixel_q[6]$_DFF_P_/QN    u_conv_array/g_channel[7].g_lane[2].u_mac/product_q[14]$_DFF_P_/D
    15        32.0  core_clk   accumulate                     u_conv_array/g_channel[1].g_lane[3].u_mac/product_q[0]$_DFF_P_/QN  u_conv_array/g_channel[1].g_lane[3].u_mac/acc[20]$_DFF_P_/D
    18        33.5  core_clk   pool                           u_conv_array/g_channel[3].g_lane[4].u_mac/acc[10]$_DFF_P_/QN       u_pool/pair_q[289]$_DFFE_PP_/D

The 10 worst hold endpoints at FF in func are scan-input paths, from +10.0 to
+13.9 ps. Worst slack of each class (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, FF
   * - SRAM read into the row and weight registers (banks, weight RAM)
     - +462.4, +576.4
     - +132.0, +127.7
   * - SRAM read, feature buffer and dense RAM
     - +610.4, +607.7
     - +142.5, +142.7
   * - Into the layer banks (six)
     - +260.9 to +395.3
     - +22.5 to +67.2
   * - Into the weight RAM, feature buffer, dense RAM
     - +318.2, +476.7, +273.4
     - +43.7, +26.1, +21.7
   * - Broadcast into the operand registers
     - +70.3
     - +18.2
   * - Multiply
     - +30.4
     - +33.0
   * - Accumulate
     - +32.0
     - +20.1
   * - Pool (running max)
     - +33.5
     - +16.3
   * - Requantize
     - +60.5
     - +35.3
   * - Dense head
     - +27.6
     - +17.9
   * - Register port crossing, cfg_clk to core_clk (891 ps bound)
     - +55.6
     - not timed in func; +35.5 in shift
   * - Register port crossing, core_clk to cfg_clk
     - +381.1
     - not timed in func; +151.8 in shift
   * - Scan, core_clk / cfg_clk (func)
     - +136.0 / +4,697.6
     - +10.0 / +15.1
   * - Scan enable (shift)
     - +4,542.4
     - +33.6

The frequency is limited by the dense head, the multiply, the accumulate and
the pool's running max together, all within 6 ps of each other. The SRAM read
paths, which the plan expected to bind, have more than 460 ps to spare.

Vt recovery and power
---------------------

From ``make vt-report``, both databases at TT with the workload's activity
over the bench's traffic window (37,480 to 51,439 ns) and the same parasitics:

.. list-table::
   :header-rows: 1

   * - Database
     - RVT / LVT / SLVT
     - Leakage, no activity
     - Leakage, workload
     - Total, workload
   * - before recovery (``eco.odb``)
     - 56.2 / 19.8 / 24.0%
     - 1.3219 mW
     - 1.3410 mW
     - 104.871 mW
   * - after recovery (``final.odb``)
     - 79.2 / 10.3 / 10.5%
     - 1.2387 mW
     - 1.2448 mW
     - 103.760 mW

The totals come from activity that is simulated at ports, flops, clock gates
and memory outputs (99.9% of those pins) and propagated through the logic,
which overstates combinational switching and gives about twice signoff's
simulated 49.92 mW. They serve only to compare the two databases. signoff's
own leakage of the final database is 1.245 mW.

Repeatability
-------------

A second build of bf40dc8 in another folder gave the same DEF checksum at
every stage from the floorplan to the final database (``repeat_1``).

Not checked
-----------

- The GDS was streamed twice in the two builds and differs only in the time
  stamps of its structures. No layout comparison beyond that was run.
- The LEF abstract obstructs every pin on its own layer. No chip-level route
  to the pins was tried.
