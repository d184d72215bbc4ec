Megrim-TAG interface
====================

Megrim-TAG is a hard macro with two clocks, a candidate input stream, a score
output stream and a register port for its weights. This note gives what is seen
at the ports and registers, fully enough to verify the block from it. Cycle
numbers are ``core_clk`` cycles unless a ``cfg_clk`` cycle is named.

Ports
-----

Every signal pin is on the south edge. ``cand_data``, ``cand_tag``,
``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are captured in
flip-flops next to their pins, and both resets enter their synchronizers.
``cand_valid`` passes an AND gate with the ``cand_ready`` register and a
multiplexer before the beat count, slot pointer, ``cand_ready`` and take
registers. ``scan_en`` and ``test_mode`` drive the clock gates' test enables
and the memory enables directly. Every output is driven by a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1,122 MHz (period 0.891 ns)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``cand_valid``
     - in
     - ``core_clk``
     - A beat is on ``cand_data``
   * - ``cand_ready``
     - out
     - ``core_clk``
     - The block takes the beat on this edge if ``cand_valid`` is high
   * - ``cand_data[63:0]``
     - in
     - ``core_clk``
     - One image row of 8 unsigned cells, cell ``c`` in bits ``8c+7:8c``
   * - ``cand_tag[11:0]``
     - in
     - ``core_clk``
     - Candidate tag, sampled with beat 0 only
   * - ``score_valid``
     - out
     - ``core_clk``
     - One-cycle pulse per scored candidate
   * - ``score_data[31:0]``
     - out
     - ``core_clk``
     - Score word, see below
   * - ``cfg_clk``
     - in
     -
     - Register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - ``cfg_clk``
     - Request, four-phase
   * - ``reg_we``
     - in
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[11:0]``
     - in
     - ``cfg_clk``
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - ``cfg_clk``
     - Acknowledge, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - 1 during scan test, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - both
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - both
     - Scan chain outputs, tied low in the RTL until the chains are stitched

Pin order
~~~~~~~~~

The cluster builder presents the pins in the groups below, west to east, with
bit 0 of every bus at the west end of its bus.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Group
     - Pins, west to east
   * - 1
     - ``scan_in[0..7]``, ``scan_en``, ``test_mode``
   * - 2
     - ``reg_req``, ``reg_we``, ``reg_addr[0..11]``, ``reg_wdata[0..31]``,
       ``reg_rdata[0..31]``, ``reg_ack``, ``cfg_clk``, ``cfg_rst_n``
   * - 3
     - ``cand_valid``, ``cand_ready``, ``cand_data[0..63]``, ``cand_tag[0..11]``
   * - 4
     - ``core_clk``, ``core_rst_n``
   * - 5
     - ``score_valid``, ``score_data[0..31]``
   * - 6
     - ``scan_out[0..7]``

``core_clk`` sits at the centre of the south edge. The 169 pins west of it are
spread evenly over the west half and the 42 pins east of it over the east half.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1,122 MHz, ``cfg_clk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz from their own ports, in phase

While ``test_mode`` is 1 the enables of all nine memories are held low, so that
shifting random patterns through the enable registers never writes a memory.

Candidate input
---------------

A candidate is an 8 x 8 image over 6 layers of unsigned 8-bit energies, sent in
48 beats. Beat ``b = 8 * layer + row`` carries row ``row`` of layer ``layer``,
with cell (column) ``c`` in ``cand_data[8c+7:8c]``. ``cand_tag`` is sampled with
beat 0 and ignored on the other beats. A beat is transferred at a rising edge of
``core_clk`` where ``cand_valid`` and ``cand_ready`` are both high. There is no
start or end marker, so the block counts beats from its last reset.

``cand_ready`` is registered. It is low while the core is in reset, and it is
held low at a candidate boundary (before beat 0) when ``CTRL.run`` is 0 or when
all eight candidate slots are taken. Once beat 0 of a candidate has been taken,
``cand_ready`` stays high until beat 47 has been taken, whatever ``CTRL.run``
does. With ``CTRL.run`` set, ``cand_ready`` is high at a boundary within 2
cycles once a slot is free, and a slot is freed by the end of its candidate's
run. The sender may hold ``cand_valid`` low at any beat. Until a beat is taken
the sender may lower ``cand_valid`` and change ``cand_data`` and ``cand_tag``.

Score output
------------

Candidates are scored in the order in which they arrive. For each one
``score_valid`` is high for exactly one cycle with ``score_data`` as below.
``score_data`` keeps its value until the next score, and is zero after a core
reset. There is no back-pressure.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 15:0
     - ``score``
     - Saturated signed 16-bit score
   * - 16
     - ``flag``
     - 1 when ``score >= THRESHOLD`` (signed compare)
   * - 19:17
     -
     - Tied to 0. The word is 32 bits wide for the processor's output bus.
   * - 31:20
     - ``tag``
     - The candidate's ``cand_tag``

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

At ``LANES = 6`` the array takes 648 cycles per candidate and starts the next
candidate at once, so back-to-back candidates leave one score every 648 cycles
(the bound is 672). A candidate that finds the array idle gets its score at most
840 cycles after its last beat was taken. Each score leaves 709 cycles (1,357
at three lanes) after its candidate's run starts. At ``LANES = 3`` the figures
are 1,296 and 1,320 cycles per candidate, and the latency bound is 1,488
cycles. The register ``INFO`` gives ``LANES``.

Memory accesses
~~~~~~~~~~~~~~~

Every candidate makes the same number of accesses to each memory, whatever the
traffic. A read is a read enable at a rising edge of the macro clock (on the
single-port SRAMs, the chip enable with the write enable low), and a write is a
write enable at a rising edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Reads at ``LANES = 6``
     - Reads at ``LANES = 3``
     - Writes
   * - ``u_layer_bank`` 0
     - 18
     - 36
     - 8
   * - ``u_layer_bank`` 1
     - 36
     - 72
     - 8
   * - ``u_layer_bank`` 2
     - 54
     - 108
     - 8
   * - ``u_layer_bank`` 3
     - 54
     - 108
     - 8
   * - ``u_layer_bank`` 4
     - 36
     - 72
     - 8
   * - ``u_layer_bank`` 5
     - 18
     - 36
     - 8
   * - ``u_weight_ram``
     - 648
     - 1,296
     - 0
   * - ``u_feature_buf``
     - 18
     - 18
     - 18
   * - ``u_dense_ram``
     - 144
     - 144
     - 0

Each of the 48 beats is written once into the bank of its layer. Each of the
24 output groups (depth ``z``, row ``y``) reads three rows of each of the
layers ``z`` to ``z + 2`` and one weight word per tap, and at three lanes every
group runs twice. Layer ``l`` is therefore read by the six groups of each depth
from max(0, ``l`` - 2) to min(3, ``l``). The 144 features are written as 18
words into the candidate's half of the feature buffer. The dense head reads
each of these words once and one ``DENSE_RAM`` word per feature.

The accesses of a candidate fall in three windows, counted in ``core_clk``
cycles from the rising edge that takes a beat.

- Bank writes run from 2 cycles after beat 0 to 2 cycles after beat 47, since
  each beat is written 2 cycles after it is taken.
- Bank and weight reads take one run of 648 cycles (1,296 at three lanes),
  with a weight read in every cycle. The run starts 4 cycles after beat 47 is
  taken, or in the cycle after the previous candidate's run if that is later.
- Feature buffer and ``DENSE_RAM`` accesses come after both the previous
  candidate's ``score_valid`` and the start of the candidate's own run, and
  before its own ``score_valid``.

Outside these windows the layer banks and the feature buffer are not accessed.
A candidate lost in a core reset has no defined count.

Register port accesses are not part of the table. A performed read of either
half of a memory word is one read, and a committed word is one write. A low
half, a refused access and an access in test mode reach no memory. The port
reaches ``WEIGHT_RAM`` and ``DENSE_RAM`` only while the block is not busy, so
none of its accesses falls in a candidate's window.

Register port
-------------

Handshake
~~~~~~~~~

The port is a four-phase request and acknowledge on ``cfg_clk``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and
must hold all four until it sees ``reg_ack`` high. The block then raises
``reg_ack`` with ``reg_rdata`` valid. The host lowers ``reg_req``, the block
lowers ``reg_ack``, and the host may raise the next request once ``reg_ack`` is
low. ``reg_ack`` rises at most 7 ``cfg_clk`` cycles after ``reg_req`` rises,
or after ``core_rst_n`` rises for a request that waited for a core reset, and
falls at most 7 cycles after ``reg_req`` falls.

``reg_rdata`` is loaded at every acknowledge and holds its value until the next
one. It carries the read data of a performed read, and zero for a write, a
refused access and an aborted access. It is zero after a register port reset.

Address map
~~~~~~~~~~~

Addresses are 32-bit word addresses. Unused bits of a register read as 0. An
address not listed reads as 0 and ignores writes, without an error.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``run``. Reset value 0, cleared by a core reset.
   * - 0x001
     - ``STATUS``
     - RO, W1C
     - bit 0 ``busy`` (read only), bit 1 ``error`` (sticky, write 1 to
       clear), bit 2 ``staged`` (a low half is staged). Cleared by a core
       reset.
   * - 0x002
     - ``INFO``
     - RO
     - bits 3:0 ``LANES``
   * - 0x004
     - ``THRESHOLD``
     - RW
     - bits 15:0, signed 16-bit threshold
   * - 0x005
     - ``SHIFTS``
     - RW
     - bits 4:0 ``conv_shift``, bits 12:8 ``hidden_shift``
   * - 0x008 + c
     - ``CONV_BIAS[c]``
     - RW
     - bits 23:0, signed 24-bit bias of output channel ``c`` (0 to 7)
   * - 0x010 + n
     - ``HIDDEN_BIAS[n]``
     - RW
     - bits 23:0, signed 24-bit bias of hidden neuron ``n`` (0 to 7)
   * - 0x018 + n
     - ``OUT_WEIGHT[n]``
     - RW
     - bits 7:0, signed 8-bit weight of hidden neuron ``n`` in the output
   * - 0x020
     - ``OUT_BIAS``
     - RW
     - bits 23:0, signed 24-bit output bias
   * - 0x100 to 0x1FF
     - ``WEIGHT_RAM``
     - RW
     - word ``(addr - 0x100) >> 1`` of the convolution weights, low half
       (bits 31:0) at even and high half (bits 63:32) at odd addresses
   * - 0x400 to 0x5FF
     - ``DENSE_RAM``
     - RW
     - word ``(addr - 0x400) >> 1`` of the dense weights, halves as above

Writes to ``INFO`` are ignored, without an error.

Configuration registers (``THRESHOLD`` to ``OUT_BIAS``) have no reset value and
keep their contents through either reset, as do both memories. The host loads
them after power-up.

Memory words
~~~~~~~~~~~~

``WEIGHT_RAM`` word ``t = 9 * kz + 3 * ky + kx`` (0 to 26) holds the kernel tap
``(kz, ky, kx)`` of all eight channels, channel ``c`` in bits ``8c+7:8c`` as a
signed byte. Words 27 to 127 are not used by the array. ``DENSE_RAM`` word
``f`` (0 to 143) holds the weights of feature ``f`` for all eight hidden
neurons, neuron ``n`` in bits ``8n+7:8n``. Words 144 to 255 are not used.

A 64-bit word is written as two halves, low half first.

- A low-half write stages its data, its memory and its word address, and sets
  ``STATUS.staged``. It writes nothing to the memory. A later low-half write
  replaces the staged one.
- A high-half write commits the word ``{high, staged low}`` when ``staged`` is
  set and the staged memory and word match its own. ``staged`` is then cleared.
- A high-half write that finds ``staged`` clear, or a different word staged, is
  refused: nothing is written, ``STATUS.error`` is set and ``staged`` is
  cleared.
- Reads and register writes leave the staged half alone.

A memory read returns the addressed half of the word.

Busy and refusals
~~~~~~~~~~~~~~~~~

The block is busy from the edge that takes beat 0 of a candidate until the
``score_valid`` of the last candidate in the block. ``STATUS.busy`` shows it.
Both memories are single-port and read by the engine while it is busy (see
Memory accesses), and the datapath registers feed it, so the register port
refuses some accesses then.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access while busy
     - Outcome
   * - Read of ``WEIGHT_RAM`` or ``DENSE_RAM``
     - Acknowledged with zero data, not performed, ``error`` set
   * - Write of either half to ``WEIGHT_RAM`` or ``DENSE_RAM``
     - Acknowledged, not performed, ``error`` set, ``staged`` cleared
   * - Write of ``THRESHOLD``, ``SHIFTS``, ``CONV_BIAS``, ``HIDDEN_BIAS``,
       ``OUT_WEIGHT`` or ``OUT_BIAS``
     - Acknowledged, not performed, ``error`` set
   * - Read of any register
     - Performed
   * - Write of ``CTRL`` or ``STATUS``
     - Performed

An access is judged by ``busy`` in the core cycle in which it is carried out.
The host can't see that cycle exactly, because of the crossing, so an access
made within a few cycles of a change of ``busy`` may go either way.
``STATUS.error`` tells which.

To reload weights under steady traffic the host clears ``CTRL.run``. The packer
then takes no new candidate, every candidate already taken is finished and
scored, and ``busy`` falls after the last score.

Resets
------

Both resets are active low and are asserted for at least 4 ``cfg_clk`` cycles
(40 ns) with both clocks running. That length lets each domain's reset
synchronizer, and the other domain's synchronizer of the same reset, see it.
Each reset is synchronized in its own domain by two flip-flops, so the logic
leaves reset 2 to 3 cycles of its clock after the pin rises.

Core reset
~~~~~~~~~~

``core_rst_n`` clears the packer's beat count and slots, the sequencer,
every pipeline valid bit, the pool and the dense head, ``score_valid`` and
``score_data``, ``CTRL.run``, ``STATUS.error``, ``STATUS.staged`` and the core
half of the register handshake. The configuration registers and both memories
are kept.

- ``cand_ready`` is low during the reset and stays low afterwards until the
  host sets ``CTRL.run``.
- A candidate that was partly sent is dropped. The cluster builder receives the
  same reset, drops its unfinished candidate, and sends beat 0 of a new
  candidate next.
- Candidates that were taken but not scored are lost.
- A register request that is outstanding when the core reset is seen in the
  ``cfg_clk`` domain is acknowledged once as aborted, with zero data. The access
  may or may not have been performed. ``reg_ack`` is then held high until
  ``reg_req`` falls, and the host repeats the whole access (both halves of a
  memory word). The host must be told of every core reset, since an aborted
  write is acknowledged like a performed one.
- A request that was acknowledged before the core reset is seen is not carried
  out again, though ``reg_req`` may still be high.
- A request raised while the core is in reset waits. It is carried out after
  the core has left reset, as seen in the ``cfg_clk`` domain. A request raised
  within one ``cfg_clk`` cycle after ``core_rst_n`` falls may be either aborted
  or made to wait.

Register port reset
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` clears the ``cfg_clk`` half of the handshake: ``reg_ack`` and
``reg_rdata`` go to 0 and an outstanding request is dropped. The core domain
sees the reset through its own synchronizer, clears its half of the handshake
and ``STATUS.staged``, and finishes nothing on behalf of the dropped request,
except that an access already carried out in the core stays done. The host is
reset with the port. Candidates and scores are not affected.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both halves start clean, and the block behaves as after power-up with its
configuration and memories kept.
