release_5: release bars on the database of release 1.4
======================================================

``signoff run signoff/megrim_tag.toml --release`` on the database that
``make signoff`` built in run ``signoff_10``, in the same clone at commit
7b7c932 beside the locked limits, with its own output folder and an empty
``HOME``. Nothing was rebuilt between the two runs. With ``--release`` the
figures are also held to ``runs/signoff.csv``, which ``signoff_10`` had just
recorded::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS megrim_tag: 30 passed; not applicable: frozen, antenna, levels, faults

    figures: ... die_area_um2=19583 cell_area_um2=7708.9 power_mw=50.098 ...

.. image:: signoff_10.png
   :width: 480

The figures equal those of ``signoff_10``. The goals include the block's
1.2% share of the static drop (0.61%). The configuration lists no
project-specific fault, so ``faults`` had nothing to plant, and the kit has no
antenna rules. The clone held no ``signoff/pending``, and no item was open.
Release 1.4 is this database with the hand-off folder of ``signoff_10``
(``build/handoff/``). The run took 16 minutes 47 seconds while a CI run of the
same commit shared the machine.
