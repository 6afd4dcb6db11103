610 make signoff from a clean checkout
=====================================

``make signoff`` was run in a fresh clone of commit ``4651d66`` with an empty
build folder, on eight cores for each whole run. It rebuilt both levels from
the RTL to GDS and their hand-off, then ran the shard's whole sign-off and,
on its pass, the top's, with the BIST power configurations of both levels,
the bump comparison, equivalence, the four-state reset, the final checks and
flat timing beside them. It ended with exit status 0 after 124 min 35 s. Both
levels gave SIGNOFF PASS, the top's ``levels`` check read the shard's pass of
the same run, and every one of the project's own checks and their selftests
passed.

.. code-block:: text

   bumps passed from 08:13:36, 1 s
   fourstate passed from 08:13:36, 2 s
   final-checks passed from 08:13:36, 124 s
   equivalence passed from 08:13:36, 125 s
   flat-timing passed from 08:13:36, 228 s
   shard-bist passed from 08:13:36, 1629 s
   shard passed from 08:13:36, 2609 s
   top-bist passed from 08:57:05, 819 s
   top passed from 08:57:05, 3710 s

The clone started at 07:54:20, so synthesis, layout, views and hand-off of
both levels took 19 min 16 s.

Shard
-----

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1191 s
   PASS  gatesim      24 of 24 items passed, 1367 s
   PASS  ir           2 of 2 items passed, 1593 s
   PASS  drc          3 of 3 items passed, 1603 s
         note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2118 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmp_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   PASS  slack        84 of 84 items passed, 770 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  lvs          7 of 7 items passed, 1206 s
         note: traced to their pins, and not checked inside: mmp_shard
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  mutants      2 of 2 items passed, 3032 s
         note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's
         idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 3701 s
         note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuilt layouts are the signed-off ones: the routed DEFs of both levels
have the same checksums as those of runs 600 and 605 in the working tree, so
the flow repeats exactly at its fixed thread counts. Every figure equals the
earlier whole runs except the top's mutation score. The command now sets
mutant 13 (a lookup macro's address while it is disabled) aside and draws
another, which the testbench catches.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 604 and 606
     - run 610
   * - setup at SS, hold at FF, shard
     - +17.0 ps, +15.5 ps
     - +17.0 ps, +15.5 ps
   * - setup at SS, hold at FF, top
     - +1.2 ps, +5.6 ps
     - +1.2 ps, +5.6 ps
   * - IR drop VDD, VSS, shard and top (fill workload)
     - 0.24%, 0.25%; 1.53%, 1.47%
     - 0.24%, 0.25%; 1.53%, 1.47%
   * - IR drop VDD, VSS, shard and top (BIST)
     - 0.23%, 0.25%; 1.49%, 1.44%
     - 0.23%, 0.25%; 1.49%, 1.44%
   * - power at TT, shard and top (fill; BIST)
     - 136.9 mW, 642.8 mW; 133.8 mW, 625.9 mW
     - 136.9 mW, 642.8 mW; 133.7 mW, 625.5 mW
   * - mutants caught, all and control, top
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - mutants caught, all and control, shard
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - flat timing, setup and hold, worst shard-port offset
     - +3.6 ps, +10.9 ps, +27.1 ps
     - +3.6 ps, +10.9 ps, +27.1 ps
   * - ``make signoff``
     - not run
     - 124 min 35 s, exit 0

The shard's BIST power fell from 133.79 to 133.68 mW because the testbench's
BIST run gained the timing checks through the TAP after run 603. The figure
that the top's BIST configuration gives each shard was set to 133.68 mW in
the same commit.

A first attempt, from commit ``cd7abdb``, stopped the top's BIST
configuration after 499 s on "there is no file
build/signoff/mmp_shard/report.json". That configuration includes the top's,
whose shard ``[[macro]]`` reads the shard's whole report, and the step waited
only for the shard's BIST run. The step now waits for the shard's whole run
as well. The attempt's shard run had passed (49.5 min) and its layouts were
the same, so the top's whole run was stopped five minutes in and the clean
run started again from the fixed commit.

Not covered by this run: DRC outside the deck's sampled windows (89 of 441
in the shard, 404 of 2,016 in the top), and the release bars, which were
last applied in run 608 to the same layouts.
