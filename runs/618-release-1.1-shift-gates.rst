618 Release 1.1 signed off again with the shift clock gates in the hand-off
=========================================================================

Run 615 signed off release 1.1 at commit ``a562076``. The hand-off then gained
``shift_gates.sdc`` and its check (run 617), which no release run had built.
``make signoff SIGNOFF_FLAGS=--release`` therefore ran again, on a fresh clone
of commit ``00c477c`` with an empty build folder. The clone had no lock
folder beside it, as a new user's would not, so the sign-off marked ``lock``
not applicable. The same two configurations at the same commit, run with
``--only lock`` in the project's working copy beside the lock, passed ``lock``
(2 of 2 items at both levels).

The target exited 0 after 160 min 28 s and left the checkout unmodified.
It took longer than run 615 (108 min) because two of the top's DRC draws of
run 619 ran beside it at 4 threads each. The routed DEFs have the checksums of
run 610 (shard ``a9955728``, top ``733fcd7f``).

.. code-block:: text

   bumps passed from 07:20:25, 1 s
   equivalence passed from 07:20:25, 183 s
   fourstate passed from 07:20:25, 2 s
   final-checks passed from 07:20:25, 207 s
   shard-bist passed from 07:20:25, 2168 s
   shard passed from 07:20:25, 3266 s
   flat-timing passed from 07:20:25, 365 s
   top passed from 08:14:51, 4191 s
   top-bist passed from 08:14:51, 917 s

Shard, ``signoff run signoff/mmp_shard.toml --release -j 8``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2770 s
   PASS  exceptions   3 of 3 items passed, 3251 s
   PASS  clocks       20 of 20 items passed, 3253 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmp_shard: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/mmp_top.toml --release -j 8``, after the shard's
pass:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 3347 s
   PASS  drc          3 of 3 items passed, 4177 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 615
     - run 618
   * - setup, shard and top
     - +17.0 ps, +1.2 ps
     - +17.0 ps, +1.2 ps
   * - hold, shard and top
     - +15.5 ps, +5.6 ps
     - +15.5 ps, +5.6 ps
   * - IR, shard and top (fill)
     - 0.25%, 1.53%
     - 0.25%, 1.53%
   * - power, whole block
     - 642.8 mW
     - 642.8 mW
   * - mutants, shard
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - mutants, top
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The top's survivors are 4, 13, 16 and 22 again, as in run 615. Survivor 13
(the membership SRAM's address while the SRAM is disabled) was again not set
aside, so the score stands exactly at the bar of 26.

Inside the target, the hand-off's checks passed: the 16 plain constraint
sessions within 0.5 ps of the project's, and the shift timing with
``shift_gates.sdc`` at the slacks of run 617 (shard SS setup 900.908 ps and
hold 45.762 ps, top FF hold 10.811 ps, no endpoint left unconstrained).

The delivered Liberty views were also read for the scan ports, since the
shift paths inside a level do not appear in them. Every ``scan_in`` and
``scan_en`` pin of both levels' SS and FF views has setup and hold arcs to
its clock, and every ``scan_out`` has a clock-to-output arc, so a chip-level
timer sees each chain's ends.
