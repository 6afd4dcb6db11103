500 Times of the CI steps
=========================

``.ci/run`` was run on a clean clone of main (with an empty ``HOME``), on
the machine alone but for one other simulation. It stopped at the top's
mutation check, which missed its bar (19 of 30 drawn mutants caught, now
listed in ``signoff/pending``), so the later steps were run by hand in the
same clone, and the top's early run was repeated after its ``scan_out``
output delay was raised from 0 to 100 ps (run 202).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - own checks' failing inputs (floorplan, chains)
     - 1 s
     - both fail as they must
   * - flow at full size: shard synthesis to GDS and views, top synthesis
       to placement
     - about 11 minutes
     - done
   * - shard: lock, design, bench, mutants (beside the flow)
     - 7.5 minutes
     - PARTIAL; mutants 2 of 2 items passed in 368 s
   * - top: lock, design, bench, mutants
     - 15 minutes
     - mutants 19 of 30 (63%), control passed; 794 s
   * - function and flow together
     - about 29 minutes
     -
   * - floorplan check
     - 5 s
     - passes
   * - equivalence of both placed levels, and its failing input
     - 90 s
     - passes; the selftest fails at ``u_shard0.fill_valid``
   * - four-state reset
     - 1 s (the netlist run; the RTL run was up to date)
     - passes
   * - early sign-off, shard
     - 157 s
     - PARTIAL
   * - early sign-off, top
     - about 4 minutes
     - PARTIAL after the ``scan_out`` change

The whole came to about 37 minutes, against an aim of 30 and a limit of
180. The mutation checks are the longest part, and they run beside the
flow. The ``lock`` check reads N/A in a clone that has no locked files
beside it.
