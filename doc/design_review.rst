Megrim-TAG design review
========================

The plan was reviewed against the requirements before design work started. Each
finding below has a failing case that was worked through the plan, the fix that
the plan now carries, and the test or run that covers it. Bench runs are named
by their plusargs (``test=busy`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 4 or 5 lanes each output row of six columns needs two passes, 1,296
       cycles per candidate against 996 or 801.6 allowed.
     - high
     - ``LANES`` is 6 or 3 and an elaboration-time check refuses other values.
       At 3 lanes the shift offset is ``x0 + x + kx``.
     - the check fails at ``LANES = 4`` (``make lint-lanes4``); ``make
       sim-lanes3`` runs the bench at 3 lanes against the model
   * - 2
     - A host read of weight word 5 at tap 15 of a candidate hands word 5 to
       all 48 MACs, or waits for ever behind back-to-back candidates.
     - high
     - While busy every memory access and every datapath-register write is
       acknowledged, not performed, returns zero and sets a sticky error.
     - ``test=busy``
   * - 3
     - The platform's ``fakeram_256x64`` model ORs each write into the old
       word, and the other two macro types have no usable model.
     - medium
     - The testbench side has its own models of all three types with the
       LEF's pin names.
     - ``test=regs`` (write, overwrite, read back), gate-level runs
   * - 4
     - Bias 8,000,000, shift 15, sums 300,000 and 400,000: a wrapping 24-bit
       add gives 0 where requantize-then-pool gives 255.
     - medium
     - The bias add is 25 bits wide in the model and the RTL.
     - ``test=extreme``; the model checks both orders on every vector
   * - 5
     - A reset during an input stall after beat 19 leaves a gated beat
       counter at 20, so every later candidate is off by 20 beats.
     - high
     - Counters, valid bits and pointers are on clocks that reset reaches.
     - ``test=reset_core`` (stall after beat 19, between pool windows),
       gate-level runs from random starts
   * - 6
     - With eight slots full, candidate 8's tag overwrites slot 0 about 80
       cycles before candidate 0's score leaves.
     - high
     - The sequencer copies the tag at convolution start and carries it to
       the score register.
     - ``test=stall`` (eight slots full, distinct tags)
   * - 7
     - Word 3's low half is staged, word 4's low half is refused while busy,
       and word 4's high half commits ``{H4, L3}``.
     - medium
     - The staged half keeps its memory, word address and a valid bit that any
       refused half clears.
     - ``test=busy``, ``test=regs``
   * - 8
     - The broadcast wire inside the multiply stage needs 845 to 890 ps.
     - high
     - Per-MAC operand registers fed from the row and weight registers, kept
       apart in synthesis.
     - placed timing at SS (run records in ``runs/``)
   * - 9
     - Free-running register-file clocks draw 6 mW each, 66 mW for nine macros
       against 18 mW planned.
     - medium
     - Every macro clock pin is gated in its wrapper by its port enable.
     - signoff power and ir at the first full pass
   * - 10
     - The register port pins fall at the west end while the sketch put the
       port in the south-east.
     - medium
     - The register port and its ``cfg_clk`` tree sit at the west end of the
       south band.
     - the floorplan check (pin sides and order) and the layout picture

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Adding reset to every gate's enable opens the gates of the kept
       configuration registers, which then load the last write data, and
       clocks every macro throughout reset.
     - high
     - Reset is added only to gates whose flops are reset. Configuration
       registers and macro clocks stay closed in reset.
     - ``test=reset_core`` (scores right after reset with no reload)
   * - 12
     - Under steady traffic the block is always busy, so weights can never be
       reloaded, and ``CTRL.run`` could power up as 1.
     - medium
     - ``CTRL.run`` gates ``cand_ready`` only between candidates, accepted
       candidates always finish, and a core reset clears ``run``.
     - ``test=busy`` (run cleared under traffic, then reload)
   * - 13
     - A core reset after beat 19 misaligns every later candidate if the
       sender holds beat 20.
     - medium
     - The cluster builder receives the same reset and sends beat 0 next. The
       interface note states it.
     - ``test=reset_core``
   * - 14
     - A request pending during a core-only reset either hangs the host or is
       carried out twice.
     - medium
     - The outstanding request is acknowledged once as aborted with zero data,
       and ``reg_ack`` is held until ``reg_req`` falls. The host repeats the
       whole access. An acknowledged request is withdrawn from the core when
       the core reset is seen, though ``reg_req`` may still be high, so the
       core does not carry it out again after its reset.
     - ``test=reset_core_xfer``: aborted reads and writes, and writes of
       ``CTRL``, a low half and a committing high half with ``reg_req`` held
       6 cycles after ``reg_ack`` and a minimum core reset 0 to 8 cycles
       after the acknowledge

Review of the signed-off design
-------------------------------

These findings came from reading the records of the first passing run
(``signoff_5``), with no flow run for them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The passing run was made in a clone with no locked limits beside it, so
       ``lock`` and the outline goal (``die_area_um2``) had no verdict.
     - medium
     - The locked limits are copied into ``signoff/`` and the sign-off run is
       made from a clean clone that stands beside the locked files.
     - run ``signoff_6`` (``lock`` and ``die_area_um2`` judged)
   * - 16
     - Two builds of one commit differed from legalization on, so the
       signed-off figures could not be rebuilt from their commit.
     - medium
     - ``optimize_mirroring`` orders nets of equal length by address and is no
       longer run. The flow's own scripts order the port group and the removal
       of dead ties by name, not by handle. Each stage leaves the checksum of
       its DEF.
     - runs ``repeat_1`` and ``signoff_6`` (equal checksums stage by stage)
   * - 17
     - The only path table on record was from placement, so what limits the
       frequency of the routed design was not written down.
     - low
     - The final database's worst paths and the worst slack of each path
       class are reported at SS and FF in both modes.
     - run ``signoff_6`` (``reports/paths_*.txt``)
   * - 18
     - A layer bank read enable or the dense RAM enable stuck at 1 gives extra
       reads that never reach the ports, and both mutants survived.
     - medium
     - The bench's memory models count reads and writes, and the bench checks
       the counts of every candidate against the interface note.
     - ``signoff`` mutants (30 of 30 caught), every bench run on the RTL and
       both netlists
   * - 19
     - Both modes held ``scan_en`` by case analysis, so its paths into more
       than 6,000 scan-enable pins and the clock gates' test enables were
       bounded only by the flow's own 4 ns.
     - high
     - The shift mode leaves ``scan_en`` free under its 4.0 ns port budget.
       Budgeted against two asynchronous clocks, the enable into the other
       clock's flops either missed the one-period crossing bound by 4.1 ns or
       was left without a bound, so the tester's in-phase clocks are one
       clock in that mode, and the flow repairs hold between the two trees.
     - ``signoff`` timing, shift mode, at SS, TT and FF
   * - 20
     - The plan still derived the core from 50,000 cells as 164 x 102 um,
       which is not the die that was built.
     - low
     - The Floorplan section derives the 176.04 x 111.24 um die from the
       first synthesis.
     - the floorplan check and the ``die_area_um2`` goal

Review of the hand-off views
----------------------------

These findings came from reading the views and records of release 1.0 as the
chip team that places 24 copies would read them, with no flow run for them.
Release 1.1 fixes them without changing the design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The abstract obstructed every layer over the block, the pins' own M5
       included. A chip route to the pins ran its wires 0.048 um into the
       obstruction, and the detailed router reported no violation.
     - high
     - The abstract obstructs the whole die on every layer but M5, where each
       signal pin has a window of 0.072 um clearance open to the south edge.
       The read-back fails a covered pin and any block shape left uncovered.
     - ``make trial`` (two copies routed, run ``trial_1``), the LEF read-back,
       ``trial/selftest.sh``
   * - 22
     - The Liberty views gave ``VDD`` and ``VSS`` as plain inputs, so a chip
       netlist left two inputs per copy open. Their clock-to-output arcs were
       up to 42 ps late for hold, and nothing compared them with the netlist.
     - high
     - Supply pins with voltage maps and related pins. The arcs are written at
       the ``BUFx2`` transition without the SDC's port context, with an
       earliest arc per output. ``make lib-compare`` holds every port within
       8 ps of flat timing.
     - ``make lib-compare``, the Liberty read-back,
       ``scripts/liberty_selftest.sh``
   * - 23
     - The clock-tree arcs lay 47 and 54 ps under the mean flop arrival, which
       looked like a misplaced register bank.
     - low
     - None needed in the model. The arcs are the latest and earliest register
       arrival without derating or port driver, and the port arcs already
       carry each register's latency. The integration notes say so.
     - ``make lib-compare``
   * - 24
     - The chip's test timing had no view of the shift mode.
     - medium
     - Shift-mode views at SS and FF, one clock per clock port.
     - ``make lib-compare`` in the shift mode
   * - 25
     - The scan chain order was only in the flow's report folder, in no form
       that chip-level ATPG reads.
     - medium
     - A ``SCANCHAINS`` DEF and a chain table in the hand-off folder, read back
       by a trace of the netlist from each ``scan_in`` to its ``scan_out``.
     - the scan read-back, ``make scan-selftest``
   * - 26
     - The worst clock-pin slew rose from 34.8 to 52.5 ps at TT between two
       runs without a known cause, and no flow report gave it at SS or FF.
     - low
     - Traced to one leaf net's route detour on M3 and M4. The tree is
       unchanged, so the design stays. ``make clock-slew`` reports the worst
       pins at SS and FF.
     - run ``slew_1``, ``make clock-slew-selftest``
   * - 27
     - Nothing showed that a commit rebuilds the views it releases.
     - medium
     - The abstract and the Liberty views are committed under ``views/`` and
       named under ``[[rebuilt]]``.
     - ``signoff`` ``rebuilt``

Review of the clock trees
-------------------------

These findings came from reading every clock-tree pin of release 1.1 at SS,
each corner in a session of its own with the extracted parasitics, and the
tree and global-route databases of the rebuilt trees. Release 1.2 acts on
them from the clock tree stage on. The placed database is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - No constraint bounded the clock transition, and 75 clock-tree pins read
       over 60 ps at SS (26 at TT, 3 at FF).
     - high
     - ``set_max_transition 60 -clock_path`` in both mode SDCs, trees rebuilt
       to it at SS, and ``make clock-slew`` fails any pin over 60 ps at SS,
       TT or FF in either mode.
     - ``make clock-slew``, ``make clock-slew-selftest``, run ``signoff_8``
   * - 29
     - Each SRAM clock pin loads 25 fF, on which its ICGx4 clock gate gave
       104 ps at SS.
     - high
     - A ``BUFx16f`` beside each of the 16 pins, placed from the pin's shape.
     - ``make clock-slew`` (SRAM and gate pins), run ``tree_1``
   * - 30
     - Each clock port drove two roots up to 57 um apart through the port's
       ``BUFx2`` driver, 98 ps at SS.
     - medium
     - A buffer beside each clock pin takes both roots.
     - ``make clock-slew`` (root pins)
   * - 31
     - Leaf clusters spanned up to 50 um and clock gate clusters up to 88 um,
       so one detour took a leaf over the limit, and the last trunk level drove
       up to 20 leaves at up to 73 ps.
     - medium
     - Clusters of at most 25 um (leaves) and 30 um (gates), and a repair of
       every clock net to 45 ps after the tree by stronger drivers and copies.
     - run ``tree_1``, ``make clock-slew``
   * - 32
     - OpenSTA leaves the ``-clock_path`` transition limit out of its slew
       checks, so the slew ECO after routing never saw a clock pin.
     - medium
     - The ECO walks both trees at SS with extracted parasitics and swaps the
       driver of any net over 60 ps to SLVT, and the stage stops if one is
       left.
     - the ``eco`` stage's report
   * - 33
     - The clock slew report took the clock pins that the timer lists, which
       name one clock pin of each two-port SRAM, so 7 of the 16 SRAM clock
       pins went unread.
     - low
     - The report walks the trees in the database and fails if any clock pin
       of the database is not reached.
     - ``make clock-slew-selftest``
   * - 34
     - Nothing recorded which paths the hold buffers sit on.
     - low
     - ``make tree-report`` classes every hold buffer by the path it sits on.
     - ``make tree-report-selftest``
   * - 35
     - The block dropped 1.82% on VDD and 1.67% on VSS from its M9 straps to
       the weight RAM's supply pins, which left the chip's grid 1.3 mV of the
       2% to feed 24 copies. M8 and M9 took 4.8 mV of it with 1.6 um straps
       every 21.6 um, though they carry no signal.
     - high
     - The 2% is split, 1.2% to the block and 0.8% to the chip, and a goal
       in the sign-off configuration holds the block to 1.2%. M8 and M9 straps
       are 1.8 um wide every 7.2 um, and the weight RAM has wider M5 straps and
       its own M6 straps joined to M7.
     - signoff's ``ir`` check and its 1.2% goal, ``make ir-levels``, run
       ``grid_1``
   * - 36
     - Two ports reached their input buffers over about 47 um of wire, which
       the Liberty views' lumped pin capacitance does not follow, so their
       input hold read 9.0 and 8.4 ps off flat timing at SS, against the 8 ps
       tolerance. Any port whose buffer is placed far from its pin can do the
       same.
     - medium
     - Every signal port's buffer is placed within 5 um of its pin and fixed
       before global placement.
     - ``make lib-compare``, the ``global_place`` stage's report
   * - 37
     - Nothing counted the routing tracks that the grid takes, so a grid change
       on M5 to M7 could not be weighed against its cost.
     - low
     - ``make grid-tracks`` reports the blocked track length per layer.
     - ``make grid-tracks``
   * - 38
     - Timing-driven global placement and the repairs resize cells in place,
       and resized two fixed port buffers (to ``BUFx12`` and ``BUFx3``) into
       an overlap that legalization could not mend. Marking the buffers
       don't-touch stopped repair_design and hold repair at their pins.
     - medium
     - Every legalization places the port buffers again first
       (``legalize`` in ``flow/common.tcl``).
     - the ``detail_place`` stage's placement and port buffer checks
   * - 39
     - With the port buffers free for hold repair, a trial put hold buffers
       between the pin and the port buffer at 122 input ports, which would
       bring back a long port wire.
     - medium
     - The port nets are held don't-touch, so hold buffers go after the port
       buffer.
     - ``make lib-compare``
   * - 40
     - The clock slew self-test failed on release 1.3 for faults of its own:
       it looked up a leaf net whose name the SPEF escapes differently from
       the database, and its ``BUFx2`` weak driver kept a 20-flop leaf at
       41 ps at FF, under the limit it was meant to break.
     - low
     - Names are compared without escapes, the largest flop leaf is taken
       when the worst flop's leaf is small, and the weak driver is
       ``HB1xp67``.
     - ``make clock-slew-selftest`` (run ``repeat_3``)
   * - 41
     - The chains were ordered once after global placement, before the clock
       trees existed, so half of their hops joined flops on different leaves.
       2,007 of release 1.3's 2,657 hold buffers sat on scan shift paths,
       1,798 of them between flops on different branches, where the capture
       flop was clocked a median 16.9 ps after the launch flop at FF.
     - medium
     - The tree stage stitches every chain again by leaf, from the later
       clock to the earlier where it can (``flow/scan_order.tcl``).
     - the tree stage's ``scan_order.txt``, ``make hold-classes``, ``make
       scan-shift``, runs ``hold_1`` and ``signoff_10``
   * - 42
     - Hold repair worked to 15 ps at every corner on top of the 8 ps
       uncertainty, and nothing recorded why. 1,320 of the scan shift buffers
       of release 1.3 only lifted ends that already met hold before repair.
     - low
     - The margin is 10 ps, set from the change of hold slack between the
       tree stage's estimate and the routed database (run ``hold_1``), and
       the setting gives the figure it covers.
     - ``make hold-classes`` (the estimate-to-route table), signoff's hold
       check at SS and FF
   * - 43
     - An input port's hold is taken against a register near the mean clock
       arrival, with no reconvergence credit for the clock path that the two
       share, so the 5% derates on the whole latency count against it. The
       candidate input and the register port's held data sat behind clock
       gates whose registers were 3 to 11 ps later than the mean, and every
       input took three to five hold buffers (462).
     - medium
     - A clock gate whose registers all capture input ports takes the
       ungated tree net that clocks them about 20 ps ahead of the mean at SS,
       inside the ``clocks`` check's 44.6 ps.
     - the tree stage's ``port_clocks.txt``, signoff's ``clocks`` check,
       ``make hold-classes``
   * - 44
     - Setup at SS fell from +31.0 to +15.8 ps in release 1.3. Vt recovery
       fills every path down to the worst slack of the closed database, and
       that worst path lies in the dense head, whose ``feature_q`` fanout
       trees came out of placement and the placement repair with longer
       nets (15.1 ps against 26.7 ps with the placement estimate).
     - low
     - None in this release. The cause lies in placement and the placement
       repair, which this release does not change, and the sign-off path
       itself had 291.6 ps before recovery.
     - run ``setup_1`` (``scripts/path_trace.tcl``)
   * - 45
     - repair_design crashed (signal 11 in ``dbNetwork::net``) in the
       session that had stitched the chains again.
     - low
     - The tree stage saves the tree and the new chains, and repair runs in a
       session of its own (``flow/cts_repair.tcl``).
     - the ``cts`` stage
   * - 46
     - A scan hop between leaves can add a long wire to a flop output that
       already drives a wide cone. On release 1.3's tree the new order left 8
       nets (72 pins) over their slew limit.
     - low
     - repair_design runs after the chains are stitched and before timing
       repair.
     - the ``cts`` stage's repair log

Review of release 1.4 for tape-out
----------------------------------

These findings came from reading release 1.4 as a block that goes to
tape-out and whose next job is a metal-only change, and from the data limits
report on its routed database. Release 1.5 acts on them from the spares
stage on, after global placement.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - Every standard cell served the function, so a logic change found after
       tape-out (a wrong sense, a missing mask, a state bit) needed a new set
       of every mask.
     - high
     - A pool of RVT spare gates and scan flops in clusters near the logic,
       inputs tied low and outputs open, kept through every stage by the
       spare table and named in the hand-off (the plan, Spare cells).
     - ``make spare-check`` and its self-test, the hand-off read-back
   * - 48
     - Both SDCs limited only the clock paths. On release 1.4's routed
       database at SS, 1,437 data nets were over 150 ps (727 scan hops, 527
       logic nets, 165 scan enable nets, 17 SRAM nets, one test mode net),
       the worst at 312.7 ps, and a chip flow that read the hand-off SDC got
       no data limit.
     - medium
     - ``set_max_transition 150`` and ``set_max_fanout 48`` on the design in
       both mode SDCs and in the signoff configuration; every repair takes
       them from the SDC.
     - signoff ``electrical`` in both modes at SS, TT and FF, ``make
       data-limits``
   * - 49
     - A spare flop with its clock tied off stops scan stitching, one added
       after stitching stops the scan order, and one left out of the chains
       fails the floorplan check and the scan shift simulation.
     - medium
     - The spares go in before stitching, each flop on the root of its
       domain's tree with SE on the scan enable, and the spare check judges a
       flop by what the tree and the chains may change: master, place, tied
       D, a leaf of its own clock and a place in a chain.
     - ``make spare-check`` (the flop cases of its self-test), ``make
       scan-shift``, the floorplan check
   * - 50
     - A ``cfg_clk`` spare flop outside the register port region fails the
       floorplan check's region verdict and pulls the ``cfg_clk`` tree across
       the core.
     - medium
     - The ``cfg_clk`` clusters are placed inside the region and join its
       group; the core clusters keep out of it.
     - the floorplan check, ``make spare-check``
   * - 51
     - Vt recovery steps any LVT or SLVT cell whose slack clears its floor,
       and a spare has no timed path, so an unlisted fast spare would change
       master.
     - medium
     - Every spare is RVT. Recovery and the slew ECO skip the spare table,
       and the swap step refuses a listed cell.
     - ``make spare-check`` (master of every spare), the stages' check of
       the spare table
   * - 52
     - The slew ECO read only the functional SDC, where ``scan_en`` and
       ``test_mode`` are constant, and a global-route estimate read a routed
       48-load net at a third of its extracted delay (``setup_1``), so a
       150 ps limit could be missed on routed or shift-only nets that no
       later stage repairs.
     - medium
     - The ECO reads the flow SDC, which leaves both ports free. The repair
       at global route keeps a 20% margin, from release 1.4's data nets over
       90 ps: the routed transition was at most 1.15 times the estimate for
       99% of them and 1.30 times for 99.9%.
     - signoff ``electrical`` in both modes, the ``eco`` stage's report
   * - 53
     - The placement repair sized up a spare flop that stitching had put last
       in the ``cfg_clk`` chain, where it drove ``scan_out[7]`` 145 um away,
       and the tree stage's repair sized up two more on hops between leaves.
       A flop in the tree can't be don't-touch, and with the spare flops
       don't-touch repair_design stopped (RSZ-3006) on the nets that they
       load.
     - medium
     - No spare flop ends a chain, in stitching and in the tree order. A
       spare flop that a repair sizes up anyway takes back its master, and a
       buffer beside it drives the hop (``flow/spare_flops.tcl``).
     - the stages' check of the spare table, ``make spare-check``
   * - 54
     - A don't-touch net takes no new or removed pin (ODB-0372), so scan
       stitching could not take a spare flop's scan input off its tie net.
     - low
     - A tie net becomes don't-touch once no scan input is left on it.
     - the ``scan_stitch`` stage
   * - 55
     - Setup at SS fell from +16.3 to +6.4 ps. Before Vt recovery the worst
       path of release 1.5 is the register port crossing from
       ``u_cdc_handshake/hold_addr[1]`` to ``u_regs/core_rdata[19]`` under its
       891 ps bound. Its data path grew from 642 to 870 ps: it carries six
       repair buffers for the data limits (250 ps) where release 1.4 had two
       (98 ps), though the gates behind them are faster, and four hold
       buffers (142 ps) that hold repair put on it for the shift mode, whose
       one clock reaches both trees. It had 231 ps of slack in release 1.4. Recovery then
       fills the ``core_clk`` paths down to that floor, where the worst of
       them had +27.1 ps before recovery (+16.2 ps in release 1.4).
     - low
     - None in release 1.5. Recovery keeps its rule of not lowering the
       worst slack, and no cell is kept fast to buy setup. In the layout of
       release 1.6 the crossing has +59.8 ps and sets no floor (finding 58).
     - ``signoff_11`` (slack), the path reports of ``make paths``
   * - 56
     - The data limits cost area: the placer's timing-driven repair kept
       3,852 buffers against 1,481, and the function cells came to
       7,930.0 um2 against the goal of 7,780 um2 (7,708.9 in release 1.4).
     - low
     - Repairing the final global placement in place of the placer's
       buffering gave more area (7,847 against 7,660 um2 after the placement
       repair), so the placer's buffering stays. The goal stays missed.
     - ``data_1``, ``signoff_11``

Review of release 1.6
---------------------

These findings came from reading the records of ``signoff_12``, the first
layout of the mended register port, with no flow run for them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - The shift mode's output hold at FF of the register port's read data
       is +1.1 ps at ``reg_rdata[4]`` (at least +6.7 ps in release 1.5). The
       shift SDC times the ``cfg_clk`` outputs against the shift clock at
       the ``core_clk`` tree's mean arrival, about 75 ps later at FF than
       the ``cfg_clk`` registers' clock, while the flow SDC, which hold
       repair reads, times them against ``cfg_clk``. No repair sees the
       check, so its margin follows from placement and routing alone.
     - low
     - None in this release; the check passes at sign-off. A flow SDC that
       also carries the shift mode's output reference would let hold repair
       see it.
     - ``signoff_12`` (slack, ``output_hold/shift/FF``), ``make paths``
   * - 58
     - Better setup raised power. Vt recovery keeps the worst slack before
       it as its floor. The register port crossing set that floor at +6.4 ps
       in release 1.5; in release 1.6 the worst ``core_clk`` path sets it at
       +54.2 ps, so recovery leaves 7.9% of the cells in SLVT against 4.6%,
       and the workload power is 50.46 mW against release 1.5's goal of
       50.40 mW.
     - low
     - None in this release. Recovery to a floor below the worst slack
       before it would trade setup margin for power; it was not tried.
     - ``signoff_12`` (power), ``make vt-report``
