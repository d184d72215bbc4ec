repeat_5: a second build of release 1.5
=======================================

The development checkout built the flow of commit 916e0e2 side by side with
the clean clone of ``signoff_11``, at the flow's fixed 8 threads. Its build
folder held the stages of release 1.4, and the new SDCs rebuilt every stage
from the floorplan on. Its stages came out of several starts while the flow
was being fixed, each stage rebuilt only when its inputs' content changed,
and every stage's DEF checksum equals that of ``signoff_11``, so the two
builds hold the same databases and the figures of ``signoff_11`` stand for
both. The floorplan, the power grid and the scan flops equal release 1.4's,
and global placement differs from it, since the placer repairs to the new
limits. Signoff also ran on this build and gave SIGNOFF PASS with the same
figures.

``make own-selftest`` ran here at 7d01110 with b212ec8 and dccdbb2. Two cases
failed because they did not follow the new layout: the all-SLVT copy of the
Vt report's case stopped on a don't-touch spare (ODB-0368), and the routing
trial's uncovered-wire case cut its hole where release 1.4 had an M3 wire,
so the read-back passed on it. With 45a8c39 both scripts ran again and every
case was refused by name::

    PASS vt_all_slvt: FAIL vt-report: SLVT 90.2% above 35%, RVT 2.0% below 30%
    PASS readback_uncovered_wire: FAIL handoff: megrim_tag.lef: wire shape of _00_ on M3
      at 112.140 73.512 112.158 77.310 um is neither under an obstruction nor a pin
    PASS own-selftest
    PASS trial-selftest
    PASS scan-selftest, clock-slew-selftest, liberty-selftest, tree-report-selftest,
      grid-selftest, hold-classes self-test
    PASS spare-check self-test: the good database passed, every damaged copy refused by name

.. list-table:: DEF sha256 of each stage, first 12 digits
   :header-rows: 1

   * - Stage
     - ``signoff_11``
     - ``repeat_5``
     - release 1.4 (``signoff_10``)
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
     - ``2dd5d5b4d903``
     - ``2dd5d5b4d903``
     - ``8b2833f1f938``
   * - spares
     - ``b33fe7361d0f``
     - ``b33fe7361d0f``
     - none
   * - scan stitching
     - ``c88ec4ad8360``
     - ``c88ec4ad8360``
     - ``bdd6d4fc81f9``
   * - repair
     - ``80f529b60cd4``
     - ``80f529b60cd4``
     - ``31593065b61d``
   * - detailed placement
     - ``7ade12c0789b``
     - ``7ade12c0789b``
     - ``5f488456141f``
   * - clock trees
     - ``4ea2b9f8ffe8``
     - ``4ea2b9f8ffe8``
     - ``0438f056418b``
   * - global route
     - ``c11ebcbb2c62``
     - ``c11ebcbb2c62``
     - ``c66ade4d34e3``
   * - detailed route
     - ``d5ac8a27e4b0``
     - ``d5ac8a27e4b0``
     - ``a4c8bfb7a4a7``
   * - slew ECO
     - ``210a1a6939d7``
     - ``210a1a6939d7``
     - ``a4c8bfb7a4a7``
   * - Vt recovery
     - ``e12123e7d437``
     - ``e12123e7d437``
     - ``9c2feb97b496``
   * - final
     - ``a194854c2a47``
     - ``a194854c2a47``
     - ``108d8e064fef``
