signoff_4: clean-checkout runs that stopped in the slew ECO
===========================================================

Three ``make signoff`` runs in fresh clones with an empty ``HOME`` stopped in
the slew ECO, after detailed routing with 0 router violations. Each found the
same net over the limit::

    Error: eco_find.tcl, 79 32 slew misses remain after the ECO
    u_pool/_12742_/A2                     320.00  351.96  -31.96 (VIOLATED)

The net is driven by ``u_pool/place3889``, a BUFx10 that the placement repair
inserted, and has 93 loads. Its slew is set by the wire and the pin load, so
the ECO's swap to the SLVT cell of the same size gained 2.4 ps in the first
run (354.4 to 352.0 ps). In
``signoff_3`` the same net had 321.7 ps and the swap brought it to 319.3 ps, so
that run passed by 0.7 ps. Global-route repair differs from run to run (58,759
to 58,800 cells at the same commit), and the net's routing with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Drivers swapped
     - Slew misses left
     - Worst slew (ps)
     - Setup / hold, extracted, both corners (ps)
   * - fresh clone
     - 960dc87
     - 4
     - 32
     - 352.0
     - +28.4 / +0.3
   * - same clone, from global route
     - dc04f72
     - 1
     - 28
     - 341.2
     - +27.2 / -1.3
   * - fresh clone
     - dc04f72
     - 1
     - 32
     - 345.8
     - +26.2 / +1.9

Commit dc04f72 had added a 20% slew margin to the global-route repair, which
buffered 34 other nets but not this one. Commit a620335 limits the flow's
repairs to 48 loads a net (56 nets of the routed database were above it,
the largest at 94) and raises the hold margin from 10 to 15 ps, since the
extracted FF hold of the three runs and of ``signoff_3`` came out 8 to 11 ps
under the margin that the repairs before routing used. The hand-off SDC sets
no fanout limit.

In the run at a620335 the placement repair gave +7.9 ps of setup against +35.2
ps before the limit, and global route ended at -0.6 ps estimated with 59,983
cells (7,893.8 um2) against 58,800 (7,788.0 um2).
