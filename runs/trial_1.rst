trial_1: chip-level routing to the pins through the abstract
============================================================

Release 1.0 handed off an abstract from ``write_abstract_lef
-bloat_occupied_layers``, which obstructs one rectangle (1.08 to 174.96 um in
x, 0 to 110.444 um in y) on every layer from M1 to M9, so each of the 212
signal pins on M5 lies inside an obstruction on its own layer. ``make trial``
now routes to the pins of two copies in a small top of the same kit, and we
ran it on the 1.0 abstract and on the abstract of release 1.1, both from the
release 1.0 database (commit fa4bd1e).

The trial
---------

The top holds two copies placed from the LEF, 194.4 um apart (nine 21.6 um
strap pitches, so both copies keep their M9 straps on one grid), with an
18.36 um channel between them and a 21.6 um routing region below. A netlist
generated from the LEF's pins gives every block pin of each copy its own top
port, and ``place_pins`` puts the 424 ports on the top's south edge. OpenROAD's
global and detailed routers route M2 to M7 at four threads. The trial passes
only when every net joins its port and its pin in the routed database, the
router's report holds as many violations as its last pass counted and that is
zero, and no top-level wire or via lies over an obstruction of either copy on
its own layer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 abstract
     - 1.1 abstract
   * - block pins on routed nets
     - 424 of 424
     - 424 of 424
   * - router violations, by pass
     - 207, 204, 0
     - 207, 204, 0
   * - top-level shapes over an obstruction
     - 424
     - 0
   * - run time
     - 141 s
     - 167 s
   * - result
     - FAIL
     - PASS

.. code-block:: text

    1.0: FAIL trial: 424 top-level shapes cross an obstruction of a copy, first
         u0_cand_data_0 M5 71.376 19.920 71.400 21.648 over u0
    1.1: PASS trial: 424 of 424 block pins on 424 of 424 nets fully routed,
         0 DRC violations, 0 obstruction crossings

The detailed router reported no violation on the 1.0 abstract. It routed every
net onto its pin, 0.048 um inside the obstruction, and did not flag the wire
over it. A chip flow could therefore accept the 1.0 view with wires that run
into the block's own metal. Only the trial's geometric check shows it. We did
not look for the reason in the router's source.

.. image:: trial_1_before.png
   :width: 640

.. image:: trial_1_after.png
   :width: 640

The pictures show the two copies over the routing region, the M5 obstruction
in light red, the M9 supply pins in purple and a twentyfold detail of the pins.

The 1.1 abstract
----------------

``flow/abstract.tcl`` keeps the pins of ``write_abstract_lef`` and writes the
obstructions itself:

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstruction
   * - M1 to M4, M6 to M9, the Vt layers
     - one rectangle over the whole die, 0 0 176.04 111.24
   * - M5
     - the die from y = 0.264 um up, and 213 strips between the pin windows
       below it
   * - via layers and Pad
     - none

Each window is the pin plus 0.072 um on each side and at its inner end. That
is the wide-metal row of the M5 spacing table, since the router treats an
obstruction as wide metal. The M5 end-of-line, corner and keep-out rules
(0.024, 0.04 and 0.048 um) lie below it. The pin's own M5 wire runs 0.072 um
past the pin's inner end and is left open inside the window. With that piece
covered, the obstruction touched the pin, and the detailed router stopped with
``[ERROR DRT-0073] No access point for u0/cand_data[0] (megrim_tag)``. Only a
wire of the pin's own net fits in the window, and the read-back allows no
other net's metal there.

The LEF read-back (``scripts/handoff_lef.tcl``) fails a signal pin under an
obstruction, a pin without 0.072 um of clear M5 on each side down to the south
edge, and any shape of the DEF on a routing layer that is neither a pin nor
under an obstruction:

.. code-block:: text

    1.0: FAIL handoff: megrim_tag.lef: cand_data[0] on M5 is covered by the obstruction
         1.08 0.0 174.96 110.444
    1.1: PASS megrim_tag.lef: 212 signal pin shapes free of obstructions with a clear path
         to the south edge, 446371 wire, 1169032 via, 89467 special-wire and 346197 cell
         shapes on the routing layers under obstructions or pins

``trial/selftest.sh`` shows each check failing on a broken input: a closed pin
window (trial and read-back), a narrowed window, a hole over one internal
wire, a top wire moved 2 um north (crossing and open net), and a violation
report that disagrees with the router's count.

Not checked
-----------

- The trial routes no supply. Landing on the M9 straps from V9 or with M9
  stripes over them was not tried, and the straps are under the M9
  obstruction as in release 1.0.
- The ports stand right below the pins, so the routes are short drops and the
  trial says nothing about congestion at the block's edge.
- The cell cover check takes the bounding box of each master's shapes per
  layer, so it can fail a covered shape but never pass an uncovered one.
