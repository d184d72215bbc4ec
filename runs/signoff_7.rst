signoff_7: release 1.1 from a clean checkout
=============================================

One ``make signoff`` in a fresh clone of commit 52508dd, placed beside the
locked limits, with an empty ``HOME`` and an empty build folder. It ran from
synthesis to the verdict, the hand-off folder with its read-back, the path
and clock slew reports, the routing trial, the Liberty comparison and the own
checks in 128 minutes 38 seconds, while a CI run and the own self-tests
shared the machine for part of it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        33 of 33 items passed, 224 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS megrim_tag: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` now has a verdict. The committed abstract equals the one just
built, and no figure of the four committed Liberty views differs from the new
ones::

    pass views/megrim_tag.lef: equals build/handoff/megrim_tag.lef
    pass views/megrim_tag_ss.lib: 0 entries differ from build/handoff/megrim_tag_ss.lib

The own lines of the same run::

    PASS handoff: every view read back
    PASS trial: 424 of 424 block pins on 424 of 424 nets fully routed, 0 DRC violations,
      0 obstruction crossings
    PASS lib-compare: 4 mode and corner pairs, every port within 8.0 ps of the netlist
    PASS clock-slew ss: 6176 clock pins reported, all 538 clock nets annotated
    PASS clock-slew ff: 6176 clock pins reported, all 538 clock nets annotated
    PASS sim-four-state, scan-shift, vt-report (before and after), utilization

.. image:: signoff_6.png
   :width: 480

The database is that of ``signoff_6``: every one of the 13 stage DEFs has the
same sha256 as in ``signoff_6`` and ``repeat_1``, so the picture above stands
for this run too. ``signoff run --record`` wrote ``runs/signoff.csv`` without a
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_6`` (bf40dc8)
     - ``signoff_7`` (52508dd)
   * - Setup, SS, func / shift
     - +27.6 / +389.4 ps
     - +27.6 / +389.4 ps
   * - Hold, SS / FF
     - +28.0 / +10.0 ps
     - +28.0 / +10.0 ps
   * - Power on the workload
     - 49.92 mW
     - 49.92 mW
   * - IR drop, VDD
     - 1.82%
     - 1.82%
   * - Worst clock-pin slew, SS / FF
     - not reported
     - 78.0 ps (SRAM), 62.5 ps (flop) / 48.3 ps
   * - Hand-off views read back
     - 9 and the manifest
     - 13 and the manifest
   * - Routing trial
     - not run
     - 424 of 424 pins, 0 violations, 0 crossings
   * - ``rebuilt``
     - N/A
     - 5 of 5

The hand-off folder's manifest names commit 52508dd. Its views are those that
the integration notes describe: the abstract with M5 pin windows, Liberty
views of both modes at SS and FF with supply pins, the netlist, the SPEF of
both corners, the SDC of both modes and the scan chain files.

Not checked
-----------

- The own self-tests (``make own-selftest``) are not part of ``make signoff``.
  They passed in the working build of the same database, with the scripts of
  52508dd, each of the 24 broken inputs failing its check.
- The routing trial routes no supply.
