release_6: release bars on the database of release 1.5
======================================================

``signoff run signoff/megrim_tag.toml --release --out build/signoff_release``
on the database that ``make signoff`` built in run ``signoff_11``, in the same
clone at commit 7d01110 beside the locked limits, with an empty ``HOME``.
Nothing was rebuilt between the two runs. With ``--release`` the figures are
also held to ``runs/signoff.csv``, which ``signoff_11`` had just recorded::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS megrim_tag: 30 passed; not applicable: frozen, antenna, levels, faults

    figures: ... die_area_um2=19583 cell_area_um2=8052.1 ...

.. image:: signoff_11.png
   :width: 480

The figures equal those of ``signoff_11``. The goals include the block's
1.2% share of the static drop (0.57%), and the ``electrical`` check judged
the data limits of the configuration (150 ps, 48 loads). The configuration
lists no project-specific fault, so ``faults`` had nothing to plant, and the
kit has no antenna rules. The clone held no ``signoff/pending``, and no item
was open. Release 1.5 is this database with the hand-off folder of
``signoff_11`` (``build/handoff/``), the spare cell table among its views.
The run took 14 minutes 7 seconds while the clone's own checks shared the
machine. The release's area and setup goals are not signoff bars; they are
missed and stand in the README's open items.
