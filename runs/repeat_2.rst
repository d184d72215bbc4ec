repeat_2: a second build of release 1.2
=======================================

Two fresh clones of commit 06d8880, each beside the locked limits with an
empty ``HOME`` and an empty build folder, ran ``make signoff`` side by side
at the flow's fixed 8 threads (``signoff_8`` and this run). Both gave SIGNOFF
PASS with the same figures, and the same Liberty comparison failure.

.. list-table:: DEF sha256 of each stage, first 12 digits
   :header-rows: 1

   * - Stage
     - ``signoff_8``
     - ``repeat_2``
     - release 1.1 (``signoff_7``)
   * - floorplan
     - ``059a602e1284``
     - ``059a602e1284``
     - ``059a602e1284``
   * - power grid
     - ``c028a93f8807``
     - ``c028a93f8807``
     - ``c028a93f8807``
   * - scan flops
     - ``b23b23f9c049``
     - ``b23b23f9c049``
     - ``b23b23f9c049``
   * - global placement
     - ``23b33100a3cc``
     - ``23b33100a3cc``
     - ``23b33100a3cc``
   * - scan stitching
     - ``5fc776ad95ad``
     - ``5fc776ad95ad``
     - ``5fc776ad95ad``
   * - repair
     - ``4ac5675a5cfd``
     - ``4ac5675a5cfd``
     - ``4ac5675a5cfd``
   * - detailed placement
     - ``08fdff732b09``
     - ``08fdff732b09``
     - ``08fdff732b09``
   * - clock trees
     - ``f4df39bd1705``
     - ``f4df39bd1705``
     - differs (``26d2fa3c8487``)
   * - global route
     - ``91804b711084``
     - ``91804b711084``
     - differs (``692754339329``)
   * - detailed route
     - ``eb5592b5cd4c``
     - ``eb5592b5cd4c``
     - differs (``40844c508b89``)
   * - slew ECO
     - ``eb5592b5cd4c``
     - ``eb5592b5cd4c``
     - differs (``40844c508b89``)
   * - Vt recovery
     - ``624d9997361a``
     - ``624d9997361a``
     - differs (``193f2ccab518``)
   * - finish
     - ``0f6968b5835b``
     - ``0f6968b5835b``
     - differs (``b573470c793d``)

Every stage before the clock trees equals release 1.1, so the constraint that
release 1.2 adds to both SDCs changed nothing there. The tree stage, global
route, detailed route and the stages after them equal in the two builds, and
also equal the development build from which the committed views were copied,
which is why ``rebuilt`` passed in both.

The two runs took 174 minutes 15 seconds and 174 minutes 9 seconds side by
side, against 128 minutes 38 seconds for ``signoff_7`` alone. Both wrote the
same ``runs/signoff.csv``, and their ``report.json`` figures are equal but for
run times.
