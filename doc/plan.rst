Megrim-TAG design plan
======================

Megrim-TAG scores one photon-pair candidate of the endcap calorimeter. A
candidate is an 8 x 8 image over 6 layers of unsigned 8-bit energies. The block
runs a 3 x 3 x 3 convolution with 8 output channels, requantizes, max-pools to
144 features and passes them through a dense head of 144 to 8 to 1. The score
and a threshold flag leave with the candidate's 12-bit tag.

The trigger processor carries 24 copies of the block and feeds them in turn, so
each copy must finish one candidate every 672 core cycles (24 bunch crossings of
28 cycles at 40.08 MHz). The block is one flat ASAP7 hard macro, ``megrim_tag``,
clocked at 1,122 MHz. The ports, registers and resets are given in the
Megrim-TAG interface note.

Arithmetic
----------

The Python model in ``model/`` is the reference. Every result of the RTL is bit
exact against it.

Notation: ``x[l][r][c]`` is the input cell of layer ``l`` (0 to 5), row ``r``
and column ``c`` (0 to 7), unsigned 8-bit. ``w[ch][kz][ky][kx]`` is the signed
8-bit kernel weight of channel ``ch``, held in ``WEIGHT_RAM`` word
``9 kz + 3 ky + kx``, byte ``ch``.

Convolution
~~~~~~~~~~~

Valid padding gives 4 depths, 6 rows and 6 columns of outputs per channel::

    acc[ch][z][y][x] = sum over kz, ky, kx in 0..2 of
                       w[ch][kz][ky][kx] * x[z+kz][y+ky][x+kx]

The sum lies within +-27 * 128 * 255, so the INT24 accumulator never wraps.

Requantize
~~~~~~~~~~

``requant(v, b, s)`` maps a signed sum ``v`` (INT24), a signed bias ``b``
(INT24) and a shift ``s`` (0 to 31) to an unsigned byte:

1. ``t = v + b``, computed in 25 bits, so it never wraps.
2. ReLU: if ``t <= 0`` the result is 0.
3. Arithmetic right shift by ``s`` with round half to even:
   ``q = t >> s``, ``r = t mod 2^s``. For ``s > 0``, ``q`` is incremented when
   ``r > 2^(s-1)``, or when ``r = 2^(s-1)`` and ``q`` is odd.
4. Saturate: the result is ``min(q, 255)``.

Pool
~~~~

The convolution outputs are requantized with ``CONV_BIAS[ch]`` and
``SHIFTS.conv_shift`` and max-pooled over 2 x 2 x 2 windows of depth, row and
column::

    p[ch][pz][py][px] = max over dz, dy, dx in 0..1 of
                        requant(acc[ch][2pz+dz][2py+dy][2px+dx])

with ``pz`` 0 to 1, ``py`` and ``px`` 0 to 2. Feature ``f`` is
``p[ch][pz][py][px]`` with ``f = 8 * (9 pz + 3 py + px) + ch``, so there are
144 features.

Dense head
~~~~~~~~~~

``d[f][n]`` is the signed weight of feature ``f`` for hidden neuron ``n``, held
in ``DENSE_RAM`` word ``f``, byte ``n``::

    h[n]  = sum over f of d[f][n] * feature[f]                   (INT24, no wrap)
    hq[n] = requant(h[n], HIDDEN_BIAS[n], SHIFTS.hidden_shift)
    s     = OUT_BIAS + sum over n of OUT_WEIGHT[n] * hq[n]       (26 bits, no wrap)
    score = s saturated to -32,768 .. 32,767
    flag  = score >= THRESHOLD                                   (signed)

Pool before requantize
~~~~~~~~~~~~~~~~~~~~~~

Bias add, ReLU, the rounding shift and saturation are each monotonic and never
wrap, so the maximum of requantized values equals the requantized maximum. The
RTL pools the INT24 sums and requantizes only the 144 maxima. The model
computes requantize-then-pool as written above and checks both orders on every
vector that it writes, with saturating and negative data and biases at both
INT24 limits. A bias of 8,000,000 with a shift of 15 and sums of 300,000 and
400,000 shows why the add must be 25 bits wide: a 24-bit add wraps to a
negative value and gives 0 where the answer is 255.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Unit
     - File
     - Job
   * - Input packer
     - ``rtl/megrim_packer.sv``
     - beat counter, input register, bank writes, slot allocation, tag store,
       ``cand_ready``
   * - Sequencer
     - ``rtl/megrim_sequencer.sv``
     - convolution schedule, bank and weight addresses, lane and channel
       control, run state
   * - Row and weight broadcast
     - ``rtl/megrim_broadcast.sv``
     - bank read mux, row and weight registers, column shift
   * - Convolution array
     - ``rtl/megrim_conv_array.sv``, ``rtl/megrim_mac.sv``
     - 8 channels x ``LANES`` MACs with their own operand registers
   * - Pool and requantize
     - ``rtl/megrim_pool.sv``, ``rtl/megrim_requant.sv``
     - running max, bias, ReLU, shift, round, saturate, feature words
   * - Dense head
     - ``rtl/megrim_dense.sv``
     - 8 MACs for 144 to 8, hidden requantize, 8 to 1, threshold
   * - Register port
     - ``rtl/megrim_regs.sv``, ``rtl/megrim_cdc_handshake.sv``
     - handshake crossing, register file, memory access, busy refusals
   * - Wrappers
     - ``rtl/megrim_ram_*.sv``, ``rtl/megrim_clock_gate.sv``,
       ``rtl/megrim_sync.sv``
     - SRAMs, clock gates, synchronizers

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Ports
     - Contents
   * - ``u_layer_bank`` (6)
     - ``fakeregfile_64x64``
     - 64 x 64
     - 1R 1W
     - one layer, 8 candidate slots of 8 rows
   * - ``u_weight_ram``
     - ``fakeram7_128x64``
     - 128 x 64
     - 1RW
     - 27 taps x 8 channels
   * - ``u_feature_buf``
     - ``fakeregfile_64x64``
     - 64 x 64
     - 1R 1W
     - pooled features, two halves of 32 words
   * - ``u_dense_ram``
     - ``fakeram_256x64``
     - 256 x 64
     - 1RW
     - 144 features x 8 neurons

Each macro's clock pin is gated inside its wrapper by that port's enable,
because an ungated register file draws 6 mW from its two clock pins
(1.345 pJ an edge at 1,122 MHz), three times the 2 mW per macro that the power
grid is planned for. Each macro's outputs are registered once before any logic, apart from the
select between the six layer banks ahead of the row register.
The register files' write mask is tied to all ones. The SRAM views are typical
only (0.7 V, 25 C), so timing through them carries a 10% derate and every
figure that rests on them is an estimate. Clock-to-output is 218 ps before
derate, setup and hold 50 ps.

Read behaviour, as the testbench models it: every macro reads synchronously.
A read enable at a rising edge puts the addressed word on the output after that
edge, and the output holds until the next read. A write at an edge stores the
word at that edge. The single-port macros do not read during a write. The
engine never reads and writes one register-file word in the same cycle.

Schedule
--------

``LANES`` is 6 or 3. Every lane shares one broadcast row, so 4 or 5 lanes would
need two passes per output row (1,296 cycles per candidate, over the
3,888 / ``LANES`` + 24 allowed). An elaboration-time check refuses other
values.

For each output group (row ``y``, depth ``z``) the array runs 27 taps, ``kz``
and ``ky`` outer and ``kx`` inner, so one bank row read serves three cycles.
Lane ``x`` takes cell ``x + kx`` of the row (at 3 lanes, ``x0 + x + kx`` with
``x0`` 0 in the first pass and 3 in the second). Channel ``ch`` takes byte
``ch`` of the weight word. The first tap of a group loads the accumulator and
the others add, so groups follow each other without a bubble.

Groups run in pool-window order: ``pz`` and ``py`` outer, then the four
``(dz, dy)`` groups of the window set. A running max over the 3 x 8 window
values is complete every 4 groups (108 cycles at 6 lanes). Its 24 values are
requantized one a cycle and packed 8 to a word (word ``9 pz + 3 py + px``, byte
``ch``) into the candidate's half of the feature buffer. Candidates alternate
between the two halves.

24 groups of 27 taps take 648 cycles at 6 lanes, and the next candidate follows
at once. The array is busy for 648 of the 672 cycles that it is allowed, which
leaves 24 cycles of room per candidate.

The dense head reads each feature word as soon as it has been written, one
feature a cycle broadcast through a register to 8 MACs, with the weight word
of that feature read from ``DENSE_RAM``. It never reads a word that the pool has
not yet written. After feature 143 it requantizes the 8 hidden sums, runs the
8 to 1 layer with the flop weights, saturates, compares with the threshold and
drives the score. It overlaps the next candidate's convolution.

The packer stores a tag with each of its eight slots. The sequencer copies the
tag when the candidate's convolution starts and it travels with the candidate
to the score register, because a slot is freed after its last row read and the
next candidate can take it before the score leaves.

Latency at six lanes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after the last beat
   * - input register, bank write, slot full
     - 3
   * - sequencer, bank read, macro output, row and operand registers, product
     - 6
   * - convolution, 648 taps
     - 648
   * - last window's running max, 24 values through requantize into the buffer
     - 30
   * - last 24 features through the dense MACs
     - 28
   * - hidden requantize, 8 to 1, threshold, output register
     - 20
   * - total
     - about 735, bound 840

Reading the features only after the pool has ended would give about 860, so
streaming into the dense head is required.

Clocking and resets
-------------------

``core_clk`` (891 ps) clocks everything except the host side of the register
port, which runs on ``cfg_clk`` (10 ns). The two are asynchronous. The
register port holds the request in ``cfg_clk`` flops and runs a four-phase level
handshake into ``core_clk`` through two-flop synchronizers. Address, write data
and read data are held stable while the synchronized control moves. Every
configuration register and both weight memories live in the core domain.

Flip-flops take a synchronous reset, since no ASAP7 scan flop has an
asynchronous one. Each reset pin is synchronized by two flops in its own domain
and by two more in the other domain, so that each side of the handshake can
clear itself when the other is reset.

Clock gates are ICGs behind ``megrim_clock_gate``, with ``scan_en`` on the test
enable. The array, the dense head, the packer's data registers, the
configuration registers and every macro clock pin are gated by their enables.
Reset is added only to the enables of gates whose flops are reset (counters,
valid bits and pointers stay on clocks that reset reaches). The gates of the
configuration registers and of the macro clock pins do not open in reset, so
kept configuration stays as it was and no macro is written or clocked.

Timing plan
-----------

The critical paths are known before synthesis and each has a register plan.

- SRAM read into the row and weight registers: 240 ps of macro with derate, a
  6-way bank mux and up to 45 um of wire. The row register sits at the array's
  south edge, the weight register at its west edge.
- Broadcast fanout: each row byte feeds 8 channel MACs in its lane and each
  weight byte feeds ``LANES`` MACs, over 70 um or more. It gets a full cycle
  from the row and weight registers to the per-MAC operand registers, because
  a run of 6 to 8 operand loads and the wire cost 85 to 130 ps at SS. The 8
  copies of a lane's byte are equal, so synthesis keeps them apart.
- Multiply, INT8 x UINT8 from the operand registers to a 16-bit product
  register, then the 24-bit accumulate loop. The stage budget is 891 ps less
  27 ps uncertainty, about 25 ps of scan-flop setup and 12 ps of OCV on the
  clock, so about 790 ps of clock-to-output and logic before derate.
- Requantize: bias add, ReLU, shift by up to 31, round half to even and
  saturate in three stages.
- Scan shift: the tester drives both clock pins in phase at 100 MHz, so the
  shift mode has one clock on both trees, and ``scan_en`` is a timed port of
  that mode under its 4.0 ns budget. Two asynchronous clocks would need the
  enable bounded into the other clock's flops within one core period, which a
  4.0 ns budget can't meet. The paths between the two trees then have hold
  checks, which the flow repairs in its own view as well.

We close first with a free choice of Vt, then recover to at most 35% SLVT and
at least 30% RVT of cells by slack-driven swaps on the routed database. Leakage
at TT before and after recovery is reported from the same workload.

- Recovery runs on extracted parasitics with SS and FF loaded. A cell steps
  from SLVT to LVT or from LVT to RVT, one step a round, to the master of the
  same name and width, so no cell moves and no wire changes.
- Clock buffers, clock gates and every other cell that a clock net reaches
  keep their Vt, so latency and skew stay as the tree left them.
- The closed database's worst setup and hold slacks, less the 0.1 ps that
  the reports resolve, are the floors. A round steps the cells whose slack
  clears the floor by its margin (300 ps down to 6 ps), then takes back every
  step that reaches a path below a floor (its own nets and the outputs of the
  cells it drives) or a net that breaks a slew or capacitance limit. A cell
  taken back keeps its Vt in later rounds.
- The slew ECO before it reads both corners, since a 93-load net in the pool
  met its limit at SS and missed it by 2 ps at FF.

Floorplan
---------

The specification estimates about 50,000 placed cells at six lanes, which is
the planned lane count and the allowed setting nearest that estimate (three
lanes would halve the array but not the memories). The first synthesis at six
lanes gave 57,071 cells and 7,119.9 um2 of cell area, with 2,702.0 um2 of
macros. Utilization is standard-cell plus macro area over core area, 52% at the
floorplan, so the core needs (7,119.9 + 2,702.0) / 0.52 = 18,888 um2. At 1.6:1
with the long edge south that is 173.9 x 108.7 um, which the site grid
(0.054 um) and 404 rows of 0.27 um make 173.88 x 109.08 um, or 18,966.8 um2 at
51.8%. A core margin of four rows (1.08 um) on every side gives the die of
176.04 x 111.24 um (19,582.8 um2, 1.58:1), which the specification's outline
bounds at 19,600 um2.

.. code-block:: text

    north +-------------------------------------------------------------+
          | weight RAM |  convolution array          | pool, requant   |dense|
          | (pins east)|  lanes run north,           | feature buffer  | RAM |
          |            |  channels run east          | dense head      |(pins|
          |            +-----------------------------+                 |west)|
          | register   | bank0 bank1 | bank2 bank3 | bank4 bank5 |          |
          | port, CDC  | pin registers, packer input, reset synchronizers,     |
          |            | score output                                          |
    south +-------------------------------------------------------------+
            scan in | reg port | cand_* | core_clk core_rst_n | score_* | scan out

- Pixels flow north from the banks into the lane columns. Weights flow east
  from the weight RAM along the channel rows. Results flow east to the pool and
  the dense head, and the score returns south to its pins.
- The layer banks sit in mirrored pairs with their pin edges facing a shared
  channel for the read mux and the write bus. A standard-cell band along the
  south edge keeps the pin registers next to their pins.
- Macros keep R0 or MY, so their M4 pins stay horizontal. Each has a halo and
  a placement blockage in the channel mouths.
- Signals route on M1 to M7. The grid has M1 and M2 rails, straps on M5 to M7,
  and M8 and M9 for power only, with block pins on M9 (Power grid, below).
- Every signal port drives, or is driven by, one buffer placed within 5 um of
  its pin in the lowest rows and fixed before global placement. The Liberty
  views model a port as a lumped pin capacitance, and a long wire between the
  pin and its first cell made them read up to 9 ps off flat timing. The clock
  ports have their own buffers from the clock tree stage.
- ``core_clk`` enters at the centre of the south edge. The SRAM clock pins are
  taken off before clock tree synthesis and hung on the register tree after it.
  ``cfg_clk`` has its own small tree in the register port's corner at the west
  end.

Power grid
----------

The specification allows each rail a static drop of 2% from the chip's supply
to the cells. We split it between the levels:

- The block takes at most 1.2% (8.4 mV of 0.7 V) from its M9 straps to the
  cell and SRAM supply pins, at the workload's power with 2 mW added to each
  SRAM, as the specification states for the grid.
- The chip's grid and bumps take at most 0.8% (5.6 mV) up to the M9 straps.

The block's analysis feeds each net over every one of its M9 straps along
the strap's whole length, so the chip must reach all of them (Supplies in the
integration notes). The M8 and M9 straps carry no signal, so widening them or
adding more costs no routing track. Straps on M5 to M7 and the stacks down to
M2 do.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on the row edges, joined by a via stack at every M5 strap
   * - M5
     - 0.12
     - 5.4
     - Vertical straps over the core
   * - M6
     - 0.288
     - 5.4
     - Horizontal straps
   * - M7
     - 0.544
     - 10.8
     - Vertical straps
   * - M8, M9
     - 1.8
     - 7.2
     - Mesh, with the block's supply pins on M9
   * - M5 over the SRAMs
     - 0.12 (0.216 over the weight RAM)
     - 2.7
     - Cross the M4 supply pins of each SRAM
   * - M6 over the weight RAM
     - 0.288
     - 2.7
     - Joined to M7, in place of the core's M6

The weight RAM sets the worst drop. It draws 5.1 mW in the workload, 2 mW of
it the specification's allowance, on 16.7 x 21.6 um in the north-west corner.
With release 1.2's mesh of 1.6 um straps every 21.6 um, its supply pins
dropped 12.7 mV, of which M8 and M9 took 4.8 mV, M7 3.4 mV, its M5 straps and
their cuts to M6 3.2 mV, and the cuts to its M4 pins 1.3 mV
(run ``grid_1``). The M8 and M9 straps are now 1.8 um wide every 7.2 um
(the deck allows 2 um at most), which also halves the M7 runs between M8
straps. Over the weight RAM the M5 straps are wider and M6 straps of its own
at half the core pitch join M7 directly. The narrower macros are not crossed
by every M7 strap, so they keep the core's M6. The grid takes 7.79% of the
track length on M2 to M7, against 7.75% in release 1.2. The routed block
drops 0.59% on ``VDD`` and 0.58% on ``VSS`` (run ``signoff_9``), three
quarters of it in the M1 and M2 rails between via stacks.

Data limits
-----------

Both mode SDCs limit every data net to a transition of 150 ps and a fanout
of 48, beside the 60 ps of the clock paths. signoff's ``electrical`` check
judges both on every net at SS, TT and FF.

- 150 ps is a sixth of the core period. The cell tables are characterized up
  to 320 ps of input transition and the SRAM views up to 227 ps, so every
  lookup stays inside them with the derates on top.
- Before repair the widest data fanouts after the clocks and the scan enable
  (in the broadcast, packer, dense head and pool units) reach 60 to 99 loads.
  The limit of 48 splits each of them in two or three. A repair buffer that
  drove 93 loads once reached 354 ps at FF after routing.
- The repairs take both limits from the SDC that they read. The flow's SDC
  leaves ``scan_en`` and ``test_mode`` free, so the nets that switch only in
  shift mode (the scan enable tree, the scan hops) are repaired with the
  rest.
- The repair at global route works to 20% under the limit. On release 1.4,
  for the 4,003 data nets over 90 ps at global route, the extracted transition
  of the routed database was at most 1.15 times the estimate for 99% of them
  and 1.30 times for 99.9% (the worst 1.37).
- On the routed database, a net still over the limit gets its driver swapped
  to the SLVT master of the same size, with extracted parasitics at SS and FF.
  Vt recovery then takes back any step that breaks a limit.

Spare cells
-----------

A logic change found after the base layers are made (a wrong sense, a missing
mask, a state bit) is wired in the metal and via layers alone, from a pool of
spare cells that lie among the function cells. The pool is laid out in
clusters of two rows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Per cluster
     - Typical use
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - a wrong sense, a select's complement
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a repeater, or delay on a new short path
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1`` (RVT)
     - 2 each
     - a missing mask or qualifier
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1`` (RVT)
     - 1 each
     - an and-or term, a set or clear of a held bit
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - a two-way select, with an inverter
   * - XOR2, XNOR2
     - ``XOR2x2``, ``XNOR2x2`` (RVT)
     - 1 each
     - a parity or compare bit, a conditional inversion
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1 in some clusters
     - a state bit
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1 a row, 1 a flop
     - holds the spare inputs low

- The x2 XOR and XNOR are smaller than the x1 cells of this library. The
  other gates are x1, since a spare drives the few loads of a change within
  20 um. The inverters and the buffer are x2 to serve as repeaters.
- Every spare is RVT. A spare has no timed path until it is used, and a Vt
  change needs the base layers, so a faster spare would only add leakage.
- Every kind keeps its output constant with its inputs low. The outputs are
  left open.
- Every ``core_clk`` function cell has a spare gate of each kind within
  20 um (Manhattan) and a ``core_clk`` spare flop within 40 um. The
  ``cfg_clk`` clusters lie inside the register port region, as members of its
  group, and are measured over that region's cells.
- The pool must stay within 2% of the function cells' area.

The spares stage places the clusters after global placement, where the
logic lies. Each function cell goes to the nearest point of a diamond lattice
of 15 um reach, and a point with 8 or more cells gets a cluster at the median
of its cells. The cluster takes the cheapest free two-row spot within 6 um,
counting its distance and 4 um for each tenth of cell density above 0.5 in
its 5 um bin, and keeps out of the macro halos, the tap cells, the four
lowest rows where the port buffers stand, and (for ``core_clk``) the register
port region. Any cell still beyond 15 um gets a cluster of its own. Flops go
to the clusters that a greedy cover picks, so that every cell has one within
30 um. The margins under 20 and 40 um cover the spread of a cluster and the
legalization of the cells around it.

The spare flops are clocked from the root of their domain's tree, ungated,
with D and the scan input on a tie cell of their own and the scan enable
from its tree. An ECO that needs a state bit then has one within 40 um that
runs in every cycle, where a flop behind a clock gate would tie the change to
that gate's enable. The cost is their clock pins, which the power table
gives. Scan stitching puts them in the chains like any flop, so the chains
keep their full length after a change, and a new state bit is scanned.

The pool serves a later change of the function, so it stands beside the
requirement that every cell serves the function. The spares are held apart
in every count of cells, area, Vt mix, leakage and power, and the hand-off
names them in a table of their own.

The spares stage writes the spare table, and every later stage reads it,
never a name pattern.

- The gates, their tie cells and the tie nets are don't-touch and fixed, so
  no repair, legalization or hold buffer reaches them.
- The flops are fixed but not don't-touch, since the tree builder refuses
  such a sink and scan stitching and the chain order at the tree stage
  connect them, and repair_design stops (RSZ-3006) on a net whose load is a
  don't-touch flop. Once the scan input has left the flop's tie net, that net
  is don't-touch as well.
- No spare flop ends a chain, since the last hop runs to the scan output's
  buffer and can be long. A repair that sizes a spare flop up all the same
  is undone at once: the flop takes back its master and a ``BUFx2`` beside
  it drives the hop, and the design is repaired again.
- The slew ECO and Vt recovery skip every cell of the table, and the swap
  step refuses a listed cell.
- Fill only takes the sites around them.
- Every stage from the spares stage on checks its saved database against the
  table (master, place, orientation, fixed, tie pins) and stops on a
  difference.

Clock trees
-----------

Every pin of either clock tree must see a transition of at most 60 ps, at SS,
TT and FF and in both modes: the port buffers, every buffer and inverter input
and output, the clock gates' inputs and outputs, and every flop and SRAM clock
pin. SS binds, so the trees are built and repaired to it there. Both mode
SDCs carry the limit as ``set_max_transition 60 -clock_path``.

- A leaf of 20 flops loads 9.2 fF of clock pins. A ``BUFx8`` leaf driver stays
  near 35 ps at SS up to 15 fF, which leaves about 6 fF, or 25 um of leaf
  wire. The leaf clusters are therefore at most 25 um across. Clock gates
  are clustered four at a time within 30 um.
- Each clock port drives a buffer beside its pin, which drives both of the
  port's roots. Without it the port wire reached 98 ps at SS.
- An SRAM clock pin loads 25 fF. A ``BUFx16f`` beside each pin drives it, and
  the pin's clock gate drives only that buffer. The SRAMs stay about 50 ps
  ahead of the flops, which eases hold at their inputs.
- After the tree, every clock net is estimated at SS and repaired to 45 ps by
  a stronger driver of the same family, or by a copy of the driver beside the
  far half of its loads. The estimate reads leaf wires short against the
  routed ones, hence the 15 ps below the limit.
- After detailed routing, every clock-tree pin is read at SS with extracted
  parasitics, and a net with a pin over 60 ps gets its driver swapped to SLVT.
  ``make clock-slew`` reads every pin at SS, TT and FF in both modes.

Scan
----

Every flop is a scan flop, stitched after global placement by location into 8
chains. The ``cfg_clk`` flops have a chain of their own, so no chain mixes
clocks. No chain ends on a synchronizer's first stage. The scan ports are
declared in the RTL, with the outputs tied low until stitching.

Once the clock trees exist, the chains are stitched again from them, before
timing repair. A chain takes a band of equal flop count, cut by the centre of
each flop's leaf. Within a chain the flops of one leaf follow each other, and
a move to the next leaf costs its distance plus 20 um for each ps by which its
clock comes later at FF. A shift hop within a leaf sees only the wire and
the flop's own clock-to-output, so it seldom needs a hold buffer, while a hop
to a later leaf needs the difference made up in delay. In release 1.3, where
the chains followed placement alone, 1,798 of the 2,007 shift hold buffers sat
between flops on different branches (run ``hold_1``).

Hold repair works to a 10 ps margin over the 8 ps uncertainty, at the tree
stage and again at global route. In release 1.3 the endpoints that repair left
at its margin lost at most 5.4 ps at FF from the tree stage's estimate to the
routed database, and the worst endpoint lost 7.0 ps from global route to
sign-off, so 10 ps leaves about 3 ps. At SS no estimate came within 34 ps of
the margin, so FF sets it.

The input port registers sit behind two clock gates, the candidate input's
and the register port's held data. An input's hold is taken against a
register near the mean clock arrival with no credit for their common clock
path, so the 5% derates on the whole latency count against it (about 16 ps
at FF). Both gates therefore take an earlier tree net, which clocks their
registers about 20 ps before the mean at SS, inside the ``clocks`` check's
44.6 ps.
