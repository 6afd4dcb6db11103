608 Release runs of both levels
===============================

``signoff run NAME.toml --release`` applies the release bars: nothing may
stand open, and the main figures are compared with ``runs/signoff.csv``. Both
were run on the layouts that passed their whole sign-off (the shard of run
600, the top of run 605), one after the other, with an empty
``signoff/pending``: the top from commit ``aae8cbd`` and the shard from
``2ec9eca``, whose sign-off inputs are the same.

Top
---

``signoff run signoff/mmp_top.toml -j 8 --release``, 69 min 22 s:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 913 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  lvs          7 of 7 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1731 s
   PASS  mutants      2 of 2 items passed, 3420 s
   PASS  drc          3 of 3 items passed, 4154 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure lay within 2% of the record that run 606 wrote (setup +1.2 ps,
hold +5.6 ps, 642.8 mW).

Shard
-----

``signoff run signoff/mmp_shard.toml -j 12 --release``, 37 min 57 s on the
otherwise idle machine:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  slack        72 of 72 items passed, 1282 s
   PASS  gatesim      24 of 24 items passed, 1333 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmp_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within 2% of the record of run 600 (setup +17.0 ps, hold
+15.5 ps, 136.9 mW).

Both runs pass the release bars. DRC checked the deck's samples of windows,
as in the whole runs, and no ``make signoff`` from a clean checkout was run
before them.

