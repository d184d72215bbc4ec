signoff_12: release 1.6 from a clean checkout
=============================================

One ``make signoff`` in a fresh clone of commit 11b0004, placed beside the
locked limits, with an empty ``HOME`` and an empty build folder. It ran from
synthesis to the verdict, the hand-off folder with its read-back, the path,
clock slew, tree and data limit reports, the routing trial, the Liberty
comparison, the hold classes, the spare check, the drop split and the own
checks, with no move of the clone and no second start, and exited 0. A
second build of the same flow (``repeat_6``) ran its own checks and the
release bars (``release_7``) beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 168 s
    PASS  slack        33 of 33 items passed, 175 s
    PASS  clocks       13 of 13 items passed, 403 s
    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 493 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS megrim_tag: 29 passed; not applicable: frozen, antenna, levels, faults, record

    goals: ir_drop_pct 0.78114 (at most 1.2), die_area_um2 19583 (at most 19600)
    slack: setup/func/SS 0.05413 ns, u_dense/out_first_q$_DFF_P_/QN to u_dense/sum_q[19]$_DFFE_PP_/D
           hold/func/FF 0.008006 ns, u_conv_array/g_channel[2].g_lane[5].u_mac/pixel_q[3]$_DFF_P_/QN
             to u_conv_array/g_channel[2].g_lane[1].u_mac/weight_q[5]$_DFF_P_/SI
           output_hold/shift/FF 0.001147 ns, u_cdc_handshake/reg_rdata[4]$_SDFFE_PP0P_/QN to reg_rdata[4]
    electrical: slew/func/SS 0 pins over; worst ...acc[21]$_DFF_P_/SI 0.1484 ns (at most 0.15)
                fanout/func/SS 0 pins over; worst u_broadcast/place8609/Y 47 (at most 48)
    clocks: port_skew/func/SS/core_clk 0.026215 ns (at most 0.04455)

The own lines of the same run, in their order::

    PASS spare-check: 1200 spares as at insertion, 26 flops on their clock leaves
      and chains, reach within 20/40 um, 1.51 % of the function cell area
    PASS  utilization            51.9% at floorplan, range 49 to 55%
    PASS  placed_utilization     55.3% placed, at most 70%
    PASS  aspect                 die 176.04 x 111.24 um, 1.58:1, long edge south
    ... pins_south, pin_order, core_clk_centre, macros, routing_layers,
        scan_chains (6193 of 6193 flops), port_region: PASS
    PASS MANIFEST.txt: 14 views with the listed sizes and sha256, commit
      11b00041a4d64fa968ccea8316bc4098924de9c7
    NOTE megrim_tag.v: traced 8 scan chains of 872 872 872 871 872 872 871 91
      flops on cfg_clk, core_clk, 231 buffers and 0 inverters on the scan paths
    PASS megrim_tag_spares.tsv: 1200 spare cells with their masters and tie nets
      in megrim_tag.v, 26 flops on their clock leaves, each FIXED in final.def
      at its listed place and orientation
    PASS handoff: every view read back
    PASS clock-slew func ss: 8313 clock-tree pins at most 60.0 ps, worst 43.3 ps
      at clkbuf_leaf_104_core_clk_regs/A (buffer in)
    PASS clock-slew func tt: ... worst 39.1 ps; func ff: ... worst 38.8 ps
    PASS clock-slew shift ss, tt, ff: the same figures
    PASS trial: 424 of 424 block pins on 424 of 424 nets fully routed, 0 DRC
      violations, 0 obstruction crossings
    PASS lib-compare: 4 mode and corner pairs, every port within 8.0 ps of the netlist
    PASS tree-report final: 676 hold buffers classed
    PASS hold-classes final_ss: 817 endpoints at most 60 ps, 676 hold buffers classed at ss
    PASS hold-classes final_ff: 9372 endpoints at most 60 ps, 676 hold buffers classed at ff
    PASS hold-classes cts_ss, cts_ff, prehold_ss, prehold_ff
    summary func ss: data transition worst 148.4 ps, 0 nets over 150; fanout worst 47
    summary func tt: 109.1 ps; func ff: 102.0 ps; shift: the same
    PASS tree-report cts: 617 hold buffers classed
    PASS sim-four-state
    PASS scan-shift
    PASS vt-report
    PASS utilization

The run took 1 hour 58 minutes, from 04:31 to 06:29, while the first clone
of ``repeat_6`` ran its ``make signoff``, ``release_7`` and ``make
own-selftest``, and a CI run shared the machine for the last 25 minutes.

.. image:: signoff_12.png
   :width: 480

The picture shows the 82 spare clusters in magenta, each drawn 1 um larger
than it is, and the spare flops in cyan.

Release 1.5 against 1.6
-----------------------

Both columns come from the final databases of ``signoff_11`` and
``signoff_12``, each corner in a session of its own with the database's own
SPEF and the mode's SDC, and for power and drop signoff's simulated workload
with 2 mW added to each SRAM. The Vt mix and leakage come from ``make
vt-report`` at TT with the workload's activity, the hold buffer classes from
``make hold-classes``, the data figures from ``make data-limits``, and the
worst path of each class from ``make paths``. Repair buffers are counted by
their names in the hand-off netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.5 (``signoff_11``)
     - release 1.6 (``signoff_12``)
   * - Function cells, count / area
     - 60,086 / 7,930.0 um2
     - 59,909 / 7,920.3 um2 (goal of release 1.5: 7,780, missed)
   * - Spare cells: gates / flops / tie cells, area
     - 1,008 / 26 / 194, 122.1 um2 (1.54%)
     - 984 / 26 / 190, 119.4 um2 (1.51%), 82 clusters
   * - Spare reach, largest: gates / flops
     - 16.2 / 29.7 um
     - 16.4 / 30.8 um
   * - Function tie cells
     - 469, 20.5 um2
     - 469
   * - Hold buffers: scan shift / port input / register port crossing /
       functional (all), area
     - 112 / 314 / 120 / 215 (761), 55.5 um2
     - 149 / 238 / 83 / 206 (676), 49.3 um2
   * - Repair buffers (placer, wire, load slew, fanout)
     - 3,852 / 303 / 47 / 0 (4,202)
     - 3,796 / 244 / 59 / 0 (4,099)
   * - Vt mix after recovery, all cells: SLVT / LVT / RVT
     - 4.6% / 7.8% / 87.6%
     - 7.9% / 10.1% / 82.0%
   * - Vt mix before recovery, all cells: SLVT / LVT / RVT
     - 23.5% / 23.4% / 53.1%
     - 23.7% / 23.4% / 53.0%
   * - TT leakage before / after recovery, workload activity
     - 1.3444 / 1.2059 mW
     - 1.3453 / 1.2293 mW (goal of release 1.5: 1.2400, met)
   * - Workload power: total / clock / sequential / combinational / SRAM
     - 50.16 / 7.32 / 8.77 / 9.82 / 24.25 mW
     - 50.46 / 7.44 / 8.78 / 9.99 / 24.25 mW (goal of release 1.5: 50.40,
       missed)
   * - Setup at SS, func / shift
     - +6.4 / +427.9 ps
     - +54.1 / +458.5 ps
   * - Worst ``core_clk`` setup before Vt recovery
     - +27.1 ps (the crossing +6.4 ps set the floor)
     - +54.2 ps
   * - Setup at SS by class: multiply / register port crossing / dense head
       / pool / accumulate / broadcast / requantize
     - +6.4 / +6.5 / +7.1 / +9.1 / +9.7 / +48.8 / +132.0 ps
     - +54.3 / +59.8 / +54.1 / +55.1 / +54.2 / +76.5 / +134.9 ps
   * - Hold at SS / FF, func
     - +25.8 / +6.7 ps
     - +27.9 / +8.0 ps
   * - Hold at FF by class, func: scan / pool / dense head / accumulate /
       multiply / broadcast / into ``g_bank[0]``
     - +6.7 / +19.3 / +22.6 / +30.6 / +26.1 / +30.5 / +19.6 ps
     - +8.0 / +24.1 / +21.6 / +18.6 / +15.0 / +15.2 / +34.3 ps
   * - Hold at FF, shift: scan / scan enable / register port crossing /
       output ports
     - +6.7 / +22.2 / +26.1 ps / at least +6.7 ps
     - +8.0 / +16.1 / +27.7 / +1.1 ps (``reg_rdata[4]``)
   * - Worst data transition at SS / TT / FF (both modes)
     - 149.1 / 104.3 / 100.1 ps
     - 148.4 / 109.1 / 102.0 ps (none over 150)
   * - Worst capacitance at SS / TT / FF, worst fanout
     - 9.1 / 9.5 / 10.2 fF, 48
     - 8.3 / 8.8 / 9.6 fF, 47
   * - Global route overflow / usage / wire length
     - 0 / 21.04% / 407,836 um
     - 0 / 20.89% / 405,902 um
   * - Routed wire length
     - 313,264 um
     - 311,134 um
   * - Worst static drop, VDD / VSS
     - 0.56% / 0.57% (3.93 / 3.98 mV)
     - 0.78% / 0.76% (5.47 / 5.30 mV), at a clock buffer
   * - Clock slew at SS / TT / FF, worst
     - 49.1 / 39.5 / 38.2 ps
     - 43.3 / 39.1 / 38.8 ps
   * - ``core_clk`` flops, late at SS: mean insertion / spread
     - 311.7 / 77.2 ps
     - 296.8 / 59.8 ps (release 1.2 goal 50 ps, missed)
   * - Input port registers against the mean, ``clocks`` check at SS
     - 36.6 ps
     - 26.2 ps (bound 44.6 ps)
   * - Liberty against flat timing, worst port
     - 3.2 ps
     - 3.0 ps (``scan_in`` hold, shift, SS)

Two builds of nearly the same layout have differed by 0.03 mW of power and
0.003 mW of leakage (``recover_1``). The power rise of 0.30 mW lies well
outside that spread. Vt recovery keeps the worst slack before it as its
floor: in release 1.5 the register port crossing set it at +6.4 ps, and in
this layout the crossing has +59.8 ps, so the floor is the worst
``core_clk`` path's +54.2 ps and recovery stepped fewer cells down. SLVT
after recovery rose from 4.6% to 7.9% of the cells, and with it leakage and
the internal power of the faster cells. The layout is new from synthesis,
so the placement, the trees and the repairs all differ from release 1.5;
the RTL change itself is a few gates of the register port's state machine,
and synthesis gave 57,071 cells as before.

The worst static drop moved to a clock buffer east of the centre
(``clkslew_8`` at 129.9, 85.6 um), 3.50 mV of its 5.47 mV in the M1 and M2
rails (``make ir-levels``); the worst SRAM pin drops 3.54 mV. The block's
1.2% share holds.

The worst hold figure is the shift mode's output hold at FF on the register
port's read data, +1.1 ps at ``reg_rdata[4]`` and +1.6 ps at
``reg_rdata[8]``. The shift SDC times these ``cfg_clk`` outputs against the
shift clock at the ``core_clk`` tree's mean arrival, about 75 ps after the
``cfg_clk`` registers' clock at FF, and hold repair reads the flow SDC,
which times them against ``cfg_clk``; the check passes with no repair aimed
at it (design review, finding 57).

Not run
-------

- No chip-level flat timing, as before.
- ``make own-selftest`` ran in the first clone of ``repeat_6``, whose
  database equals this one, not in this clone. Every case there was refused
  by name, and the self-tests of the routing trial, the scan files, the clock
  slew report, the Liberty comparison, the tree report, the grid, the hold
  classes and the spare check passed.
