spares_1: the spare cell pool of release 1.5
============================================

The spares stage of commit 916e0e2 placed the pool on the global placement of
release 1.5, and ``make spare-check`` read it back from the final database
of the same build (the development build, whose every stage's DEF checksum
equals that of the clean clone, ``repeat_5``). The stage's report::

    clusters               81 core, 3 cfg
    spare gates            1008
    spare flops            26
    spare tie cells        194
    spare area             122.06 um2

Every core cluster holds two inverters, a buffer, two NAND2, two NOR2, an
AOI21, an OAI21, an AOI22, an XOR2 and an XNOR2 on two rows with a tie cell
each, and 25 of them also hold a flop with a tie cell of its own. The
``cfg_clk`` domain has three clusters and one flop inside the register port
region.

.. list-table:: Spares on the final database (``make spare-check``)
   :header-rows: 1

   * - Kind
     - Count
     - Area, um2
     - Core reach p95 / largest, um
     - ``cfg_clk`` reach p95 / largest, um
   * - inverter
     - 168
     - 9.80
     - 12.9 / 16.2
     - 9.1 / 12.4
   * - buffer
     - 84
     - 6.12
     - 13.0 / 16.0
     - 9.4 / 12.4
   * - NAND2
     - 168
     - 14.70
     - 12.8 / 15.3
     - 9.7 / 11.8
   * - NOR2
     - 168
     - 14.70
     - 12.9 / 15.1
     - 10.4 / 12.1
   * - AOI21
     - 84
     - 9.80
     - 13.0 / 16.0
     - 9.5 / 12.7
   * - OAI21
     - 84
     - 9.80
     - 13.0 / 15.6
     - 9.6 / 12.6
   * - AOI22
     - 84
     - 12.25
     - 13.0 / 15.3
     - 10.0 / 12.2
   * - XOR2
     - 84
     - 13.47
     - 13.0 / 15.4
     - 10.6 / 12.6
   * - XNOR2
     - 84
     - 13.47
     - 13.0 / 15.3
     - 11.1 / 13.1
   * - flop
     - 26
     - 9.48
     - 24.0 / 29.7
     - 27.0 / 29.3
   * - tie
     - 194
     - 8.49
     -
     -
   * - all
     - 1,228
     - 122.06 (1.54% of the function cells' 7,909.5)
     -
     -

The reach counts from each function cell's centre to the centre of the
nearest spare of the kind in its domain. The rule is 20 um for a gate and
40 um for a flop. The ``cfg_clk`` figures are measured over the 305 cells of
the register port group.

The 25 ``core_clk`` spare flops sit on 23 leaves of the ungated register
tree and the ``cfg_clk`` one on a leaf of its own tree, in chains 0 to 7,
none at a chain's end::

    spare_core_0_flop    core  chain 1  position 810  clknet_leaf_115_core_clk_regs
    spare_core_6_flop    core  chain 5  position 1    clknet_leaf_29_core_clk_regs
    spare_core_54_flop   core  chain 0  position 734  clknet_leaf_86_core_clk_regs
    spare_cfg_1_flop     cfg   chain 7  position 44   clknet_2_2__leaf_cfg_clk_regs
    PASS spare-check: 1228 spares as at insertion, 26 flops on their clock leaves
      and chains, reach within 20/40 um, 1.54 % of the function cell area

Two of them (``spare_core_53_flop``, ``spare_core_54_flop``) were sized up
to ``SDFHx2`` by the tree stage's repair for a scan hop between leaves. The
stage gave them back their master and a ``BUFx2`` beside each to drive the
hop (``flow/spare_flops.tcl``), as the log shows::

    spares: 2 spare flops sized back, each with a hop buffer: spare_core_53_flop spare_core_54_flop

Before that rule, the first build stopped at the placement repair, where
``spare_cfg_1_flop`` had been stitched last in the ``cfg_clk`` chain and
sized to ``SDFHx3`` to drive ``scan_out[7]`` 145 um away. No spare flop ends
a chain since.

The check's self-test on the same final database (``make
spare-check-selftest``)::

    good: PASS spare-check: 1228 spares as at insertion, ...
    moved: refused: FAIL place spare_core_0_inverter_0: at (3.240, 9.720) R0, the table has (3.024, 9.720) R0
    master: refused: FAIL master spare_core_0_inverter_0: is a INVx3_ASAP7_75t_R, the table has INVx2_ASAP7_75t_R
    output: refused: FAIL output spare_core_0_nand2_3/Y: on half with 2 other pins
    tie_pin: refused: FAIL pin spare_core_0_nor2_5/B: on selftest_open_tie, at insertion on spare_core_0_lo0
    flop_d: refused: FAIL flop_tie spare_core_0_flop/D: on half, driven by u_sequencer/_573_, not by a spare tie cell
    flop_clock: refused: FAIL flop_clock spare_core_0_flop: CLK on a leaf of the cfg_clk tree, not of the core_clk tree
    PASS spare-check self-test: the good database passed, every damaged copy refused by name

The spare check counted the function cells without their 469 tie cells
(7,909.5 um2) until b212ec8; with them it reads 7,930.0 um2, as the flow and
signoff do, and the spares' share stays 1.54%.
