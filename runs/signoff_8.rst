signoff_8: release 1.2 from a clean checkout
============================================

One ``make signoff`` in a fresh clone of commit 06d8880, placed beside the
locked limits, with an empty ``HOME`` and an empty build folder. It ran from
synthesis to the verdict, the hand-off folder with its read-back, the path,
clock slew and tree reports, the routing trial, the Liberty comparison and
the own checks in 174 minutes 15 seconds, while the second build
(``repeat_2``) shared the machine::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 346 s
    PASS  slack        33 of 33 items passed, 350 s
    PASS  clocks       13 of 13 items passed, 894 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS megrim_tag: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own lines of the same run::

    PASS handoff: every view read back
    PASS clock-slew func ss: 8241 clock-tree pins at most 60.0 ps, worst 49.6 ps at
      u_broadcast/row_q[50]$_DFF_P_/CLK (flop)
    PASS clock-slew func tt: ... worst 41.6 ps (flop)
    PASS clock-slew func ff: ... worst 38.6 ps (flop)
    PASS clock-slew shift ss, tt, ff: the same figures
    PASS trial: 424 of 424 block pins on 424 of 424 nets fully routed, 0 DRC violations,
      0 obstruction crossings
    FAIL lib-compare: func ss: reg_wdata[23] cfg_clk input hold differs by -9.0 ps
      (netlist 54.2, model 45.2)
    FAIL lib-compare: func ss: reg_wdata[27] cfg_clk input hold differs by -8.4 ps
      (netlist 59.5, model 51.1)
    FAIL lib-compare: shift ss: the same two ports and figures
    PASS tree-report final: 2965 hold buffers classed
    PASS tree-picture: build/flow/reports/tree.png, 182619 bytes
    PASS tree-report cts: 2850 hold buffers classed
    PASS sim-four-state, scan-shift, vt-report (before and after), utilization

``make`` ended with status 2 because of the Liberty comparison alone. Its two
ports over the tolerance stand in ``signoff/pending`` and under Open items in
the README.

.. image:: signoff_8.png
   :width: 480

Every stage up to detailed placement has the DEF sha256 of release 1.1
(``signoff_7``), so the clock-path transition limit that both SDCs now carry
changed nothing before the clock trees (``repeat_2``). From the clock tree stage on the
databases are new. ``signoff run --record`` rewrote ``runs/signoff.csv``.

.. image:: signoff_8_tree.png
   :width: 480

The ``core_clk`` tree of the final database (``make tree-picture``): leaf
buffers in cycling colours with lines to their flops, the buffers above them
in black, the clock gates as grey triangles and the 16 SRAM clock drivers as
red diamonds beside their pins.

Release 1.1 against 1.2
-----------------------

Both columns come from the final databases of ``signoff_7`` and
``signoff_8``, each corner in a session of its own with the database's own
SPEF, the functional SDC, and for power signoff's simulated workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 (``signoff_7``)
     - release 1.2 (``signoff_8``)
   * - Clock slew at SS / TT / FF, worst (median), ps: port or root buffer
     - 98.2 (55.1) / 65.6 (36.3) / 49.6 (26.4)
     - 22.2 (18.6) / 15.6 (12.7) / 11.7 (9.3)
   * - buffer inputs
     - 73.4 (22.9) / 62.3 (15.9) / 58.7 (12.0)
     - 41.5 (19.5) / 34.7 (14.9) / 33.4 (11.9)
   * - buffer outputs
     - 55.8 (15.7) / 39.0 (10.9) / 30.0 (8.8)
     - 38.3 (15.8) / 27.2 (11.1) / 22.2 (9.0)
   * - clock gate inputs
     - 76.6 (27.0) / 66.7 (19.2) / 64.1 (15.5)
     - 37.6 (26.5) / 31.2 (18.9) / 29.0 (15.4)
   * - clock gate outputs
     - 103.9 (25.2) / 66.0 (16.6) / 46.3 (12.3)
     - 28.6 (24.9) / 18.7 (16.5) / 13.8 (12.2)
   * - flop clock pins
     - 62.5 (18.8) / 52.5 (13.6) / 48.3 (11.2)
     - 49.6 (18.7) / 41.6 (13.6) / 38.6 (11.1)
   * - SRAM clock pins
     - 78.1 (76.9) / 49.8 (48.6) / 35.1 (33.9)
     - 22.8 (22.5) / 16.8 (16.5) / 13.8 (13.4)
   * - Pins over 60 ps at SS / TT / FF
     - 75 / 26 / 3
     - 0 / 0 / 0
   * - ``core_clk`` flops, late at SS: mean insertion / spread
     - 339.4 / 72.0 ps
     - 305.2 / 61.4 ps
   * - SRAM clock pins, late at SS: mean / spread
     - 287.7 / 72.2 ps
     - 252.1 / 62.2 ps
   * - ``cfg_clk`` flops, late at SS: mean / spread
     - 191.5 / 12.6 ps
     - 178.2 / 13.7 ps
   * - Clock buffers, count / area
     - 790 / 175.3 um2 (154 BUFx8, 636 BUFx12)
     - 833 / 192.0 um2 (156 BUFx8, 634 BUFx12, 17 BUFx16f, 26 BUFx24)
   * - Clock gates, count / area
     - 196 / 52.1 um2
     - 196 / 52.1 um2
   * - Hold buffers at the tree stage / final
     - 2,999 / 3,105 (226.4 um2)
     - 2,850 / 2,965 (216.2 um2)
   * - Hold buffers by path, final: scan shift / port input / register port
       crossing / functional
     - 2,254 / 347 / 53 / 451
     - 2,161 / 361 / 38 / 405
   * - Functional hold buffers, largest units: feature buffer / dense RAM /
       dense and weight RAM / layer banks together / bank 2 / array
     - 180 / 61 / 65 / 50 / 16 / 16
     - 146 / 46 / 46 / 57 / 25 / 18
   * - Standard cells, count / area
     - 59,958 / 7,890.3 um2
     - 59,863 / 7,897.2 um2
   * - Routed wire / of it on clock nets
     - 299,581 / 13,822 um
     - 300,258 / 14,490 um
   * - Power on the workload (signoff)
     - 49.92 mW
     - 50.27 mW
   * - of it clock / sequential / combinational
     - 6.97 / 9.54 / 9.16 mW
     - 7.38 / 9.53 / 9.11 mW
   * - TT leakage, workload activity, before / after recovery
     - 1.3410 / 1.2448 mW
     - 1.3412 / 1.2383 mW
   * - Vt mix before recovery, SLVT / LVT / RVT
     - 24.0 / 19.8 / 56.2%
     - 24.0 / 19.9 / 56.1%
   * - Vt mix after recovery, SLVT / LVT / RVT
     - 10.5 / 10.3 / 79.2%
     - 9.5 / 10.1 / 80.4%
   * - Setup at SS, func / shift
     - +27.6 / +389.4 ps
     - +31.0 / +416.5 ps
   * - Hold at SS / FF
     - +28.0 / +10.0 ps
     - +32.6 / +10.4 ps
   * - Static IR drop, VDD
     - 1.82%
     - 1.82%

The clock figures of release 1.1 come from the new ``make clock-slew`` and
``make tree-report`` run on its final database. In release 1.1 the ``root
buffer`` row is the two roots on the port net, in 1.2 the buffer beside each
clock pin. The tree-stage hold buffers of release 1.1 split 2,195 / 325 / 42
/ 437 by path, those of 1.2 2,088 / 352 / 26 / 384.

Goals of the release: ``core_clk`` flop spread at most 50 ps (missed, 61.4
ps), fewer hold buffers (met, 140 fewer), standard-cell area at most 7,890.3
um2 (missed by 6.9 um2) and workload power at most 49.92 mW (missed by 0.35
mW). The README's Open items give what limits each.

Clock slew on the release 1.1 database
--------------------------------------

The new ``make clock-slew`` fails on the database of release 1.1, as it
should. Func and shift give the same figures::

    FAIL clock-slew func ss: 75 clock-tree pins over 60.0 ps, worst 103.9 ps at
      g_bank[0].u_layer_bank/u_wclk_gate/u_icg/GCLK (gate out)
    FAIL clock-slew func tt: 26 clock-tree pins over 60.0 ps, worst 66.7 ps at
      u_dense_ram/u_clk_gate/u_icg/CLK (gate in)
    FAIL clock-slew func ff: 3 clock-tree pins over 60.0 ps, worst 64.1 ps at
      u_dense_ram/u_clk_gate/u_icg/CLK (gate in)

A second ``make -k clock-slew`` with nothing changed ran all six sessions
again and failed the same way, since a session leaves its stamp only when it
passes. ``make clock-slew-selftest`` cuts the worst leaf net from the SS SPEF
and, in a copy of the database, swaps that leaf's driver for a ``BUFx2``.
Both broken inputs fail for their own reason.

Not checked
-----------

- The SRAM views are typical only, so the SRAM clock pins' slew at SS and FF
  and every figure through the SRAMs are estimates.
- The TT clock slew reads the SS SPEF, since the kit has one set of
  extraction rules.
- The 1.1 column of the clock rows comes from the new reports run on the
  release 1.1 database after the fact. Its other rows are ``signoff_7``'s.
- ``make own-selftest`` was run on the development build of the same
  databases (equal DEF checksums at every stage), where every broken input
  failed, the new clock slew and tree report cases included. It was not run
  in this clone.
