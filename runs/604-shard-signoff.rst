604 Whole sign-off of the shard with the gate-level testbench
=============================================================

The whole ``signoff run signoff/mmp_shard.toml -j 8`` was made on the routed
shard of run 600 (the shard's layout scripts and RTL have not changed since),
with the testbench of run 602, which judges nothing before the first reset and
fails a run that rests on an unwritten table entry. It took 53 min 46 s with
eight cores, beside the top's layout runs. The verdict is SIGNOFF PASS, which
the top's ``levels`` check needs on this GDS and RTL.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 1014 s
   PASS  slack        72 of 72 items passed, 1590 s
   PASS  gatesim      24 of 24 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 2202 s
         note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2419 s
   PASS  mutants      2 of 2 items passed, 2693 s
   PASS  clocks       20 of 20 items passed, 3212 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmp_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 600 (and 602 for the bench)
     - run 604
   * - setup slack at SS, hold slack at FF
     - +17.0 ps, +15.5 ps
     - +17.0 ps, +15.5 ps
   * - gate simulation
     - 0 of 24 (600), 24 of 24 (602)
     - 24 of 24
   * - mutants caught, all and control
     - 29 of 30, 18 of 20 (600); 28 of 30, 18 of 20 (602)
     - 28 of 30, 18 of 20
   * - lines and branches covered
     - 98.9%, 97.7%
     - 98.9%, 97.7%
   * - IR drop, VDD and VSS (limit 0.5% at this level)
     - 0.24%, 0.25%
     - 0.24%, 0.25%
   * - clock-pin slew at TT, port-register skew
     - within limits
     - 47.9 ps, 17.4 ps
   * - power at TT, fill workload
     - 136.9 mW
     - 136.9 mW
   * - verdict
     - SIGNOFF FAIL (gatesim)
     - SIGNOFF PASS

The three survivors of the mutation check are an inverted reset of a BIST
collar that the threshold flag absorbs (9), the fresh-window choice of a delta
counter whose saturated sum equals the fresh one on the bench's inputs (21)
and a BIST run request held while finish is set (98, control). DRC ran on the
deck's sample of 89 of the shard's 441 windows, as in run 600.
