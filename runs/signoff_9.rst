signoff_9: release 1.3 from a clean checkout
============================================

One ``make signoff`` in a fresh clone of the release flow, placed beside the
locked limits, with an empty ``HOME``. The clone was made at commit 72db04d
and moved to each later flow commit as it landed, up to f34bddd, and to
852e8ac (the rebuilt views) before its ``signoff run`` began, so every stage
was built by the flow of f34bddd and the run judged the views of 852e8ac. It
ran from synthesis to the verdict, the hand-off folder with its
read-back, the path, clock slew, tree and grid reports, the routing trial,
the Liberty comparison, the drop split and the own checks, while the second
build (``repeat_3``) shared the machine::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  grid         7 of 7 items passed
    PASS  slack        33 of 33 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS megrim_tag: 29 passed; not applicable: frozen, antenna, levels, faults, record

    goals: ir_drop_pct 0.58986 (at most 1.2), die_area_um2 19583 (at most 19600)
    clocks: port_skew/func/SS/core_clk 0.013705 ns (at most 0.04455), 0 of 131
            port registers over

The own lines of the same run::

    PASS handoff: every view read back
    PASS clock-slew func ss: 8281 clock-tree pins at most 60.0 ps, worst 51.2 ps at
      clkbuf_leaf_108_core_clk_regs/A (buffer in)
    PASS clock-slew func tt: ... worst 43.9 ps; func ff: ... worst 41.2 ps
    PASS clock-slew shift ss, tt, ff: the same figures
    PASS trial: 424 of 424 block pins on 424 of 424 nets fully routed, 0 DRC violations,
      0 obstruction crossings
    PASS lib-compare: 4 mode and corner pairs, every port within 8.0 ps of the netlist
    PASS tree-report final: 2657 hold buffers classed
    PASS tree-report cts: 2509 hold buffers classed
    PASS sim-four-state, scan-shift, vt-report (before and after), utilization

``make ir-levels`` splits the drop at signoff's instance power (VDD below,
``signoff_9_ir_vdd.png`` and ``signoff_9_ir_vss.png``)::

    VDD: worst standard cell 4.13 mV (0.59%) at u_broadcast/_0657_ 19.575 90.990
         worst SRAM          3.54 mV (0.51%) at g_bank[2].u_layer_bank/u_macro
    VSS: worst standard cell 4.09 mV (0.58%), worst SRAM 3.68 mV (0.53%)

.. image:: signoff_9.png
   :width: 480

.. image:: signoff_9_ir_vdd.png
   :width: 600

Release 1.2 against 1.3
-----------------------

Both columns come from the final databases of ``signoff_8`` and
``signoff_9``, each corner in a session of its own with the database's own
SPEF, the functional SDC, and for power and drop signoff's simulated
workload with 2 mW added to each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (``signoff_8``)
     - release 1.3 (``signoff_9``)
   * - Worst static drop, VDD / VSS
     - 12.72 / 11.69 mV (1.82 / 1.67%)
     - 4.13 / 4.09 mV (0.59 / 0.58%)
   * - VDD, standard cells / SRAMs
     - 7.20 / 12.72 mV
     - 4.13 / 3.54 mV
   * - VSS, standard cells / SRAMs
     - 10.18 / 11.69 mV
     - 4.09 / 3.68 mV
   * - VDD split, cells: M9 and M8 / M7 / M6 and M5 / stacks / rails
     - 1.81 / 1.55 / 0.19 / 0.57 / 3.08 mV
     - 0.04 / 0.11 / 0.33 / 0.57 / 3.08 mV
   * - VDD split, SRAMs: same levels
     - 4.84 / 3.41 / 3.19 / 1.28 / 0 mV
     - 0.09 / 0.34 / 1.97 / 1.14 / 0 mV
   * - VSS split, cells: same levels
     - 1.97 / 3.23 / 0.49 / 0.43 / 4.05 mV
     - 0.07 / 0.24 / 0.32 / 0.57 / 2.89 mV
   * - VSS split, SRAMs: same levels
     - 2.70 / 4.58 / 3.23 / 1.18 / 0 mV
     - 0.13 / 0.26 / 2.16 / 1.12 / 0 mV
   * - Track length taken by the grid, M2 / M3 / M4 / M5 / M6 / M7
     - 11.86 / 0.28 / 0.63 / 9.39 / 16.09 / 13.15%
     - 11.86 / 0.28 / 0.71 / 9.51 / 16.17 / 13.14%
   * - Global route overflow / wire
     - 0 / 392,397 um
     - 0 / 398,227 um
   * - Routed wire / of it on clock nets
     - 300,258 / 14,490 um
     - 305,661 / 14,370 um
   * - Setup at SS, func / shift
     - +31.0 / +416.5 ps
     - +15.8 / +457.9 ps
   * - Setup at SS by class: pool / dense head / requantize / multiply /
       accumulate / broadcast / register port crossing
     - +31.0 / +31.7 / +37.1 / +32.2 / +31.6 / +55.1 / +31.6 ps
     - +15.8 / +16.1 / +16.2 / +17.2 / +20.8 / +18.5 / +18.2 ps
   * - Hold at SS / FF
     - +32.6 / +10.4 ps
     - +28.4 / +8.0 ps
   * - Hold at FF by class: scan shift / pool / accumulate / dense head /
       multiply / broadcast / requantize
     - +10.4 / +21.6 / +23.0 / +23.1 / +33.2 / +24.6 / +37.4 ps
     - +8.1 / +28.6 / +25.7 / +25.8 / +26.1 / +34.4 / +26.4 ps
   * - Clock slew at SS / TT / FF, worst
     - 49.6 / 41.6 / 38.6 ps (a flop clock pin)
     - 51.2 / 43.9 / 41.2 ps (a leaf buffer input)
   * - ``core_clk`` flops, late at SS: mean insertion / spread
     - 305.2 / 61.4 ps
     - 295.9 / 36.7 ps
   * - SRAM clock pins, late at SS: mean / spread
     - 252.1 / 62.2 ps
     - 231.6 / 18.7 ps
   * - Clock buffers, count / area
     - 833 / 192.0 um2
     - 853 / 193.0 um2
   * - Hold buffers: scan shift / port input / register port crossing /
       functional
     - 2,161 / 361 / 38 / 405 (2,965)
     - 2,007 / 462 / 33 / 155 (2,657)
   * - Standard cells, count / area
     - 59,863 / 7,897.2 um2
     - 59,453 / 7,855.0 um2
   * - Power on the workload (signoff)
     - 50.27 mW
     - 50.21 mW
   * - of it clock / sequential / combinational / SRAMs
     - 7.38 / 9.53 / 9.11 / 24.25 mW
     - 7.33 / 9.58 / 9.05 / 24.25 mW
   * - TT leakage, workload activity, before / after recovery
     - 1.3412 / 1.2383 mW
     - 1.3412 / 1.2315 mW
   * - Vt mix before recovery, SLVT / LVT / RVT
     - 24.0 / 19.9 / 56.1%
     - 24.2 / 20.0 / 55.9%
   * - Vt mix after recovery, SLVT / LVT / RVT
     - 9.5 / 10.1 / 80.4%
     - 8.7 / 8.7 / 82.7%
   * - Liberty comparison, worst of either sign at SS / FF: input setup /
       input hold / output latest / output earliest
     - 6.5 / 9.0 / 4.5 / 1.8 ps and 6.2 / 7.1 / 3.8 / 3.2 ps
     - 1.7 / 0.8 / 0.5 / 1.7 ps and 0.7 / 0.3 / 0.6 / 0.5 ps
   * - Farthest signal port buffer from its pin
     - about 47 um of port wire at ``reg_wdata[23]``
     - 1.40 um

The levels of the split are the M9 and M8 straps, M7, M6 and M5, the M2 to M5
via stacks with the SRAMs' M4 pins, and the M1 and M2 rails. The drop of the
grid is now mostly in the rails, between the via stacks 5.4 um apart, and in
the SRAMs' own M5 straps and pins. The weight RAM is no longer the worst
SRAM: its new M6 straps and the denser M8 and M9 brought it under the layer
banks (3.54 mV at ``g_bank[2]``).

Goals of the release: the block's drop at most 1.2% (met, 0.59%),
standard-cell area at most 7,897.2 um2 (met, 42.2 um2 less) and workload
power at most 50.27 mW (met, 0.06 mW less). Each was met on the first build,
so no further attempt was needed.

Margins lost
------------

- Setup at SS fell from +31.0 to +15.8 ps. Every logic class now lies between
  +15.8 and +20.8 ps, against +31.0 to +55.1 ps. The repairs closed at
  global route at +0.6 ps (+2.3 ps in release 1.2) and routing gained 15 ps
  (29 ps in release 1.2). The worst path, ``acc[15]`` of lane 4 in channel 0
  into ``u_pool/pair_q[516]``, is the same in both releases: its launch clock
  arrives 35 ps earlier in release 1.3, and its data path is 82 ps longer,
  with a 32.5 ps setup time at the flop against 21.5 ps. The loss therefore
  lies in the new placement and routing of the data paths, which the new grid
  and the fixed port buffers brought, not in the clock tree. It was not traced
  further.
- Hold at FF fell from +10.4 to +8.0 ps, on a scan shift path, with 308
  fewer hold buffers.
- The worst clock pin at SS rose from 49.6 to 51.2 ps, on a leaf buffer input.

Not checked
-----------

- The SRAM views are typical only, so the SRAM clock pins' slew at SS and FF,
  the SRAM power and every figure through the SRAMs are estimates.
- The drop split makes each level nearly ideal in turn, so a level's share
  is its share of the worst figure, whose pin may move between steps.
- ``make own-selftest``, with the new ``grid-selftest``, was run on the
  development build of the same databases (``repeat_3``), not in this clone.
  Its clock slew case failed for faults of the self-test, which were mended
  and the case run again alone (``repeat_3``).
- The GDS files of the two builds differ in 442 bytes, in pairs 12 bytes
  apart at the head of the library and of each cell, where GDS keeps its
  time stamps. Their contents were not compared further; the DEF checksums
  of all stages are equal.
