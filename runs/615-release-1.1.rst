615 Release 1.1: make signoff with the release bars from a clean checkout
========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``09417f9`` with an empty build folder. It rebuilt both levels and the
hand-off in 37 min 41 s (the plain mode files and their check now take part
of that), and the rebuilt routed DEFs have the checksums of run 610 (shard
``a9955728``, top ``733fcd7f``). The checkout was left unmodified. The whole
target took 107 min 55 s and failed on the top, whose run stopped at the
``design`` check:

.. code-block:: text

   bumps passed from 20:25:18, 1 s
   fourstate passed from 20:25:18, 3 s
   final-checks passed from 20:25:18, 143 s
   equivalence passed from 20:25:18, 165 s
   flat-timing passed from 20:25:18, 283 s
   shard-bist passed from 20:25:18, 2343 s
   shard passed from 20:25:18, 3184 s
   top FAILED from 21:18:22, 820 s
   top-bist passed from 21:18:22, 1030 s

   FAIL  design       13 of 14 items passed, 128 s
           fail bench/runs: 13 runs (at most 12)

The sign-off allows twelve bench runs a level, and the top had gained a
thirteenth (the BIST fault in all 84 macros beside the one in shard 1). The
top's run was stopped there. Commit ``0ffd72b`` takes the shard 1 run off the
top's list, where the all-macro run covers it, and it stays in the hand-off's
runs on the final netlists. Nothing that the shard's run reads changed.

Shard
-----

``signoff run signoff/mmp_shard.toml --release -j 8``, inside the target,
53 min 4 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2353 s
   PASS  mutants      2 of 2 items passed, 2917 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmp_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +17.0 ps, hold +15.5 ps and 136.9 mW as in run 610. Mutants 29 of 30
(28 in run 610) and 18 of 20 in control logic.

Top
---

``signoff run signoff/mmp_top.toml --release -j 8`` on the same build folder
after ``git pull`` of commit ``a562076``, alone beside the last DRC draws of
run 614:

75 min 3 s:

.. code-block:: text

   PASS  design       14 of 14 items passed, 76 s
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 3663 s
   PASS  drc          3 of 3 items passed, 4488 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +1.2 ps, hold +5.6 ps, 642.8 mW and IR 1.53% as in run 610. ``levels``
was judged on the shard's release pass above. Mutants 26 of 30, exactly the
bar of 85%, and 19 of 20 in control logic (18 in run 610). Survivor 13 (in
``firm_membership.sv``, the membership macro's address during a configuration
read) was not set aside this time, as in the repeat run of release 1.0, and
no test for it was written. Survivors 4, 16 and 22 are those of run 613;
control survivor 103 of run 610 is now caught.

The BIST power configurations of both levels, equivalence, the four-state
reset, the final checks, flat timing, the bump comparison and the hand-off's
own checks (views, chains, BIST tables and the 16 plain constraint sessions)
passed inside the target.
