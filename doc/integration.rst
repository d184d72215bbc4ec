Megrim-TAG integration
======================

Megrim-TAG is one flat ASAP7 hard macro, ``megrim_tag``, and the trigger
processor places 24 copies of it. These notes give what the chip team needs to
place, feed, clock, reset and test the copies. ``make handoff`` collects the
views in ``build/handoff/``, lists each with its size, sha256 and the commit
that built it in ``MANIFEST.txt``, and reads every view back with the tool that
consumes it (``readback.txt``). ``make signoff`` builds the folder as well.

These notes go with release 1.6, commit 11b0004, which is the flow of
c878f29 with its rebuilt views. Release 1.6 mends the register port's
handshake over a core reset (the interface note, Core reset), so the layout
is rebuilt from synthesis and every view but the abstract is new; the
interface, the pins, the outline, the power grid and the spare cell rules
are those of release 1.5. Figures of the design are from run ``signoff_12``
of that commit unless a row names another source, with the read-back, the
routing trial and the Liberty comparison. The abstract and the Liberty views
are also committed under ``views/``, and signoff checks that ``make signoff``
rebuilds them.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - File
     - Corner or mode
     - Content
   * - ``megrim_tag.gds``
     -
     - Layout with one top cell. The cells of the three SRAM types are empty,
       since the kit's SRAMs are abstracts without layout.
   * - ``megrim_tag.lef``
     -
     - Abstract for placement and routing, with the signal pins open to the
       south edge on M5
   * - ``megrim_tag_ss.lib``, ``megrim_tag_ff.lib``
     - func; SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - Timing models of the functional mode, with ``VDD`` and ``VSS`` as
       supply pins
   * - ``megrim_tag_shift_ss.lib``, ``megrim_tag_shift_ff.lib``
     - shift; SS, FF
     - Timing models of the shift mode, with ``test_mode`` at 1
   * - ``megrim_tag_scan.def``, ``megrim_tag.chains``
     - shift
     - Scan chain order as a DEF ``SCANCHAINS`` section and as a chain table
   * - ``megrim_tag.v``
     -
     - Final netlist with fillers and taps, without supply ports
   * - ``megrim_tag_ss.spef``, ``megrim_tag_ff.spef``
     - SS, FF
     - Extracted parasitics. The kit has one set of extraction rules, so both
       files hold the same values.
   * - ``megrim_tag_func.sdc``, ``megrim_tag_shift.sdc``
     - func, shift
     - Block constraints of each mode, written from the mode's own SDC on the
       final database and needing no other file
   * - ``megrim_tag_spares.tsv``
     -
     - Spare cell table for metal-only changes

The views serve two kinds of timing. In chip-level STA the Liberty views stand
in for the block, one view per mode and corner. The netlist with a SPEF and a mode's SDC times the block on
its own, and the SDCs apply only there, because their port delays refer to
register clock pins inside the block.

Outline and pins
----------------

The die is 176.04 x 111.24 um with its origin at 0, 0 (class ``BLOCK``). All
212 signal pins are on M5 at the south edge, each 0.024 um wide and 0.192 um
deep, in the order of the interface note (Ports, Pin order). ``core_clk`` is at
the centre of the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 42 22 28

   * - Group
     - Pins, west to east
     - Pin centres, x (um)
     - Pitch (um)
   * - 1
     - ``scan_in[0..7]``, ``scan_en``, ``test_mode``
     - 2.988 to 7.548
     - 0.480 or 0.528, 0.503 on average
   * - 2
     - ``reg_req`` to ``cfg_rst_n``
     - 8.028 to 48.300
     - 0.480 or 0.528, 0.503 on average
   * - 3
     - ``cand_valid`` to ``cand_tag[11]``
     - 48.780 to 87.516
     - 0.480 or 0.528, 0.503 on average
   * - 4
     - ``core_clk``, ``core_rst_n``
     - 88.044, 90.060
     - 2.016
   * - 5
     - ``score_valid``, ``score_data[0..31]``
     - 92.076 to 156.828
     - 2.016 or 2.064, 2.024 on average
   * - 6
     - ``scan_out[0..7]``
     - 158.892 to 173.052
     - 2.016 or 2.064, 2.024 on average

The abstract obstructs the whole die on M1 to M4, M6 to M9 and the Vt layers.
On M5 it leaves a window round each signal pin, the pin plus 0.072 um on each
side and at its inner end, open to the south edge, so a chip wire reaches each
pin straight from the south on M5. The 0.072 um is the M5 spacing that the
router applies to an obstruction. Only the pin's own M5 wire lies inside its
window. The via layers and the Pad layer carry no obstruction.

``make trial`` checks this at the chip level. It places two copies 194.4 um
apart in x (27 M9 pitches of 7.2 um, an 18.36 um channel), brings every signal pin of
both to a port on the top's south edge, and routes with OpenROAD's global and
detailed routers. All 424 pins were connected with no router violation and no
top-level wire over an obstruction (``runs/trial_1.rst``). We recommend the
same x pitch, or another multiple of 7.2 um, for the 24 copies.

Supplies
--------

The supplies leave the block as M9 straps over its full height. Inside, M1 and
M2 rails, M5 to M7 straps and an M8 and M9 mesh of 7.2 um pitch per net carry
them down to the cells.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Left edges, x (um)
     - Extent, y (um)
   * - ``VDD``
     - M9
     - 24
     - 1.8
     - 5.58 + 7.2 k, k = 0 to 23
     - 1.071 to 110.169
   * - ``VSS``
     - M9
     - 24
     - 1.8
     - 1.98 + 7.2 k, k = 0 to 23
     - 1.071 to 110.169

The block's drop analysis feeds each net over every one of these straps along
its whole length, so the chip must connect all 48 straps, each along its
length. The abstract obstructs M9 over the whole outline, the straps included,
and leaves V9 and the Pad layer free. The routing trial does not route
supplies. The chip can land on the straps from Pad through V9 arrays along
each strap, or run its own M9 stripes exactly over them. Copies whose x
offsets differ by a multiple of 7.2 um keep their straps on one 7.2 um M9
pitch.

Static IR drop
--------------

The specification allows each rail 2% (14 mV of 0.7 V) of static drop from
the chip's supply to the cells. We split it between the levels, and the two
drops add:

- The block takes at most 1.2% (8.4 mV) from its M9 straps to the cell and
  SRAM supply pins, at the workload's power with 2 mW added to each SRAM.
- The chip's grid and bumps take at most 0.8% (5.6 mV) from the chip's supply
  to every M9 strap of every copy.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop (``signoff_12``)
     - Block share
     - Chip share
     - Current per copy
   * - ``VDD``
     - 0.78% (5.47 mV)
     - 1.2% (8.4 mV)
     - 0.8% (5.6 mV)
     - 97.8 mA
   * - ``VSS``
     - 0.76% (5.30 mV)
     - 1.2% (8.4 mV)
     - 0.8% (5.6 mV)
     - 97.8 mA

The workload draws 50.46 mW, 72.1 mA at 0.7 V. The grid analysis adds the
specification's 2 mW to each SRAM, 18 mW over the nine, which gives the
97.8 mA per copy above. With all 24 copies drawing at once, the chip must
bring 2.35 A per rail to the straps and hold every strap within 5.6 mV of its
supply. The block's drop lies mostly in the M1 and M2 rails between via
stacks (3.5 mV of the 5.5 mV on ``VDD``) and in the SRAMs' own straps. The
worst cell pin is a clock buffer at x = 129.9 um, y = 85.6 um, and the worst
SRAM pin is on layer bank 2 (3.5 mV on ``VDD``, ``make ir-levels``). Release 1.2 dropped 1.82% on ``VDD`` and 1.67% on ``VSS`` in
the block, which left the chip 1.3 mV.

Clocks
------

``core_clk`` runs at 1,122 MHz (0.891 ns) and ``cfg_clk`` at 100 MHz in the
functional mode. In the shift mode both run at 100 MHz and in phase, and the
shift SDC times them as one clock, ``shift_clk``, so the chip's test clocking
must keep their rising edges together at the pins. Each is buffered inside
from its pin, and the block was closed with 27 ps setup and 8 ps hold
uncertainty and 5% OCV derating (10% on the SRAMs). Hold repair worked to
10 ps over the 8 ps, and the block closes with +8.0 ps of hold at FF on
its register paths in both modes. The shift mode's output hold at FF is
+1.1 ps at ``reg_rdata[4]``, with ``scan_out`` and the other outputs timed
against the shift clock at the ``core_clk`` tree's mean arrival.

.. list-table:: Clock insertion delay, ps
   :header-rows: 1

   * - Clock
     - Corner
     - Flop clock pins, late: min / mean / max
     - Flop clock pins, early: min / mean / max
     - Liberty ``max_clock_tree_path``, rise / fall
     - Liberty ``min_clock_tree_path``, rise / fall (func)
   * - ``core_clk``
     - SS
     - 269.6 / 296.8 / 329.4
     - 229.8 / 255.1 / 281.9
     - 309.2 / 334.6
     - 198.0 / 214.7
   * - ``core_clk``
     - FF
     - 162.8 / 180.0 / 201.7
     - 140.3 / 156.0 / 173.8
     - 189.8 / 196.6
     - 123.8 / 127.5
   * - ``cfg_clk``
     - SS
     - 159.1 / 166.9 / 172.4
     - 136.2 / 144.2 / 150.6
     - 159.3 / 182.4
     - 140.0 / 151.4
   * - ``cfg_clk``
     - FF
     - 90.7 / 97.7 / 102.8
     - 78.7 / 85.3 / 90.5
     - 95.4 / 98.7
     - 81.0 / 82.4

The flop figures come from ``clock_skew_ss.txt`` and ``clock_skew_ff.txt`` of
``signoff_12``, one corner per session, with the SDC's port driver and 5%
derating. The ``core_clk`` flops spread over 59.8 ps late at SS (77.2 ps in
release 1.5). The SRAM clock pins of ``core_clk`` are earlier, 221.5 to
238.7 ps late at SS, and each has a ``BUFx16f`` of its own beside it.

The input port registers are clocked ahead of the mean. The clock gates of
the candidate input (``u_packer/u_in_gate``) and of the register port's held
address and data (``u_cdc_handshake/u_hold_gate``), which clock nothing but
input port registers, take their clock from a tree net about 20 ps before the
mean at SS. The input budgets count from a register near the mean, and an
input's hold gets no credit for the clock path that it shares with that
register, so an earlier port register asks less hold of the chip. The ``clocks`` check reads the ``core_clk`` port registers within 26.2 ps of
the mean at SS (44.6 ps allowed), against 36.6 ps in release 1.5.

Every pin of both trees, the port buffers, the buffers and clock gates, and
the flop and SRAM clock pins, has a transition of at most 60 ps at SS, TT and
FF in both modes, as both SDCs state with ``set_max_transition 60
-clock_path``. The worst pin reads 43.3 ps at SS, 39.1 ps at TT and 38.8 ps at
FF, the input of a tree buffer (``make clock-slew``, ``signoff_12``). The limit bounds the
block's own trees, from the buffer beside each clock pin. The transition at
the clock pins themselves is the chip's, and the views were written at the
transition that a ``BUFx2_ASAP7_75t_R`` gives there.

The ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs give the latest
and earliest clock arrival over all register and SRAM clock pins, from the
pin, at the transition that a ``BUFx2_ASAP7_75t_R`` gives on the pin's load and
without derating. The earliest pin of ``core_clk`` in the functional mode is
an SRAM's. In the shift mode the SRAM clocks are stopped, so the shift views
give 239.1 / 257.0 ps (SS) and 146.0 / 151.0 ps (FF) there. The flop columns
lie higher because they include the port driver's own delay and the derating.
The setup, hold and clock-to-output arcs already contain each register's own
clock latency, so a chip timer needs the tree arcs only for reports and to
balance its clock tree. Release 1.6 moved the latest ``core_clk`` arc by
-18.9 / -27.9 ps at SS against release 1.5, with the spread above.

Port budgets
------------

The budgets below are the specification's limits
(``signoff/megrim_tag.limits.toml``) as the SDCs of commit bf40dc8 set them. An
input budget is the time after the clock edge, as it arrives at the block's
registers, within which the chip brings the input to the pin. An output budget
is the time the chip may take after the pin. The SDCs take that edge at one
register near the mean arrival (``-reference_pin``, ``u_pool/feature_wdata[51]`` for
``core_clk``, ``u_cdc_handshake/reg_rdata[25]`` for ``cfg_clk`` and
``u_pool/feature_wdata[18]`` for ``shift_clk``).

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 28 14

   * - Ports
     - Mode
     - Clock
     - Input, min / max
     - Output, min / max
   * - ``cand_valid``, ``cand_data``, ``cand_tag`` / ``cand_ready``
     - func
     - ``core_clk``
     - 0 / 320 ps
     - 0 / 355 ps
   * - ``score_valid``, ``score_data``
     - func
     - ``core_clk``
     -
     - 0 / 355 ps
   * - ``reg_*``
     - func
     - ``cfg_clk``
     - 0 / 4.5 ns
     - 0 / 4.5 ns
   * - ``scan_in[0..6]``, ``scan_en``, ``test_mode`` / ``scan_out[0..6]``
     - func
     - ``core_clk``
     - 0 / 445 ps
     - 0 / 445 ps
   * - ``scan_in[7]`` / ``scan_out[7]``
     - func
     - ``cfg_clk``
     - 0 / 5.0 ns
     - 0 / 5.0 ns
   * - every port but the resets, ``scan_en`` included
     - shift
     - ``shift_clk``
     - 0 / 4.0 ns
     - 0 / 4.0 ns
   * - ``core_rst_n``, ``cfg_rst_n``
     - both
     - both
     - at most 891 ps from the pin, no hold check
     -

The scan ports have no functional budget in the specification. The SDC times
them at half a period so that no path is left unconstrained. Every input was
driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF, in both
modes.

Both mode SDCs also limit every data net to a transition of 150 ps and a
fanout of 48 (``set_max_transition 150 [current_design]``,
``set_max_fanout 48 [current_design]``), beside the 60 ps of the clock
paths, and the hand-off SDCs carry them. Capacitance stays with the Liberty
limits. The block meets these limits on its own nets with its extracted
parasitics; a chip flow that reads the hand-off SDC gets the same limits on
the block's ports.

Liberty views
-------------

Each Liberty view holds one cell, ``megrim_tag``, with ``VDD`` and ``VSS`` as
``pg_pin`` groups, a ``voltage_map`` at the corner's voltage, and
``related_power_pin`` and ``related_ground_pin`` on every signal pin and bus.
The arcs are written without the SDC's port delays, loads, derating and
uncertainty, at the input transition that a ``BUFx2_ASAP7_75t_R`` gives, so
the chip adds its own uncertainty and derating. Every clocked output has a
second arc for its earliest change, marked ``min_delay_flag : true`` and
``sdf_cond : "early"``. OpenSTA keeps only one arc between two pins of the
same kind, and the condition keeps the second. The resets appear as recovery
arcs to each clock they reach, with no removal arc. ``scan_en`` and
``test_mode`` have no arc in the functional views, where case analysis holds
them, and in the shift views ``scan_en`` is timed like a scan input. The shift
views carry one clock per clock port, at the shift period, so that each arc
names the port whose tree clocks its register. The chip's test timing drives
both ports in phase.

``make lib-compare`` times every port on the final netlist with its SPEF and on
the model alone, in the same context (each clock ideal at its port, inputs
driven by the ``BUFx2``, outputs loaded with 10 fF, no derating or
uncertainty). An input's setup and hold are what it asks of the chip against
its clock at the pin, and an output's delays run from its clock pin. The
worst differences, model minus netlist, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup
     - Hold
     - Output, latest
     - Output, earliest
   * - ``scan_in``, ``scan_en``
     - SS / FF
     - -1.7 / -0.7
     - -0.7 / -0.3
     -
     -
   * - ``reg_*``, ``cfg_rst_n``
     - SS / FF
     - -1.7 / -0.7
     - -0.7 / -0.3
     - -0.5 / -0.6
     - +1.6 / +0.4
   * - ``cand_*``
     - SS / FF
     - -1.7 / -0.7
     - -0.7 / -0.3
     - -0.2 / -0.3
     - +1.5 / +0.4
   * - ``core_rst_n`` (recovery)
     - SS / FF
     - -1.7 / -0.7
     -
     -
     -
   * - ``score_*``
     - SS / FF
     -
     -
     - -0.5 / -0.6
     - +1.5 / +0.4
   * - ``scan_out``
     - SS / FF
     -
     -
     - -0.5 / -0.6
     - +1.6 / +0.4

Both modes give the same figures but for ``scan_in`` and ``scan_en`` hold,
-3.0 and -1.5 ps in the shift views, and ``core_rst_n`` at FF, -0.6 ps. The
comparison allows 8 ps either way, the hold uncertainty that the block was
closed with, which is under 1% of the core period, and every port of release
1.6 holds it. Each signal port's
buffer lies within 1.4 um of its pin, so the view's lumped pin capacitance
stands for the whole port wire. In release 1.2, where some ports reached
their buffers over about 47 um of wire, ``reg_wdata[23]`` and
``reg_wdata[27]`` read 9.0 and 8.4 ps off at SS. A model that differs more, or
a port missing on either side, fails the comparison. The views of release 1.0 were up to 42 ps late on
the earliest clock-to-output, which is optimistic for hold at the chip.

Resets
------

Both resets are active low and asserted asynchronously, for at least 4
``cfg_clk`` cycles (40 ns) with both clocks running (the interface note,
Resets). Each is synchronized by two flops in each domain that uses it, so the
logic leaves reset 2 to 3 cycles of its clock after the pin rises. No release
order is needed, since a register request raised while the core is in reset
waits until the core has left it. After power-up the sequence is:

- both resets asserted together for at least 40 ns with both clocks running,
- both released,
- the configuration registers and both memories loaded over the register port,
- ``CTRL.run`` set.

The cluster builder of a copy must receive the same core reset. Copies that
share one reset net can leave reset one cycle apart, because each has its own
synchronizer.

Scan
----

The block has full scan in 8 chains (``signoff_12``), the 26 spare flops
included. In the shift mode
``test_mode`` is 1 and both clocks run at 100 MHz and in phase from their own
ports (the interface note, Modes). ``scan_en`` is 1 while the chains shift and
is timed as a port of that mode, so the tester may change it between shift and
capture under the 4.0 ns budget. While ``test_mode`` is 1 the enables and the
clocks of all nine memories are held off, so a shift never writes a memory.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 2, 4, 5
     - ``core_clk``
     - 872 each
     - ``scan_in[0..2,4,5]``, ``scan_out[0..2,4,5]``
   * - 3, 6
     - ``core_clk``
     - 871 each
     - ``scan_in[3]``, ``scan_in[6]``, ``scan_out[3]``, ``scan_out[6]``
   * - 7
     - ``cfg_clk``
     - 91
     - ``scan_in[7]``, ``scan_out[7]``

A full load takes 872 shift cycles, 8.72 us at 100 MHz. The flops are scan
flops with only an inverting output, so the chains invert. The scan paths
hold 231 buffers and no inverter (203 in release 1.5).

The chains are stitched at the clock tree stage, from the built trees, and
their order follows these rules:

- Chains 0 to 6 each take a band of ``core_clk`` flops of equal count, cut by
  the centre of each flop's clock leaf from the south edge to the north, so a
  leaf on a cut is shared by two chains. Chain 7 takes every ``cfg_clk`` flop.
- Within a chain the flops of one leaf follow each other, nearest first.
- From one leaf the chain moves to the leaf with the lowest cost, the
  distance between their centres plus 20 um for each ps by which the next
  leaf's clock comes later at FF, and single leaves are then moved wherever
  the total cost falls.
- A chain begins at the buffer of its ``scan_in`` and ends at the buffer of
  its ``scan_out``.
- The first stage of a synchronizer is followed by its own second stage, so
  no chain ends on a first stage and a first stage's output reaches nothing
  but that flop.
- No spare flop ends a chain.

In ``signoff_12`` 5,633 of the 6,185 hops join flops of one leaf and 552
move between leaves, 293 of them to a clock later at FF by at most 10.9 ps
(tree-stage estimate). The scan wire, summed from pin to pin, is 19.4 mm
against 16.3 mm in the placement order. The shift paths hold 149 hold
buffers, against 112 in release 1.5.

The chain order is handed off in two files, both made from the stitching
record and the final database. ``megrim_tag_scan.def`` is a DEF 5.8 file with
only a ``SCANCHAINS`` section: one chain per scan input (``chain_0`` to
``chain_7``), each with ``START PIN scan_in[i]``, one ``ORDERED`` list of
flops from the scan input to the scan output with ``( IN SI ) ( OUT QN )``,
``STOP PIN scan_out[i]`` and a ``PARTITION`` named by clock and edge.
OpenROAD reads it with ``read_def -incremental`` over the block's database or
DEF. ``megrim_tag.chains`` is a plain chain table for the tester program:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``chain N`` to ``end chain N``
     - one chain
   * - ``scan_in``, ``scan_out``
     - its ports
   * - ``scan_enable scan_en 1``, ``test_mode test_mode 1``
     - values held while the chain shifts
   * - ``clock core_clk rising``
     - shift clock port and edge
   * - ``length``
     - number of flops
   * - ``position load_inverted unload_inverted instance``
     - one row per flop

Position 1 is the flop next to ``scan_in``. ``load_inverted`` means the bit
applied at ``scan_in`` is stored inverted, and ``unload_inverted`` that the
flop's bit arrives inverted at ``scan_out``. Instance names are the netlist's
without the Verilog escape, so ``u_regs/core_rdata[11]$_DFFE_PP_`` stands for
the netlist's ``\u_regs/core_rdata[11]$_DFFE_PP_``, and the ``/`` is part of
a flat name.

Spare cells
-----------

The base layers hold a pool of spare cells, so that a later logic change can
be made in the metal and via layers alone. ``megrim_tag_spares.tsv`` lists
every spare, one tab-separated row each.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``instance``, ``master``, ``vt``
     - Instance name as in the netlist and DEF, its master and Vt
   * - ``kind``
     - ``inverter``, ``buffer``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
       ``aoi22``, ``xor2``, ``xnor2``, ``flop`` or ``tie``
   * - ``domain``, ``cluster``
     - ``core`` (``core_clk``) or ``cfg`` (``cfg_clk``, inside the register port
       region), and the cluster number within the domain
   * - ``x_um``, ``y_um``, ``orient``
     - Lower-left corner and orientation, fixed in the DEF
   * - ``tie_nets``
     - The pins held by a tie net, as ``PIN=net``
   * - ``clock_leaf``, ``chain``, ``position``
     - For a flop, its clock leaf net with the buffer that drives it, and its
       scan chain and position; ``-`` for the others

A metal-only change keeps the base layers: every cell, fill and taps
included, with its master, place and orientation, and so every layer that the
cell layouts draw. It may change the signal routing on M1 to M7 and the vias
between them. M8 and M9 hold only the power grid and stay as they are.
signoff's ``frozen`` check with ``base_layers`` kept, against this release's
database, judges such a change.

- To use a spare gate, disconnect the pins it needs from its tie net and
  connect them to the new nets. Its output is open until then. The tie cell
  stays and keeps holding the pins left unused.
- To use a spare flop, disconnect D from its tie net and connect it to the
  new logic. The flop stays on its clock leaf and in its chain (SI, SE and
  QN keep their nets), so the chains keep their length and order and the
  chain files stay valid. A flop that must be reset needs its D gated by the
  reset in the new logic, since the scan flops have no reset pin.
- A change must be timed again with its extracted parasitics in both modes.
  The spares are RVT and keep that Vt, since a Vt change needs the base
  layers.

The table comes from the final database and is checked against it by
``make spare-check`` and read back against the hand-off netlist and DEF.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power on the workload
     - 50.46 mW
     - ``signoff_12``
   * - of which in the clock trees
     - 7.44 mW
     - ``signoff_12``
   * - of which in the SRAMs
     - 24.3 mW
     - ``signoff_12``
   * - TT leakage after Vt recovery
     - 1.2293 mW on the workload's activity, 1.2245 mW with none, of which
       1.1601 mW in the SRAMs and 0.0001 mW in the spares
     - ``make vt-report``, ``signoff_12``
   * - 24 copies on the workload
     - 1.21 W, about 1.73 A at 0.7 V (2.35 A with 2 mW per SRAM)
     - derived from ``signoff_12``

Estimates from typical SRAM views
---------------------------------

The kit has a typical view only for each SRAM, and both corners read it. The
following therefore rest on estimates:

- every timing arc of the Liberty views through an SRAM, and the setup and hold
  figures of paths through the SRAMs, which carry 10% derating either way,
- the 24.3 mW of SRAM power and its share of the 50.46 mW,
- the IR drop, which took 2 mW per SRAM,
- the SRAM layout, which is empty in the GDS and given only by the kit's LEF.

Read-back
---------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - View
     - Read by
     - Checked
   * - all nine
     - ``sha256sum``
     - size and sha256 as in ``MANIFEST.txt``
   * - ``megrim_tag.v``
     - OpenSTA
     - links with each corner's libraries, 212 ports, only fillers and taps
       (7 cell types) without a timing view
   * - ``megrim_tag_ss.spef``, ``megrim_tag_ff.spef``
     - OpenSTA, on the netlist
     - read without messages, no driver partly annotated, unannotated
       drivers only on nets without load (1,034 in each)
   * - the four Liberty views
     - OpenSTA, and the text
     - read without messages, cell ``megrim_tag`` with the netlist's ports and
       directions, ``core_clk`` and ``cfg_clk`` clock pins, ``VDD`` and ``VSS``
       as supply pins at the corner's voltage, related supply pins on every
       pin and bus
   * - ``megrim_tag_func.sdc``, ``megrim_tag_shift.sdc``
     - OpenSTA, on the netlist
     - no ``source`` or project procedure, every query finds its object, no
       messages, ``check_setup`` clean (in shift, apart from the memory-fed
       endpoints below)
   * - ``megrim_tag.lef``
     - OpenROAD, beside ``final.def``
     - size and origin as the die, pin names, directions, and the layer and
       position of every pin shape; no signal pin under an obstruction and
       each with 0.072 um of clear M5 on both sides to the south edge; every
       wire, via, special wire and cell shape of the DEF on a routing layer
       under an obstruction or a pin
   * - ``megrim_tag.gds``
     - KLayout
     - one top cell, extent as the die, pin labels as the DEF's pins
   * - ``megrim_tag_scan.def``, ``megrim_tag.chains``
     - own trace of ``megrim_tag.v``
     - each chain traced from ``scan_in`` through its buffers to ``scan_out``:
       order, length, ports, the clock of every flop, scan enable and
       inversion as listed

Every view passed. In ``megrim_tag_shift.sdc`` ``check_setup`` finds 192
unconstrained endpoints, the D pins of the flops that take the read data of the
weight RAM (``u_broadcast/weight``), the dense RAM (``u_dense/dense_word``) and
the feature buffer (``u_dense/feature_word_q``). In shift mode ``test_mode``
stops the clocks of those memories, so their read data has no launching clock.
The read-back traces the fan-in of each such endpoint and accepts it only when
it reaches memory outputs alone.

The netlist has no supply ports. The Liberty views give ``VDD`` and ``VSS`` as
supply pins, so a chip netlist connects them as supplies.

Not checked
-----------

- Supply connection through the abstract at the chip level. The routing trial
  routes signals only, and its ports stand right below the pins, so it says
  nothing about congestion at the block's edge.
- Liberty accuracy with another input driver than the ``BUFx2``. The setup and
  hold arcs are single figures, not tables of the input transition.
- Chip-level SDF with the views. The earliest output arcs carry
  ``sdf_cond : "early"``, which a chip SDF would write as a condition.
- DRC and LVS of the GDS at the chip level, and the SRAM layout, which the kit
  does not have.
- The chip grid's own IR drop and the drop with the workload's SRAM power.
- A chip-level ATPG run on the scan chain files.
