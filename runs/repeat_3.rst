repeat_3: a second build of release 1.3
=======================================

The development checkout built the flow of commit f34bddd side by side with
the clean clone of ``signoff_9``, at the flow's fixed 8 threads. Its build
folder held the stages of release 1.2, and every stage from the floorplan on
was built again, since each stage's inputs changed. Both gave SIGNOFF PASS
with the same figures, and the same own check results.

.. list-table:: DEF sha256 of each stage, first 12 digits
   :header-rows: 1

   * - Stage
     - ``signoff_9``
     - ``repeat_3``
     - release 1.2 (``signoff_8``)
   * - floorplan
     - ``059a602e1284``
     - ``059a602e1284``
     - ``059a602e1284``
   * - power grid
     - ``2582cb4485b9``
     - ``2582cb4485b9``
     - ``c028a93f8807``
   * - scan flops
     - ``6a5df1f8dab1``
     - ``6a5df1f8dab1``
     - ``b23b23f9c049``
   * - global placement
     - ``8b2833f1f938``
     - ``8b2833f1f938``
     - ``23b33100a3cc``
   * - scan stitching
     - ``bdd6d4fc81f9``
     - ``bdd6d4fc81f9``
     - ``5fc776ad95ad``
   * - repair
     - ``31593065b61d``
     - ``31593065b61d``
     - ``4ac5675a5cfd``
   * - detailed placement
     - ``5f488456141f``
     - ``5f488456141f``
     - ``08fdff732b09``
   * - clock trees
     - ``2addb13106d8``
     - ``2addb13106d8``
     - ``f4df39bd1705``
   * - global route
     - ``bcbebd6579d1``
     - ``bcbebd6579d1``
     - ``91804b711084``
   * - detailed route
     - ``f263ff34861c``
     - ``f263ff34861c``
     - ``eb5592b5cd4c``
   * - slew ECO
     - ``f263ff34861c``
     - ``f263ff34861c``
     - ``eb5592b5cd4c``
   * - Vt recovery
     - ``8ef1d7232f94``
     - ``8ef1d7232f94``
     - ``624d9997361a``
   * - finish
     - ``cbb5729d0743``
     - ``cbb5729d0743``
     - ``0f6968b5835b``

All 13 stages are equal between the two builds. The floorplan equals that of
release 1.2, and every stage from the power grid on is new. The hand-off
Liberty views are byte for byte equal. The GDS files differ in 442 bytes, in
pairs 12 bytes apart at the head of the library and of each cell, where GDS
keeps its time stamps.

``make own-selftest`` ran on this build after its ``make signoff``, with
the new ``grid-selftest``, in 15 minutes. Every broken input of the four-state,
scan shift, Vt, utilization, routing trial, hand-off read-back, scan view,
Liberty comparison, tree report and grid cases was refused. The grid cases::

    tracks_no_supply: refused, no VDD or VSS shape on M2 in no_supply.odb
    port_buffer_far: refused, port buffers: cand_data[0] is 11.15 um from its buffer
    picture_truncated: refused, truncated.csv:400: last line has no newline
    levels_no_power: refused, ir-levels: missing.tsv not found
    levels_unknown_layer: refused, IR_IDEAL names an unknown layer: M10
    PASS grid-selftest: every broken input was refused

``clock-slew-selftest`` failed, for two faults of the self-test itself. The
worst flop at FF now sits on a 16-flop leaf behind a register's clock gate,
whose net name the SPEF and the database escape differently (``\.``), so the
self-test did not find the net in the SPEF. And the ``BUFx2`` that it puts on
the leaf driver kept even a 20-flop leaf at 41 ps at FF. The self-test now
compares names without escapes, takes the largest flop leaf when the worst
flop's leaf is small, and weakens the driver to ``HB1xp67``. Run again alone
on this build, it passed::

    FAIL clock-slew func ss: 1 clock nets without parasitics in missing_leaf.spef:
      clknet_leaf_0_core_clk_regs
    FAIL clock-slew func ff: 21 clock-tree pins over 60.0 ps, worst 115.9 ps at
      u_pool/max_q[2][54]$_DFFE_PP_/CLK (flop)
    PASS clock-slew-selftest: the SPEF without clknet_leaf_0_core_clk_regs was refused,
      and u_pool/max_q[2][48]$_DFFE_PP_/CLK rose from 33.6 to 115.8 ps at FF behind a
      HB1xp67_ASAP7_75t_L

The 33.6 ps is the worst flop of the good database, an upper bound for the
watched pin, and the message now says so.
