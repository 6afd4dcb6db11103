611 CI on a clean clone, alone on the machine
=============================================

``.ci/run`` was run with an empty ``HOME`` on a fresh clone of commit
``4651d66``, with nothing else running. It passed in 2,156 s (35.9 min).
Memory in use peaked at 40 GB of 47 during the routed checks.

.. code-block:: text

   selftests passed from 10:06:11, 1 s
   flow-shard passed from 10:06:12, 421 s
   early-shard passed from 10:13:13, 288 s
   function passed from 10:06:12, 1115 s
   flow-top passed from 10:13:13, 869 s
   bumps passed from 10:27:42, 1 s
   fourstate passed from 10:27:42, 2 s
   floorplan passed from 10:27:42, 4 s
   equivalence passed from 10:27:42, 144 s
   early-top passed from 10:27:42, 148 s
   routed-shard passed from 10:13:13, 1290 s
   routed-top passed from 10:27:42, 865 s

.. list-table::
   :header-rows: 1

   * - step
     - run 607 (beside the top's whole sign-off, stopped)
     - run 611 (alone)
   * - shard flow to GDS and views
     - 718 s
     - 421 s
   * - top flow to GDS
     - 1,299 s
     - 869 s
   * - function checks of both levels
     - 1,623 s
     - 1,115 s
   * - routed checks, shard and top
     - not ended, not run
     - 1,290 s, 865 s
   * - whole
     - not measured
     - 2,156 s

The critical path is the shard's flow, the top's flow and the top's routed
checks (421 + 869 + 865 s). The shard's routed checks end seven minutes
before the top's, and the function checks end well inside the path. The run
misses the aim of 30 minutes by about six. The flows keep their fixed thread
counts, because the signed-off layouts are repeated exactly only at those
counts, so the time was left as it is.
