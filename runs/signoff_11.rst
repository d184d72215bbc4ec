signoff_11: release 1.5 from a clean checkout
=============================================

One ``make signoff`` in a fresh clone of the release flow, placed beside the
locked limits, with an empty ``HOME``. The clone was made at commit 916e0e2
and ran from synthesis. Before its ``signoff run`` began it moved to 7d01110,
which adds the rebuilt views and the hold classes' walk through logic, so
every stage was built by the flow of 916e0e2 and the run judged the views of
7d01110. The first ``make signoff`` of the clone was stopped in its clock slew
reports for that move, and the second found every stage up to date. The
development build of the same flow (``repeat_5``) shared the machine::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 199 s
    PASS  slack        33 of 33 items passed, 204 s
    PASS  clocks       13 of 13 items passed, 509 s
    PASS  ir           2 of 2 items passed, 776 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS megrim_tag: 29 passed; not applicable: frozen, antenna, levels, faults, record

    goals: ir_drop_pct 0.568 (at most 1.2), die_area_um2 19583 (at most 19600)
    electrical: slew/func/SS 0 pins over; worst u_pool/_19210_/A2 0.1491 ns (at most 0.15)
                fanout/func/SS 0 pins over; worst u_broadcast/place8726/Y 48 (at most 48)
    clocks: port_skew/func/SS/core_clk 0.036558 ns (at most 0.04455),
            u_conv_array/g_channel[5].g_lane[4].u_mac/acc[23]$_DFF_P_/CLK at 0.2535, mean 0.29

The own lines of the same run::

    PASS spare-check: 1228 spares as at insertion, 26 flops on their clock leaves
      and chains, reach within 20/40 um, 1.54 % of the function cell area
    PASS megrim_tag_spares.tsv: 1228 spare cells with their masters and tie nets in
      megrim_tag.v, 26 flops on their clock leaves, each FIXED in final.def at its
      listed place and orientation
    PASS handoff: every view read back
    NOTE megrim_tag.v: traced 8 scan chains of 872 872 872 871 872 872 871 91 flops
      on cfg_clk, core_clk, 203 buffers and 0 inverters on the scan paths
    PASS clock-slew func ss: 8297 clock-tree pins at most 60.0 ps, worst 49.1 ps at
      clkslew_across_6/A (buffer in)
    PASS clock-slew func tt: ... worst 39.5 ps; func ff: ... worst 38.2 ps
    PASS clock-slew shift ss, tt, ff: the same figures
    PASS trial: 424 of 424 block pins on 424 of 424 nets fully routed, 0 DRC violations,
      0 obstruction crossings
    PASS lib-compare: 4 mode and corner pairs, every port within 8.0 ps of the netlist
    PASS tree-report final: 761 hold buffers classed
    PASS hold-classes final_ss: 522 endpoints at most 60 ps, 761 hold buffers classed at ss
    PASS hold-classes final_ff: 9544 endpoints at most 60 ps, 761 hold buffers classed at ff
    summary func ss: data transition worst 149.1 ps, 0 nets over 150; fanout worst 48
    summary func tt: data transition worst 104.3 ps; func ff: 100.1 ps; shift: the same

The joined hold classes table stopped in the clone on a port input hold
buffer whose latest register differed between SS and FF. Commit dccdbb2
joins such a buffer by class, launch and capture. After the release run the
clone moved to 45a8c39, which also counts the function tie cells with the
function cells in the spare check (b212ec8), and ``make hold-classes`` and
``make spare-check`` passed there on the same database::

    T1. HOLD BUFFERS OF THE FINAL DATABASE BY CLASS
    scan shift                   112       8.16
    register port crossing       120       8.75
    port input                   314      22.89
    functional                   215      15.67
    total                        761      55.48
    PASS spare-check: 1228 spares as at insertion, 26 flops on their clock leaves
      and chains, reach within 20/40 um, 1.54 % of the function cell area

.. image:: signoff_11.png
   :width: 480

The picture shows the 84 spare clusters in magenta, each drawn 1 um larger
than it is, and the spare flops in cyan.

Release 1.4 against 1.5
-----------------------

Both columns come from the final databases of ``signoff_10`` and
``signoff_11``, each corner in a session of its own with the database's own
SPEF and the mode's SDC, and for power and drop signoff's simulated workload
with 2 mW added to each SRAM. The Vt mix, leakage and the spares' power come
from ``make vt-report`` at TT with the workload's activity, the hold buffer
classes from ``make hold-classes``, the data figures from ``make
data-limits`` (release 1.4 read with the new limits, run ``data_1``), and the
worst path of each class from ``make paths``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.4 (``signoff_10``)
     - release 1.5 (``signoff_11``)
   * - Function cells, count / area
     - 57,435 / 7,708.9 um2
     - 60,086 / 7,930.0 um2 (goal 7,780, missed)
   * - Spare cells: gates / flops / tie cells, area
     - none
     - 1,008 / 26 / 194, 122.1 um2 (1.54%)
   * - Function tie cells
     - 469, 20.5 um2
     - 469, 20.5 um2
   * - Hold buffers: scan shift / port input / register port crossing /
       functional (all), area
     - 101 / 234 / 50 / 245 (630), 45.9 um2
     - 112 / 314 / 120 / 215 (761), 55.5 um2
   * - Repair buffers (placer, wire, load slew, fanout)
     - 1,481 / 81 / 62 / 56 (1,680)
     - 3,852 / 303 / 47 / 0 (4,202), and 2 hop buffers of spare flops
   * - Vt mix after recovery, all cells: SLVT / LVT / RVT
     - 8.8% / 9.2% / 81.9%
     - 4.6% / 7.8% / 87.6%
   * - Vt mix after recovery, function cells
     - as above
     - 4.7% / 8.0% / 87.3%
   * - TT leakage before / after recovery
     - 1.3410 / 1.2305 mW
     - 1.3444 / 1.2059 mW (goal 1.2400, met); spares 0.0001 mW
   * - Workload power: total / clock / sequential / combinational / SRAM
     - 50.10 / 7.33 / 9.59 / 8.93 / 24.25 mW
     - 50.16 / 7.32 / 8.77 / 9.82 / 24.25 mW (goal 50.40, met)
   * - Spare flops' share of clock power (``make vt-report``)
     - none
     - 0.053 mW, 0.65% of the report's clock group
   * - Setup at SS, func / shift
     - +16.3 / +458.1 ps
     - +6.4 / +427.9 ps
   * - Setup at SS by class: multiply / register port crossing / dense head
       / pool / accumulate / broadcast / requantize
     - +20.7 / +21.1 / +16.5 / +16.3 / +18.1 / +22.7 / +24.6 ps
     - +6.4 / +6.5 / +7.1 / +9.1 / +9.7 / +48.8 / +132.0 ps
   * - Hold at SS / FF, func
     - +33.6 / +10.2 ps
     - +25.8 / +6.7 ps
   * - Hold at FF by class, func: scan / pool / dense head / accumulate /
       multiply / broadcast / into ``g_bank[0]``
     - +11.1 / +29.9 / +22.0 / +24.2 / +26.5 / +30.2 / +39.0 ps
     - +6.7 / +19.3 / +22.6 / +30.6 / +26.1 / +30.5 / +19.6 ps
   * - Hold at FF, shift: scan / scan enable / register port crossing
     - +10.4 / +62.2 / +15.4 ps (worst +7.6 ps, ``cand_data[4]``)
     - +6.7 / +22.2 / +26.1 ps
   * - Worst data transition at SS / TT / FF (both modes)
     - 312.7 / 236.3 / 236.0 ps (1,437 / 161 / 40 nets over 150 ps)
     - 149.1 / 104.3 / 100.1 ps (none over)
   * - Worst capacitance at SS / TT / FF, worst fanout
     - 16.1 / 17.1 / 18.5 fF, 48
     - 9.1 / 9.5 / 10.2 fF, 48
   * - Global route overflow / usage / wire length
     - 0 / 20.57% / 398,608 um
     - 0 / 21.04% / 407,836 um
   * - Worst static drop, VDD / VSS
     - 0.59% / 0.61% (4.16 / 4.25 mV)
     - 0.56% / 0.57% (3.93 / 3.98 mV)
   * - Clock slew at SS / TT / FF, worst
     - 52.7 / 45.4 / 42.7 ps
     - 49.1 / 39.5 / 38.2 ps
   * - ``core_clk`` flops, late at SS: mean insertion / spread
     - 295.4 / 46.0 ps
     - 311.7 / 77.2 ps (release 1.2 goal 50 ps, missed)
   * - Input port registers against the mean, ``clocks`` check at SS
     - 24.1 ps
     - 36.6 ps (bound 44.6 ps)

Two builds of nearly the same layout have differed by 0.03 mW of power and
0.003 mW of leakage (``recover_1``). The power goal is met by 0.24 mW and the
leakage goal by 0.0341 mW, both well outside that spread. The area goal is
missed by 150.0 um2 and setup fell by 9.9 ps; both are explained in the
design review (findings 55 and 56) and the README's open items.

The setup loss traces to the register port crossing. Before recovery the
worst path was the 891 ps bound from ``u_cdc_handshake/hold_addr[1]`` to
``u_regs/core_rdata[19]``, at +6.4 ps against +231 ps in release 1.4, and
recovery filled the ``core_clk`` paths down to it. The worst ``core_clk``
path before recovery had +27.1 ps, against +16.2 ps in release 1.4, so the
placement of release 1.5 did ease the dense head's fanout trees of
``setup_1``; the crossing took that gain.

Not run
-------

- No chip-level flat timing, as before.
- ``make own-selftest`` ran on the development build (``repeat_5``), not in
  the clone. Two of its cases had to follow the new layout first (45a8c39):
  the routing trial's uncovered-wire case cut its hole over release 1.4's M3
  wire, and the all-SLVT case stopped on the first don't-touch spare.
