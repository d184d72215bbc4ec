repeat_6: two more builds of release 1.6
========================================

Three builds of the flow of commit c878f29 ran on this machine at the
flow's fixed 8 threads, each in an empty build folder:

- the first clone, made at c878f29, ran the flow from synthesis to the
  hand-off folder; it then moved to 11b0004, which adds the rebuilt Liberty
  views that it had made, and its ``make signoff`` found every stage up to
  date and passed whole: SIGNOFF PASS with 29 checks, every own check
  passing, exit 0. ``release_7`` ran on its database;
- the development checkout at 399b957, whose flow files equal c878f29's,
  built the same stages to the hand-off folder beside the first clone;
- the second clone, made at 11b0004, ran ``make signoff`` from synthesis
  (``signoff_12``).

Every stage's DEF checksum is the same in the three builds, and so are the
four Liberty views, the netlist, the abstract, the chain files and the spare
table. The SPEF files differ only in their ``*DATE`` line, and the GDS files
only in the date fields of the library header and of the 219 cell headers.
Every stage differs from release 1.5 from the floorplan on, since the
synthesized netlist changed; the floorplan's outline, its 212 pins and the
power grid's straps are as before.

.. list-table:: DEF sha256 of each stage, first 12 digits
   :header-rows: 1

   * - Stage
     - ``signoff_12``
     - first clone
     - development build
     - release 1.5 (``signoff_11``)
   * - floorplan
     - ``acaba0312ea5``
     - ``acaba0312ea5``
     - ``acaba0312ea5``
     - ``059a602e1284``
   * - power grid
     - ``2cfb5f6da400``
     - ``2cfb5f6da400``
     - ``2cfb5f6da400``
     - ``2582cb4485b9``
   * - scan flops
     - ``4d5e82e1f34d``
     - ``4d5e82e1f34d``
     - ``4d5e82e1f34d``
     - ``6a5df1f8dab1``
   * - global placement
     - ``71da4ab70831``
     - ``71da4ab70831``
     - ``71da4ab70831``
     - ``2dd5d5b4d903``
   * - spares
     - ``b637179c9444``
     - ``b637179c9444``
     - ``b637179c9444``
     - ``b33fe7361d0f``
   * - scan stitching
     - ``40ba3b50c4d6``
     - ``40ba3b50c4d6``
     - ``40ba3b50c4d6``
     - ``c88ec4ad8360``
   * - repair
     - ``c8f71b19dfce``
     - ``c8f71b19dfce``
     - ``c8f71b19dfce``
     - ``80f529b60cd4``
   * - detailed placement
     - ``97f57c8cf6a5``
     - ``97f57c8cf6a5``
     - ``97f57c8cf6a5``
     - ``7ade12c0789b``
   * - clock trees
     - ``5415f217f9f4``
     - ``5415f217f9f4``
     - ``5415f217f9f4``
     - ``4ea2b9f8ffe8``
   * - global route
     - ``140fb645a182``
     - ``140fb645a182``
     - ``140fb645a182``
     - ``c11ebcbb2c62``
   * - detailed route
     - ``2ff091fb0910``
     - ``2ff091fb0910``
     - ``2ff091fb0910``
     - ``d5ac8a27e4b0``
   * - slew ECO
     - ``2ff091fb0910``
     - ``2ff091fb0910``
     - ``2ff091fb0910``
     - ``210a1a6939d7``
   * - Vt recovery
     - ``0ffaa777247f``
     - ``0ffaa777247f``
     - ``0ffaa777247f``
     - ``e12123e7d437``
   * - final
     - ``be8641d67c48``
     - ``be8641d67c48``
     - ``be8641d67c48``
     - ``a194854c2a47``
