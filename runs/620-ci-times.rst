620 CI with the checks off the critical path at a lower priority
================================================================

CI's critical path is the shard's flow, the top's flow and the top's routed
checks. On the clean clone of commit ``00c477c`` it took 2,634 s, with the
top's flow at 1,104 s against 869 s alone (run 611), because the function
checks (sign-off's default threads) and the shard's routed checks ran beside
it. Commit ``147b485`` runs those steps and the shard's early run under
``nice -n 10``. Every trial below ran ``.ci/run`` on a fresh clone with an
empty ``HOME``.

The first trial also gave the top's routed checks 8 threads, since their
routing check splits into tiles and ended last. The machine ran out of
memory ten minutes into those checks. The kernel first stopped a DRC draw of
run 619 that ran beside it, and then one of the routing check's tile jobs,
at 10.5 GB:

.. code-block:: text

   Out of memory: Killed process 24620 (openroad.bin) total-vm:10899968kB, anon-rss:10476540kB
   ERROR routing      5 of 6 items passed, 455 s
           error rules: openroad exited with -9

At 4 threads the tiles stay within the memory, so the top's routed checks
keep 4. A second trial was discarded: the first trial's shard routed check,
still running when its clone was removed and cloned again at the same path,
wrote its report into the new clone's folder, and the new run refused that
folder. The third trial ran on a new path with nothing else on the machine:

.. code-block:: text

   selftests passed from 10:43:36, 1 s
   flow-shard passed from 10:43:37, 442 s
   early-shard passed from 10:50:59, 295 s
   function passed from 10:43:37, 1388 s
   flow-top passed from 10:50:59, 1073 s
   equivalence passed from 11:08:52, 168 s
   early-top passed from 11:08:52, 173 s
   routed-shard passed from 10:50:59, 1678 s
   routed-top passed from 11:08:52, 964 s
   ci: passed in 2480 s

.. list-table::
   :header-rows: 1

   * - step
     - ``00c477c``
     - first trial (beside a DRC draw)
     - third trial
   * - shard flow
     - 458 s
     - 459 s
     - 442 s
   * - top flow
     - 1,104 s
     - 915 s
     - 1,073 s
   * - top routed checks
     - 1,071 s
     - stopped, out of memory
     - 964 s
   * - whole
     - 2,634 s
     - failed
     - 2,480 s

CI passed in 41 min, 2.6 min less than before, and memory peaked at 30 GB.
The top's flow varied by 158 s between the two trials, more than the change
gained, so the lower priority is not shown to be the cause. The aim of 30
minutes is still missed by 11 minutes. The flows keep their thread counts,
since the signed-off layouts repeat exactly only at those counts.
