slew_1: the clock slew rise between signoff_5 and signoff_6
===========================================================

The worst clock-pin slew rose from 34.8 ps (``signoff_5``) to 52.5 ps
(``signoff_6``) at TT, against the specification's 60 ps. We traced the rise
in the final databases of both runs, each corner in its own session with its
own SPEF, and found a detour of one leaf net in routing. It is not a defect of
the tree, so release 1.1 keeps the database of release 1.0.

Cause
-----

The worst pin in ``signoff_6`` is ``u_pool/pair_q[372]``, on the leaf buffer
``clkbuf_leaf_101_core_clk_regs``. In both runs that buffer is a BUFx8 at the
same place, with 20 sinks of which 18 are shared, under the same BUFx12 parent
and with 64 ps at its input at SS. At the tree stage this leaf had the weakest
estimate of ``signoff_5`` (47.5 ps) and the second weakest of ``signoff_6``
(45.7 ps), so the tree itself did not get worse. Seven of the sinks lie 12 to
29 um west of the buffer and the other 13 around it.

The difference is the leaf net's route. In ``signoff_5`` the branch to the
western sinks runs straight along y = 27.4 um on M6. In ``signoff_6`` the
global router gave the net no M5 or M6 guide, and the branch goes down M3 to
y = 13.1 um, west on M4 and back up 17 um on M3. The path to the far sinks
grows from about 24 to about 52 um, mostly on M3 and M4, which have two to
three times the resistance of M6 per um. The extra 4.2 fF raise the buffer's
own output slew by 8 ps, and the detour adds another 16 ps at the far sinks.

.. list-table:: Leaf ``clkbuf_leaf_101_core_clk_regs``, SS with the run's own SPEF
   :header-rows: 1

   * - Figure
     - ``signoff_5``
     - ``signoff_6``
   * - worst sink slew, SS (TT)
     - 40.7 (30.5) ps
     - 62.5 (52.5) ps
   * - buffer output / input slew
     - 38.3 / 63.8 ps
     - 46.3 / 64.3 ps
   * - pin / wire capacitance
     - 9.1 / 8.6 fF
     - 9.0 / 12.8 fF
   * - routed length
     - 60.5 um
     - 70.4 um
   * - wire per layer (um)
     - M2 9.8, M3 16.4, M4 2.8, M5 11.1, M6 20.5
     - M2 8.2, M3 36.9, M4 25.3
   * - sink box, x / y (um)
     - 56.2 to 85.3 / 15.8 to 32.5
     - 56.7 to 87.3 / 15.8 to 31.2
   * - farthest / mean sink distance
     - 30.2 / 14.1 um
     - 28.9 / 11.7 um

The rest of the 154 leaves, each a BUFx8, did not move:

.. list-table:: Worst sink slew per leaf
   :header-rows: 1

   * - Corner
     - Run
     - Worst (ps)
     - Leaves over 40 / 45 / 50 ps
     - Median (ps)
   * - SS
     - ``signoff_5``
     - 45.9 (``leaf_66``)
     - 10 / 1 / 0
     - 30.7
   * - SS
     - ``signoff_6``
     - 62.5 (``leaf_101``)
     - 12 / 3 / 3
     - 30.6
   * - TT
     - ``signoff_5``
     - 34.8
     - 0 / 0 / 0
     - 22.3
   * - TT
     - ``signoff_6``
     - 52.5
     - 2 / 1 / 1
     - 22.1

The other two leaves above 50 ps at SS are longer routes as well:
``leaf_100`` (53.3 ps, 63.9 um of wire against 42.2 um) and ``leaf_16``
(50.3 ps, 80.7 um on M2 to M4, sink box 44 um wide against 33 um).

Two statements of the earlier records were not exact. The 40.5 ps at SS that
the README gave for ``signoff_5`` is the same pin, while that run's worst pin
at SS was 45.9 ps on ``leaf_66``. The tree stage of ``signoff_5`` still ran
``optimize_mirroring``, so its script did differ, but the trace shows no effect
on this leaf.

Why it can happen
-----------------

The tree allows leaf clusters up to 50 um across (``CTS_CLUSTER_DIAMETER``),
and leaf nets are routed on the signal layers (the M4 to M7 clock range covers
only the nets above the leaves). A far group of five to seven flops therefore
hangs on 25 to 50 um of leaf wire and takes whatever detour the router picks.
No stage after routing looks at the clock slew. We judge this a weakness of
the tree settings, not a defect of the release 1.0 tree, which meets the
specification at its corner with 7.5 ps to spare.

Options, none applied
---------------------

.. list-table::
   :header-rows: 1

   * - Option
     - Effect at the far sinks, SS
     - Cost
   * - ``CTS_CLUSTER_DIAMETER`` 25 um
     - not run; the western group would get a leaf of its own
     - whole flow again
   * - BUFx8 from L to SL in place
     - 62.5 to 58.2 ps, cluster clock 10 ps earlier
     - same-footprint swap, up to 4 ps of hold at FF
   * - BUFx12 SL
     - 52.0 ps
     - legalization and an ECO route
   * - second leaf buffer for the western seven
     - not run
     - placement, ECO route, extraction and sign-off

Swaps were tried on copies of the database. The design's worst setup (SS) and
hold (FF) stayed at +27.6 and +10.0 ps with each. The slack of the paths into
and out of the 20 flops was not measured, because ``find_timing_paths``
stopped in that session.

Flow report
-----------

``make clock-slew`` (added here, also run by ``make signoff``) lists the worst
clock pins of the final database at SS and FF. On the release 1.0 database:

.. code-block:: text

    Worst clock-pin slew at ss: 78.0 ps at u_weight_ram/u_macro/clk (SRAM, driven by
      u_weight_ram/u_clk_gate/u_icg ICGx4_ASAP7_75t_R, fanout 1); worst flop clock pin
      62.5 ps at u_pool/pair_q[372]$_DFFE_PP_/CLK (driven by clkbuf_leaf_101_core_clk_regs,
      fanout 20); 6176 clock pins on 538 nets
    Worst clock-pin slew at ff: 48.3 ps at u_pool/pair_q[372]$_DFFE_PP_/CLK (flop, driven by
      clkbuf_leaf_101_core_clk_regs BUFx8_ASAP7_75t_L, fanout 20)

At SS the nine SRAM clock pins, each on its own ICGx4, read 75.7 to 78.0 ps,
above every flop pin. At TT they read 48.7 to 49.8 ps, below the 52.5 ps flop
pin. The specification's limit is judged at TT, and the SRAM views are
typical only.

Not checked
-----------

- The TT figures of the trace use the SS SPEF with the TT libraries, since one
  extraction deck serves every corner. They agree with signoff's 34.8 and
  52.5 ps.
- Why the global router gave ``leaf_101`` no M5 or M6 guide in ``signoff_6``
  (congestion or the net's shape) was not traced.
- The smaller cluster diameter and the split leaf were not run.
