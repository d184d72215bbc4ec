handshake_1: a held request is not carried out again after a core reset
=========================================================================

A write that the core had carried out and the port had acknowledged was
carried out a second time when a core reset came while ``reg_req`` was still
high. The ``cfg_clk`` half of the handshake stayed in ``ACKED`` with
``req_level`` high through the reset, the core cleared its acknowledge in
reset, and its start condition fired again on the same level once it left
reset. ``CTRL.run`` then read 1 after the reset, a low half left
``STATUS.staged`` set, and a committing high half set ``STATUS.error``. The
window opens with the acknowledge and grows by one ``cfg_clk`` cycle for
each cycle that the host holds ``reg_req``.

The bench's ``reset_core_xfer`` run held ``reg_req`` 2 cycles and repeated
only ``THRESHOLD`` writes, whose repeat writes the same value, so it could not
see the fault. The locked bench of this release ends that run with a sweep
(task ``held_reset_access``): ``CTRL`` = 1, a low half and a committing high
half of ``WEIGHT_RAM`` word 60, each with ``reg_req`` held 6 cycles after
``reg_ack`` and a minimum core reset 0 to 8 cycles after the acknowledge,
then ``CTRL``, ``STATUS`` and the word checked.

Commit c878f29 makes ``ACKED`` lower ``req_level`` when ``core_rst_seen`` is
set, as ``WAIT`` already did for an outstanding request, and wait on for
``reg_req`` to fall. The level falls at most 3 ``cfg_clk`` cycles after
``core_rst_n`` falls, and the core leaves reset no sooner than 4 cycles after
it falls, so the core never sees the level high after its reset. The mirror
case, an acknowledge high before a port reset, was already refused, since
``IDLE`` launches a request only with the acknowledge low.

Runs
----

``signoff run signoff/megrim_tag.toml --only lock,design,bench`` with the new
bench, on the RTL of e0cee2e and then of c878f29::

    e0cee2e  FAIL  bench   15 of 16 items passed, 27 s
             fail run/test=reset_core_xfer: BENCH FAIL cand_ready high at a
             candidate boundary with CTRL.run clear (at 73223.271 ns, core
             cycle 82181)
    c878f29  PASS  bench   16 of 16 items passed, 28 s

On c878f29 ``--only lock,design,bench,coverage,mutants`` passed: lines 526 of
526 and branches 221 of 221, mutants 30 of 30 and 20 of 20 in control logic,
one of each proved equivalent. The same ``reset_core_xfer`` run built at three
lanes (``-DMEGRIM_LANES=3``, as ``make sim-lanes3`` builds) fails on the RTL
of e0cee2e with the same message at the same time, and passes on c878f29.
``make sim-lanes3`` passes on c878f29 (1,296 and 1,361 cycles).

The bench on the synthesized and final netlists of the new layout is in
``signoff_12`` (``gatesim``, every run from three random starts and from all
ones).
