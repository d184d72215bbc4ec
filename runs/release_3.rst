release_3: release bars on the database of release 1.2
======================================================

``signoff run signoff/megrim_tag.toml --release`` on the database that
``make signoff`` built from commit 06d8880 in run ``signoff_8``, in the same
clone beside the locked limits, with its own output folder and an empty
``HOME``. Nothing was rebuilt between the two runs. With ``--release`` the
figures are also held to ``runs/signoff.csv``, which ``signoff_8`` had just
recorded::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        33 of 33 items passed, 246 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS megrim_tag: 30 passed; not applicable: frozen, antenna, levels, faults

    figures: ... die_area_um2=19583 cell_area_um2=7897.2 power_mw=50.272 period_ns=0.891
             setup_slack_ns=0.031014 hold_slack_ns=0.010384 ...

.. image:: signoff_8.png
   :width: 480

The figures equal those of ``signoff_8``. The configuration lists no
project-specific fault, so ``faults`` had nothing to plant, and the kit has no
antenna rules. The clone held no ``signoff/pending``. The one row that the
later commits add there is the project's own (``lib-compare``), which no
signoff check reads, and a run of ``--release`` with that row on the
development build of the same databases passed alike. Release 1.2 is this
database with the hand-off folder of ``signoff_8`` (``build/handoff/``, commit
06d8880 in its manifest). The run took 14 minutes 30 seconds.
