release_2: release bars on the database of release 1.1
======================================================

``signoff run signoff/megrim_tag.toml --release`` on the database that
``make signoff`` built from commit 52508dd in run ``signoff_7``, in the same
clone beside the locked limits, with its own output folder. Nothing was
rebuilt between the two runs. With ``--release`` the figures are also held to
``runs/signoff.csv``, which ``signoff_7`` recorded without a change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        33 of 33 items passed, 263 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS megrim_tag: 30 passed; not applicable: frozen, antenna, levels, faults

    figures: ... die_area_um2=19583 cell_area_um2=7890.3 power_mw=49.919 period_ns=0.891
             setup_slack_ns=0.027636 hold_slack_ns=0.009969 ...

.. image:: signoff_6.png
   :width: 480

The figures equal those of ``signoff_6`` and ``release_1``. Against
``release_1``, ``rebuilt`` now has a verdict, since the abstract and the
Liberty views are committed under ``views/``. The configuration lists no
project-specific fault, so ``faults`` had nothing to plant, and the kit has no
antenna rules. No item is pending, so ``signoff/pending`` does not exist.
Release 1.1 is this database with the hand-off folder of ``signoff_7``
(``build/handoff/``, commit 52508dd in its manifest). The run took 14 minutes
29 seconds.
