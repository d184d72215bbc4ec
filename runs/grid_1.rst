grid_1: where the static drop of release 1.2 lies, and a grid for 1.2%
======================================================================

Release 1.2 dropped 1.82% on VDD and 1.67% on VSS from its M9 straps to the
cells (run ``signoff_8``), close to the whole 2% that the specification
allows from the chip's supply. We now give the block 1.2% (8.4 mV) and the
chip's grid 0.8%. This run splits the release's drop by level and judges
candidate grids on the release database before any of them is placed and
routed.

Method
------

``make ir-levels`` (``scripts/ir_levels.py`` and ``flow/ir_levels.tcl``)
solves each rail with OpenROAD's grid solver at the workload's instance power
from signoff's power report, 2 mW added to each SRAM, and each net fed over
its M9 straps, as signoff's ``ir`` check does. On the release database it
gives signoff's figures, 1.82% and 1.67% (12.72 and 11.69 mV). It then makes the levels nearly ideal
(1e-5 ohm per square or cut) one after the other from the top down. A level's
share is the fall of the worst drop when it is made ideal, so the shares add
up to the drop as built. The worst pin may move between steps, so a share is
a share of the worst figure, not of one pin's path. Standard cells and SRAM
supply pins are reported apart.

Release 1.2
-----------

.. list-table:: Worst drop and its split by level, mV, release 1.2 (``signoff_8`` database)
   :header-rows: 1

   * - Level
     - VDD cells
     - VDD SRAMs
     - VSS cells
     - VSS SRAMs
   * - M9 and M8 straps
     - 1.81
     - 4.84
     - 1.97
     - 2.70
   * - M7
     - 1.55
     - 3.41
     - 3.23
     - 4.58
   * - M6 and M5
     - 0.19
     - 3.19
     - 0.49
     - 3.23
   * - M2 to M5 via stacks, SRAM M4 pins
     - 0.57
     - 1.28
     - 0.43
     - 1.18
   * - M1 and M2 rails
     - 3.08
     - 0.00
     - 4.05
     - 0.00
   * - Worst drop
     - 7.20
     - 12.72
     - 10.18
     - 11.69

- The weight RAM has the worst pin on both rails. It draws 5.1 mW in the
  workload (3.1 mW of its own and the 2 mW allowance) on 16.7 x 21.6 um in
  the north-west corner, twice any other macro. Only one VDD M9 strap, at
  x = 16.5 um, lay beside it, and one M8 strap of each net crossed it.
- The worst standard-cell pins are a ``BUFx16f`` SRAM clock driver beside the
  weight RAM (VSS, 10.18 mV) and a flop next to it (VDD). With every level
  above the rails ideal, a ``BUFx24`` clock-tree copy at (102.7, 16.2) still
  drops 4.05 mV in the M1 and M2 rails. The rails' share is set by the
  clock-tree buffers' current between two M5 via stacks 5.4 um apart.

.. image:: grid_1_vdd.png

Candidates
----------

Each candidate replaced the grid of the release database and was solved with
the same power. Signal wiring, cells and power stay as released.

.. list-table:: Worst drop, mV
   :header-rows: 1

   * - Grid
     - VDD cells
     - VDD SRAMs
     - VSS cells
     - VSS SRAMs
   * - Release 1.2: M8 and M9 1.6 um every 21.6 um
     - 7.20
     - 12.73
     - 10.18
     - 11.69
   * - A: M8 and M9 2.0 um every 10.8 um
     - 5.09
     - 8.83
     - 6.15
     - 7.85
   * - B: A, with 0.216 um M5 straps over every SRAM
     - 5.08
     - 7.91
     - 6.11
     - 7.13
   * - C: A, with M6 straps of their own over every SRAM
     - not solved
     -
     -
     -
   * - D: A, with 0.216 um M5 and own M6 straps joined to M7 over the weight
       RAM only
     - 4.14
     - 8.02
     - 5.80
     - 4.82
   * - E: D, with M8 and M9 2.0 um every 7.2 um
     - 3.97
     - 6.02
     - 5.36
     - 4.01
   * - F: E, with M8 and M9 1.8 um wide (release 1.3)
     - 3.99
     - 6.47
     - 5.41
     - 4.09

- Grid C left the register-file macros unconnected. They are 8.4 um wide, so
  no M7 strap crosses some of them, and a macro grid's own M6 replaces the
  core's M6 over them. The own M6 is therefore kept to the weight RAM.
- In D the VSS drop at the weight RAM fell to 4.8 mV, but VDD stayed at
  8.0 mV, since only one VDD M7 strap crosses the RAM against two of VSS.
  The denser M8 and M9 of E brought VDD to 6.0 mV.
- F keeps M8 at 1.8 um against the deck's 2 um width limit, so that no via
  enclosure can widen a strap past it. It costs 0.45 mV on VDD against E.
- The trial replaced the special wiring but kept the release's block pins,
  eight M9 shapes per net at the old 21.6 um pitch, and the solver feeds a
  net over its pins. The candidates were therefore fed over a third of their
  new M9 straps, and their M8 and M9 shares are pessimistic. The routed block
  of release 1.3, fed over its own 24 straps per net, drops 4.13 mV, with
  0.09 mV in M8 and M9 at the SRAMs (``signoff_9``).

.. list-table:: Split of grid F on the release database, mV
   :header-rows: 1

   * - Level
     - VDD cells
     - VDD SRAMs
     - VSS cells
     - VSS SRAMs
   * - M9 and M8 straps
     - 0.12
     - 3.00
     - 0.33
     - 0.55
   * - M7
     - 0.06
     - 0.35
     - 0.10
     - 0.26
   * - M6 and M5
     - 0.15
     - 1.98
     - 0.49
     - 2.16
   * - M2 to M5 via stacks, SRAM M4 pins
     - 0.57
     - 1.14
     - 0.43
     - 1.12
   * - M1 and M2 rails
     - 3.08
     - 0.00
     - 4.05
     - 0.00
   * - Worst drop
     - 3.99
     - 6.47
     - 5.41
     - 4.09

.. image:: grid_1_vdd_new.png

Signal tracks
-------------

``make grid-tracks`` counts, per layer, the length of routing track on which a
minimum-width signal wire would break the spacing to a supply shape, within
the core. Grid F takes 0.04 points more of M2 to M7 than the release, all
over the weight RAM.

.. list-table:: Track length taken by the grid, % of the layer
   :header-rows: 1

   * - Layer
     - Release 1.2
     - Grid F
   * - M2
     - 11.86
     - 11.86
   * - M3
     - 0.28
     - 0.28
   * - M4
     - 0.63
     - 0.71
   * - M5
     - 9.39
     - 9.51
   * - M6
     - 16.09
     - 16.17
   * - M7
     - 13.15
     - 13.14
   * - M2 to M7
     - 7.75
     - 7.79

Rule deck
---------

The platform's KLayout deck was run on the layers M5 to M9 of grid F and of
the release GDS, over the whole die and two windows. Grid F adds no rule
class. The classes ``V5.M6.AUX.2``, ``V6.M7.AUX.2`` and ``V7.M8.AUX.2``, which
the deck reports on every such cut of the release as well, rose in count with
the number of cuts (23,520 to 77,280 for V7). No M8, M9 or V8 class fired. The
layers M1 to V4 were not checked in this trial. Cells and signal wiring were
unchanged there, and the only new shapes are the V4 cuts under the weight
RAM's wider M5 straps. Sign-off's ``drc`` check covers every layer on the
routed block.

Placed database
---------------

Grid F went into ``flow/pdn.tcl`` together with the port buffers fixed beside
their pins, and the flow was run from the grid stage (commit 606eeef, whose
stages up to detailed placement release 1.3 keeps). The placed database was
judged against that of release 1.2 before the tree and routing.

.. list-table::
   :header-rows: 1

   * - Figure, placed database
     - Release 1.2
     - Release 1.3
   * - Standard cells, count / area
     - 55,960 / 7,460.2 um2
     - 55,864 / 7,446.5 um2
   * - Setup at SS, estimated
     - +3.9 ps
     - -1.5 ps (``u_dense`` feature to product)
   * - Global route overflow (``make congestion``)
     - 0
     - 0
   * - Global route usage / wire
     - 19.45% / 378,657 um
     - 19.83% / 384,866 um
   * - Farthest port buffer from its pin
     - not placed by pin
     - 1.40 um
   * - Worst drop, cells / SRAMs, VDD and VSS
     - not solved
     - VDD 3.02 / 3.52 mV, VSS 2.83 / 3.66 mV

- The drop of the placed database was solved with release 1.2's instance
  power for the 57,471 instances whose names it has (42.1 of the 50.3 mW),
  since the clock tree and the hold buffers do not exist yet. It shows no hot
  spot from the placement. The routed figure is signoff's.
- The 1.5 ps of setup at placement was left to the tree stage's repair, which
  closed it (+21.2 ps after the tree).
- The wire grew 1.6%, from the port buffers now driving the wire between the
  pin band and the logic.

Not done
--------

- The candidates were judged with the release's placement and power, and
  with its M9 pins as the feeds (Candidates, above). The routed block of
  release 1.3 is judged by signoff (run ``signoff_9``).
