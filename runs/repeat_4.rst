repeat_4: a second build of release 1.4
=======================================

The development checkout built the flow of commit 1cc061f side by side with
the clean clone of ``signoff_10``, at the flow's fixed 8 threads. Its build
folder held the stages of release 1.3, and its first build of commit 83c913b
rebuilt every stage from the floorplan on, since the hold margin setting
reached every stage's settings. The stages up to detailed placement came out
equal to those of release 1.3. After 1cc061f it was built again from the
clock tree stage through the views (``make gds views``). Every stage's DEF
checksum equals that of ``signoff_10``, so the two builds hold the same
databases, and the figures of ``signoff_10`` stand for both. Signoff itself
was not run on this build.

.. list-table:: DEF sha256 of each stage, first 12 digits
   :header-rows: 1

   * - Stage
     - ``signoff_10``
     - ``repeat_4``
     - release 1.3 (``signoff_9``)
   * - floorplan
     - ``059a602e1284``
     - ``059a602e1284``
     - ``059a602e1284``
   * - power grid
     - ``2582cb4485b9``
     - ``2582cb4485b9``
     - ``2582cb4485b9``
   * - scan flops
     - ``6a5df1f8dab1``
     - ``6a5df1f8dab1``
     - ``6a5df1f8dab1``
   * - global placement
     - ``8b2833f1f938``
     - ``8b2833f1f938``
     - ``8b2833f1f938``
   * - scan stitching
     - ``bdd6d4fc81f9``
     - ``bdd6d4fc81f9``
     - ``bdd6d4fc81f9``
   * - repair
     - ``31593065b61d``
     - ``31593065b61d``
     - ``31593065b61d``
   * - detailed placement
     - ``5f488456141f``
     - ``5f488456141f``
     - ``5f488456141f``
   * - clock trees
     - ``0438f056418b``
     - ``0438f056418b``
     - ``2addb13106d8``
   * - global route
     - ``c66ade4d34e3``
     - ``c66ade4d34e3``
     - ``bcbebd6579d1``
   * - detailed route
     - ``a4c8bfb7a4a7``
     - ``a4c8bfb7a4a7``
     - ``f263ff34861c``
   * - slew ECO
     - ``a4c8bfb7a4a7``
     - ``a4c8bfb7a4a7``
     - ``f263ff34861c``
   * - Vt recovery
     - ``9c2feb97b496``
     - ``9c2feb97b496``
     - ``8ef1d7232f94``
   * - fill and final
     - ``108d8e064fef``
     - ``108d8e064fef``
     - ``cbb5729d0743``

``make hold-classes`` and ``make own-selftest`` then ran on this build, which
rebuilt the trial, the scan views and the Liberty views that the self-tests
damage. Every case was refused by name::

    PASS own-selftest
    PASS trial-selftest
    PASS scan-selftest
    PASS clock-slew-selftest: the SPEF without clknet_leaf_0_core_clk_regs was refused, and
      u_pool/max_q[2][48]$_DFFE_PP_/CLK rose from at most 35.0 to 115.1 ps at ...
    PASS liberty-selftest
    PASS tree-report-selftest: the report refused every damaged input by name and wrote nothing
    PASS grid-selftest: every broken input was refused
    PASS hold-classes self-test: every damaged input refused by name

The two took 30 minutes 47 seconds. The hold tables of this build equal those
of ``signoff_10`` but for the paths in their title lines.

