liberty_1: the Liberty views against flat timing
================================================

Release 1.0 handed off Liberty views of the functional mode with ``VDD`` and
``VSS`` as plain inputs, and nothing compared their arcs with the netlist.
``make lib-compare`` now times every port twice per mode and corner, on the
final netlist with its SPEF and on the model alone, in the same context:
each clock ideal at its port and propagated inside, every input driven by a
``BUFx2_ASAP7_75t_R``, every output loaded with 10 fF, the mode's case
analysis, and no derating or uncertainty on either side, since the model's
arcs carry neither. An input's setup and hold are what it asks of the chip
against its clock at the pin (with an input delay of 0, the period less the
setup slack and the negative of the hold slack). An output's latest and
earliest delays run from its clock pin. All runs are on the release 1.0
database (``signoff_6``).

Release 1.0 views
-----------------

Run at commit 52508dd on the views of ``signoff_6``, functional mode,
worst difference model minus netlist in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup
     - Hold
     - Output, latest
     - Output, earliest
   * - ``scan_in``
     - SS / FF
     - +10.6 / +2.0
     - -14.3 / -3.1
     -
     -
   * - ``reg_*``, ``cfg_rst_n``
     - SS / FF
     - +10.7 / +4.8
     - -14.3 / -5.0
     - +16.8 / +9.5
     - +32.6 / +18.9
   * - ``cand_*``
     - SS / FF
     - +10.3 / +2.6
     - -13.1 / -3.0
     - +16.8 / +10.3
     - +37.1 / +23.3
   * - ``score_*``
     - SS / FF
     -
     -
     - +17.9 / +11.7
     - +34.7 / +21.1
   * - ``scan_out``
     - SS / FF
     -
     -
     - +19.4 / +12.3
     - +42.2 / +25.8

.. code-block:: text

    FAIL lib-compare: func ff: reg_rdata[11] cfg_clk output min differs by +12.8 ps
      (netlist 229.0, model 241.8)
    FAIL lib-compare: func ff: 134 more figures beyond the tolerance

The earliest clock-to-output ran up to 42 ps late and the input hold up to
14 ps short, both optimistic for hold at the chip. Two causes were found.
The views were written with an ideal transition at every input, while the
clock port's real transition (about 87 ps at SS behind the ``BUFx2``) slows
the first tree stage. And the clock-to-output arcs came out 30 to 35 ps late,
which fits arrivals that still held the SDC's output load and derating. The
second cause is inferred from the figures, not read in OpenSTA's source.

Fixes
-----

- The arcs are written at the transition that a ``BUFx2`` gives on each
  input's load.
- The SDC is read with its port delays, loads, derating and uncertainty left
  out, so only clocks and case analysis shape the model.
- Each clocked output gets a second, earliest arc (``min_delay_flag : true``).
  OpenSTA keeps only one arc of a kind between two pins, so the earliest one
  also carries ``sdf_cond : "early"``.
- ``VDD`` and ``VSS`` are ``pg_pin`` groups with a ``voltage_map`` at the
  corner's voltage, and every pin and bus has related supply pins.
- New shift-mode views at SS and FF carry one clock per clock port at the
  shift period, so each arc names the port whose tree clocks its register.

Release 1.1 views
-----------------

.. list-table:: Worst difference model minus netlist, ps
   :header-rows: 1

   * - Ports
     - Mode
     - Corner
     - Setup
     - Hold
     - Output, latest
     - Output, earliest
   * - ``scan_in`` (and ``scan_en`` in shift)
     - both
     - SS / FF
     - -4.8 / -3.9
     - +1.8 / +2.8
     -
     -
   * - ``reg_*``, ``cfg_rst_n``
     - both
     - SS / FF
     - -3.6 / +3.5
     - -6.9 / -4.8
     - -3.9 / -2.6
     - +3.5 / +2.2
   * - ``cand_*``
     - both
     - SS / FF
     - -4.8 / -3.7
     - -4.3 / -3.3
     - +2.2 / +2.9
     - +4.7 / +3.6
   * - ``core_rst_n`` (recovery)
     - func
     - SS / FF
     - -4.8 / -3.9
     -
     -
     -
   * - ``core_rst_n`` (recovery)
     - shift
     - SS / FF
     - -3.6 / -2.6
     -
     -
     -
   * - ``score_*``
     - both
     - SS / FF
     -
     -
     - +2.1 / +2.6
     - +4.5 / +3.4
   * - ``scan_out``
     - both
     - SS / FF
     -
     -
     - +2.3 / +2.9
     - +4.9 / +3.8

.. code-block:: text

    PASS lib-compare: 4 mode and corner pairs, every port within 8.0 ps of the netlist

``scan_en`` and ``test_mode`` are held by case analysis in the functional mode
and ``test_mode`` in the shift mode. ``score_data[17..19]`` are tied low and
have no timed path on either side. The two clock ports carry only the tree
arcs. The per-port tables are ``build/liberty/compare_MODE_CORNER.txt``.

The tolerance is 8 ps either way, the hold uncertainty that the block was
closed with and under 1% of the core period, so an error of the model stays
inside the margin that the block itself kept. The worst figure, hold on
``reg_wdata`` at SS, is -6.9 ps, close to it.

Clock-tree arcs
---------------

The integration notes of release 1.0 gave the ``core_clk`` tree arcs 47 ps
and the ``cfg_clk`` arcs 54 ps under the mean late flop arrival at SS. In a
session set up as for the views (no port driver, no derating),
``max_clock_tree_path`` is the latest clock arrival over every register and
SRAM clock pin and ``min_clock_tree_path`` the earliest:

.. list-table:: ``core_clk`` at SS, rise, ps
   :header-rows: 1

   * - Figure
     - Latest flop
     - Mean flop
     - Earliest flop
     - Earliest sink (SRAM ``g_bank[3]`` read clock)
   * - session without driver or derating
     - 292.1
     - 267.4
     - 223.5
     - 168.0
   * - release 1.0 arcs (max / min)
     - 292.1
     -
     -
     - 168.0

``cfg_clk`` gives 137.1 for the latest flop, which is its arc. The flop
figures of the skew report (364.7 ps latest) include the port's ``BUFx2``
(57.9 ps) and the 5% late derating (14.7 ps). The arcs were therefore right
for what they measure, and the port arcs, which the comparison holds within
8 ps, already contain each register's own latency. With the driver's
transition the release 1.1 arcs read 310.7 / 188.5 ps (``core_clk``, SS, rise)
and 155.5 / 140.4 ps (``cfg_clk``).

Self-test
---------

``scripts/liberty_selftest.sh``:

.. code-block:: text

    PASS lib_compare_scaled_arc: FAIL lib-compare: func ss: score_valid core_clk output max
      differs by +104.8 ps (netlist 561.3, model 666.0)
    PASS lib_compare_missing_port: FAIL lib-compare: model_func_ss session stopped with status 1
    PASS readback_no_pg_pins: FAIL handoff: megrim_tag_ss.lib: pins beyond the netlist's: VDD VSS, ...

Not checked
-----------

- The setup and hold arcs are single figures, so another chip driver than the
  ``BUFx2`` moves them by its transition, which the comparison does not
  cover.
- The earliest output arcs reuse the load dependence of the latest ones.
- ``sdf_cond : "early"`` would appear as a condition in a chip SDF. No chip
  SDF was written.
- The read-back checks the supply attributes in the text, since OpenSTA
  ignores them.
