606 Whole sign-off of the top, the hierarchy judged as one
==========================================================

The whole ``signoff run signoff/mmp_top.toml -j 8 --record`` was made on the
top layout of run 605 (commit ``674c824``, rebuilt from its power grid on)
from commit ``c302359``, with the testbench of commit ``4438717``, which states and checks the firm
path and BIST timing. The shard's ``[[macro]]`` now names its GDS, so
``levels`` read the shard's own SIGNOFF PASS of run 604 on the same GDS and
RTL, power and IR counted each shard's 136.9 mW, and DRC ran on the GDS with
the shards' layout in it. It took 62 min 52 s on eight cores, with a shard
DRC sample on two more beside it. The verdict is SIGNOFF PASS.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 930 s
   PASS  lvs          7 of 7 items passed, 1279 s
         note: traced to their pins, and not checked inside: mmp_shard
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  clocks       44 of 44 items passed, 2320 s
   PASS  mutants      2 of 2 items passed, 2997 s
   PASS  drc          3 of 3 items passed, 3762 s
         note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
         mmp_shard build/signoff/mmp_shard/report.json says PASS
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Three earlier starts of this run ended without a verdict. The first was made
with ``--release --record``, which the command refuses ("CI and releases
compare figures with the record"). The second was stopped when the firm path
check was ready, so that the run would read it, and found the top's mutation
row in ``signoff/pending``, which would have failed once nothing stood under
it; the row was given its 'tool:' reason and the run started again. That
third start was killed for memory eight minutes in, beside a CI clone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 603
     - run 606
   * - setup slack at SS, hold slack at FF
     - +9.9 ps, +5.8 ps
     - +1.2 ps, +5.6 ps
   * - clock-pin slew at TT, port-register skew (clk, SS)
     - 43.6 ps, 19.7 ps
     - 44.3 ps, 15.2 ps
   * - IR drop VDD, VSS (top's share 2.0%)
     - 1.60%, 1.85% without the shards
     - 1.53%, 1.47% with the four shards
   * - power at TT, fill workload
     - 95.2 mW without the shards
     - 642.8 mW with the shards
   * - mutants caught, all and control
     - 24 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - lines and branches covered
     - 98.9%, 95.4%
     - 98.9%, 95.4%
   * - placed cells of the top, of the hierarchy
     - 60,861
     - 60,014; 509,378 with the four shards
   * - ``levels``
     - N/A (the shard was a black box)
     - PASS
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS

The mutation survivors are a count limit of all ones (4), the membership
address while its macro is disabled (13), the configuration bridge's orphan
absorbed by the AXI reset (16), a lookup macro's enable during BIST (22),
and three BIST collar mutants in control logic. Mutants 0 (firm FIFO head)
and 29 (BIST settle counter) are caught by the checks added for the firm path
and BIST timing. The row that listed the top's mutation score in
``signoff/pending`` covered nothing in this run and was removed.

Not run here: the release bars (run 608), and a ``make signoff`` from a clean
checkout. DRC checked the deck's sample of 404 of the top's 2,016 windows.
