tree_1: clock trees built to the 60 ps transition limit
=======================================================

Release 1.1 had no bound on clock transition. Read at SS with its own
extracted parasitics, 75 clock-tree pins were over 60 ps (``make
clock-slew``, below). We rebuilt the trees from the placed database of release
1.1 and judged each change at the tree stage and at global route before
routing. The placed database, and every stage before it, is unchanged.

Cause
-----

A walk of both trees in the final database of release 1.1 at SS found four
groups of pins over the limit.

- The nine SRAMs have 16 clock pins, each loading 25 fF. The ICGx4 clock gate
  that drives each of them gave 100 to 104 ps at its output and 76 to 78 ps at
  the pin.
- Each clock port drives two roots through the ``BUFx2`` driver that the
  constraints put at every input. ``core_clk`` runs 57 um up to the gate
  tree's root, which reads 98 ps, and ``cfg_clk`` 83 ps.
- The last trunk level of the register tree, a ``BUFx12`` driving 11 to 20
  leaf buffers over 64 to 86 um, gave 59 to 73 ps at the leaf inputs. The gate
  tree had clusters of four clock gates up to 88 um across (the builder's own
  choice), and one net with an SRAM gate hung on it 74 um away read 77 ps.
- One leaf net detoured on M3 and M4 (``slew_1``).

The 109 leaves of the register tree had a median wire of 4.8 fF over 19 um of
half-perimeter, 0.26 fF per um, and 20 flops (9.2 fF of pins). The three
leaves over 45 ps at SS had 10.8 to 12.8 fF of wire.

Fix
---

- Leaf clusters at most 25 um across, so that a leaf of 20 flops keeps below
  about 15 fF (``CTS_CLUSTER_DIAMETER``), and clusters of four clock gates at
  most 30 um across.
- A ``BUFx12`` beside each clock port that takes both roots.
- A ``BUFx16f`` beside each SRAM clock pin, placed from the pin's shape in the
  database, just outside the halo. The gate drives only that buffer.
- After the tree, every clock net is estimated at SS and repaired to 45 ps,
  leaves first, by the next stronger cell of the driver's family
  (``BUFx4`` to ``BUFx24``, ``ICGx1`` to ``ICGx5``) or, once the driver is the
  strongest, by a copy of it beside the far half of its loads
  (``flow/clock_nets.tcl``).
- The slew ECO after routing reads every clock-tree pin at SS with extracted
  parasitics and swaps the driver of a net over 60 ps to SLVT.

Tree stage and global route
---------------------------

The same script read both databases, one corner (SS) per session, placement
parasitics at the tree stage and global-route parasitics after global route.
The clock slew is the larger of rise and fall at every pin of both trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, tree
     - 1.2, tree
     - 1.1, global route
     - 1.2, global route
   * - clock pins over 60 ps
     - 114
     - 0
     - 138
     - 0
   * - worst clock pin (ps)
     - 107.3 (root input)
     - 44.9 (leaf input)
     - 109.9 (root input)
     - 55.8 (flop)
   * - worst flop / SRAM clock pin (ps)
     - 48.1 / 79.1
     - 39.6 / 23.3
     - 63.3 / 80.0
     - 55.8 / 23.2
   * - ``core_clk`` flops, late arrival spread (ps)
     - 76.3
     - 58.8
     - 80.2
     - 60.0
   * - ``core_clk`` flops, mean late arrival (ps)
     - 356.6
     - 318.3
     - 367.7
     - 329.1
   * - hold buffers inserted
     - 2,999
     - 2,850
     - 2,999 + 106
     - 2,850 + 115
   * - worst setup, SS (ps)
     - +0.5
     - +2.7
     - +1.2
     - +2.3
   * - cell area (um2)
     - 7,854.9
     - 7,860.7
     - 7,890.3
     - 7,897.2

The repair after the tree made 42 changes and 13 copies, all on trunk nets:
every last-level trunk buffer of the register tree went to ``BUFx24`` and got
a copy, and two upper gate-tree nets did the same. Global routing had no
overflow (20.1% of the resources used). One leaf, ``clknet_leaf_103``, read
55.8 ps on global routes against under 45 ps on the placement estimate.

What did not work
-----------------

- Giving the builder the limit. With ``cts::set_max_char_slew`` at 60 ps and
  a 50 fF load bound it characterized only weak segments and chose ``BUFx4``
  for the last trunk level, which read 105 to 158 ps at SS. The builder keeps
  the Liberty bounds, and the limit goes to the repair after it.
- Repairing one step per net and pass stopped after six passes at 78.8 ps,
  since each step loaded the parent net again. The repair now takes every
  step of a net before moving up.
- Repairing on global routes inside the incremental routing of the global
  route stage stopped the stage (``EST-0104 inconsistent parasitics state``)
  in the repair that followed, so global route keeps its old script.

Arrival spread
--------------

The goal is a ``core_clk`` flop spread of at most 50 ps at SS. Three
attempts, each judged at the tree stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spread (ps)
     - Hold buffers
     - Kept
   * - 25 um leaves, port buffers, SRAM buffers, slew repair
     - 58.8
     - 2,850
     - yes
   * - the same, with the repair copying a driver once it is a ``BUFx16f``
       instead of a ``BUFx24``, and each leaf driver one Vt step faster when
       its flops lie over 22 ps after the median, or slower when they lie as
       far before
     - 55.7
     - 2,877
     - no
   * - the same, with the Vt steps taken from the top of the tree down
     - 59.7 (estimate of the step itself)
     - not run
     - no

The flops behind clock gates arrive up to 60 ps after those on the register
tree, since each gated branch carries an RVT clock gate and one more level.
Same-size Vt steps move a leaf by 4 to 12 ps, and a step on a shared driver
moves flops on both sides of the median. The second attempt gained 3 ps for
27 more hold buffers, so the design keeps the first. The goal stays open.
The second attempt also left the tree-stage cell area where it was (7,860.6
against 7,860.7 um2), so copying sooner does not pay for the larger copies.

Not checked
-----------

- The tree-stage figures of the two discarded attempts were not carried to
  global route.
- The 1.1 and 1.2 figures above are estimates. The extracted figures are in
  ``signoff_8``.
