release_7: release bars on the layout of release 1.6
====================================================

``signoff run signoff/megrim_tag.toml --release`` with its own ``--out``, in
the first clone of ``repeat_6`` at commit 11b0004 beside the locked limits,
with an empty ``HOME``, right after that clone's ``make signoff`` had passed
whole and recorded ``runs/signoff.csv``. Nothing was rebuilt between the two
runs. Every stage of that clone's database has the DEF checksum of the
``signoff_12`` clone (``repeat_6``), so this is the layout of release 1.6.
With ``--release`` the figures are also held to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 166 s
    PASS  slack        33 of 33 items passed, 168 s
    PASS  clocks       13 of 13 items passed, 365 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS megrim_tag: 30 passed; not applicable: frozen, antenna, levels, faults

    figures: ... cell_area_um2=8039.7 power_mw=50.463 setup_slack_ns=0.05413
             hold_slack_ns=0.001147 ...

.. image:: signoff_12.png
   :width: 480

The figures equal those of ``signoff_12``. The goals include the block's
1.2% share of the static drop (0.78%), and the ``electrical`` check judged
the data limits of the configuration (150 ps, 48 loads). The configuration
lists no project-specific fault, so ``faults`` had nothing to plant, and the
kit has no antenna rules. The clone held no ``signoff/pending``, and no item
was open. The run took 10 minutes 35 seconds while the second clone built
its layout. Release 1.5's area and power goals are not signoff bars; they
are missed and stand in the README's open items.
