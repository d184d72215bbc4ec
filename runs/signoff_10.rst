signoff_10: release 1.4 from a clean checkout
=============================================

One ``make signoff`` in a fresh clone of the release flow, placed beside the
locked limits, with an empty ``HOME``. The clone was made at commit 83c913b
and ran from synthesis. Its first build left a ``cfg_clk`` leaf buffer
without load once the register port's gate had moved, and the clock slew
report refused the unrouted net it drove. The run was stopped in its path
reports, the clone moved to 1cc061f, which removes such a buffer, and
``make signoff`` rebuilt it from the clock tree stage. Before its ``signoff
run`` began the clone moved to 7b7c932, which adds the rebuilt views, so every
stage was built by the flow of 1cc061f and the run judged the views of
7b7c932. The development build of the same flow (``repeat_4``) shared the
machine::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        33 of 33 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS megrim_tag: 29 passed; not applicable: frozen, antenna, levels, faults, record

    goals: ir_drop_pct 0.607 (at most 1.2), die_area_um2 19583 (at most 19600)
    clocks: port_skew/func/SS/core_clk 0.024138 ns (at most 0.04455),
            u_packer/in_data_q[54]$_DFF_P_/CLK at 0.2506, mean 0.2747

The own lines of the same run::

    PASS handoff: every view read back
    NOTE megrim_tag.v: traced 8 scan chains of 869 868 868 868 868 868 868 90 flops
      on cfg_clk, core_clk, 132 buffers and 0 inverters on the scan paths
    PASS clock-slew func ss: 8279 clock-tree pins at most 60.0 ps, worst 52.7 ps at
      clkbuf_leaf_108_core_clk_regs/A (buffer in)
    PASS clock-slew func tt: ... worst 45.4 ps; func ff: ... worst 42.7 ps
    PASS clock-slew shift ss, tt, ff: the same figures
    PASS trial: 424 of 424 block pins on 424 of 424 nets fully routed, 0 DRC violations,
      0 obstruction crossings
    PASS lib-compare: 4 mode and corner pairs, every port within 8.0 ps of the netlist
    PASS tree-report final: 630 hold buffers classed
    PASS tree-report cts: 579 hold buffers classed
    PASS sim-four-state, scan-shift, vt-report (before and after), utilization

``make hold-classes`` ran in the same clone after the run, on its final,
tree-stage and pre-repair databases::

    PASS hold-classes final_ss: 335 endpoints at most 60 ps, 630 hold buffers classed at ss
    PASS hold-classes final_ff: 9171 endpoints at most 60 ps, 630 hold buffers classed at ff

The tree stage's own reports::

    chain lengths                  869 868 868 868 868 868 868 90
    hops within a leaf             5611
    moves between leaves           548
    moves to a later clock at FF   293, largest 10.7 ps
    scan wire, placement order     15820.8 um
    scan wire, tree order          18390.2 um

    u_cdc_handshake/u_hold_gate/u_icg   45 flops, new tree net clknet_0_cfg_clk,
                                        late 182.6 -> 159.1 ps, mean 175.6 ps
    u_packer/u_in_gate/u_icg            76 flops, clknet_leaf_43_core_clk -> clknet_2_0__leaf_core_clk,
                                        late 334.2 -> 296.8 ps, mean 317.9 ps
    tree buffers left without load and removed: 1 clkbuf_1_0__f_cfg_clk

The ``old tree net`` column of ``port_clocks.txt`` is empty for the
register port's gate, because the report names the net after the buffer that
drove it has been removed.

.. image:: signoff_10.png
   :width: 480

``make ir-levels`` splits the drop at signoff's instance power (VSS, the
worse rail, below)::

    VDD: worst standard cell 4.16 mV (0.59%) at u_broadcast/_0657_ 19.575 90.990
         worst SRAM          3.54 mV (0.51%) at g_bank[2].u_layer_bank/u_macro
    VSS: worst standard cell 4.25 mV (0.61%) at FILLER_360_2396 130.518 98.280
         worst SRAM          3.68 mV (0.53%) at g_bank[2].u_layer_bank/u_macro

.. image:: signoff_10_ir_vss.png
   :width: 600

Release 1.3 against 1.4
-----------------------

Both columns come from the final databases of ``signoff_9`` and
``signoff_10``, each corner in a session of its own with the database's own
SPEF, the functional SDC, and for power and drop signoff's simulated workload
with 2 mW added to each SRAM. The hold buffer classes are those of ``make
hold-classes`` (the flow SDC, shift paths timed, run ``hold_1`` for release
1.3), and the worst hold path of each class comes from ``make paths`` in the
sign-off modes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.3 (``signoff_9``)
     - release 1.4 (``signoff_10``)
   * - Hold buffers: scan shift / port input / register port crossing /
       functional (all)
     - 2,007 / 462 / 33 / 155 (2,657)
     - 101 / 234 / 50 / 245 (630)
   * - Hold buffer area
     - 193.70 um2
     - 45.93 um2
   * - Scan shift hold buffers: same leaf / same parent / different
       branches / from ``scan_in``
     - 23 / 166 / 1,798 / 20
     - 0 / 0 / 84 / 17
   * - Functional hold buffers in ``u_packer`` / ``u_feature_buf`` / others
     - 14 / 83 / 58
     - 123 / 70 / 52
   * - Scan wire, pin to pin, placement order / tree order
     - 15,821 um / none
     - 15,821 um / 18,390 um
   * - Routed wire / of it on clock nets
     - 305,661 / 14,370 um
     - 306,810 / 14,404 um
   * - Global route overflow / usage
     - 0 / 20.48%
     - 0 / 20.57%
   * - Setup at SS, func / shift
     - +15.8 / +457.9 ps
     - +16.3 / +458.1 ps
   * - Setup at SS by class: pool / dense head / accumulate / multiply /
       broadcast / requantize / register port crossing
     - +15.8 / +16.1 / +20.8 / +17.2 / +18.5 / +16.2 / +18.2 ps
     - +16.3 / +16.5 / +18.1 / +20.7 / +22.7 / +24.6 / +21.1 ps
   * - Hold at SS / FF, func
     - +28.4 / +8.1 ps
     - +33.6 / +10.2 ps
   * - Hold at FF, shift
     - +8.0 ps (``reg_rdata[10]`` output)
     - +7.6 ps (``cand_data[4]`` input)
   * - Hold at FF by class, func: scan / port input / dense head /
       accumulate / multiply / pool / broadcast
     - +8.1 / over +14.0 / +25.8 / +25.7 / +26.1 / +28.6 / +34.4 ps
     - +11.1 / +10.2 / +22.0 / +24.2 / +26.5 / +29.9 / +30.2 ps
   * - Clock slew at SS / TT / FF, worst
     - 51.2 / 43.9 / 41.2 ps
     - 52.7 / 45.4 / 42.7 ps
   * - ``core_clk`` flops, late at SS: mean insertion / spread
     - 295.9 / 36.7 ps
     - 295.4 / 46.0 ps
   * - Input port registers against the mean, ``clocks`` check at SS
     - 13.7 ps
     - 24.1 ps (bound 44.6 ps)
   * - Clock buffers, count / area
     - 853 / 193.0 um2
     - 852 / 192.7 um2
   * - Standard cells, count / area
     - 59,453 / 7,855.0 um2
     - 57,435 / 7,708.9 um2
   * - Power on the workload (signoff)
     - 50.21 mW
     - 50.10 mW
   * - of it clock / sequential / combinational / SRAMs
     - 7.33 / 9.58 / 9.05 / 24.25 mW
     - 7.33 / 9.59 / 8.93 / 24.25 mW
   * - TT leakage, workload activity, before / after recovery
     - 1.3412 / 1.2315 mW
     - 1.3410 / 1.2305 mW
   * - Vt mix before recovery, SLVT / LVT / RVT
     - 24.2 / 20.0 / 55.9%
     - 25.0 / 20.7 / 54.3%
   * - Vt mix after recovery, SLVT / LVT / RVT
     - 8.7 / 8.7 / 82.7%
     - 8.8 / 9.2 / 81.9%
   * - Worst static drop, VDD / VSS
     - 4.13 / 4.09 mV (0.59 / 0.58%)
     - 4.16 / 4.25 mV (0.59 / 0.61%)
   * - Liberty comparison, worst of either sign at SS / FF
     - 1.7 / 0.7 ps
     - 1.7 / 0.7 ps

Goals of the release: at most 500 hold buffers on scan shift paths (met,
101), standard-cell area at most 7,780 um2 (met, 7,708.9 um2), workload power
at most 50.10 mW (met, 50.0975 mW) and TT leakage after recovery at most
1.2315 mW on the workload's activity (met, 1.2305 mW). The power goal was met
by 0.0025 mW, and the first build of the flow (83c913b, ``recover_1``) had
missed it and the leakage goal (50.13 and 1.2336 mW), so both goals rest on
small differences between two builds of nearly the same layout. Every target
of the specification was met, and the Liberty views, the scan chain files and
the routing trial passed on the new database.

Margins lost
------------

- The ``core_clk`` flop spread at SS rose from 36.7 to 46.0 ps, and the
  ``clocks`` check's port skew from 13.7 to 24.1 ps, because the input port
  registers are now clocked about 20 ps ahead of the mean by design. Both
  stay inside their bounds (50 ps, the goal of release 1.2, and 44.6 ps).
- Functional hold buffers rose from 155 to 245. ``u_packer`` took 109 more,
  on the paths from the input port registers, which now launch earlier, into
  the bank write data and the tag store. Crossing buffers rose from 33 to
  50 for the same reason on the register port's held data.
- Hold at FF in the shift mode fell from +8.0 to +7.6 ps, on the
  ``cand_data[4]`` input, which hold repair now leaves at the 10 ps margin
  and which lost 2 ps from the tree stage's estimate to the routed database.
- The worst static drop on VSS rose from 4.09 to 4.25 mV at a filler near a
  leaf buffer, inside the 8.4 mV share.
- The worst clock pin at SS rose from 51.2 to 52.7 ps, on the same leaf
  buffer input.

Not checked
-----------

- The SRAM views are typical only, so the SRAM clock pins' slew at SS and FF,
  the SRAM power and every figure through the SRAMs are estimates.
- The hold classes of both releases use the flow SDC, which leaves
  ``scan_en`` and ``test_mode`` free. The sign-off modes' worst paths come
  from ``make paths``.
- ``make own-selftest``, with the new ``hold-classes-selftest``, was run on
  the development build (``repeat_4``), not in this clone.
