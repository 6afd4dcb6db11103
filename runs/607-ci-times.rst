607 CI on a clean clone, with the checks of each level started as it is built
=============================================================================

``make ci`` now starts the function checks beside the flow and each check of
a laid-out level as soon as that level is built, and writes each step's
verdict, start and length to ``build/ci_times.txt``. ``.ci/run`` was run on a
clean clone of commit ``6f9f9b0`` with an empty ``HOME``, beside the top's
IR runs and, from 02:46, the top's whole sign-off on eight cores. At 02:51
the machine had 2.3 GB of memory left, and the clone's run was stopped so
that the whole sign-off would not be killed for memory, as one attempt of it
had been at 02:37. The steps that had ended by then:

.. code-block:: text

   selftests passed from 02:16:25, 1 s
   flow-shard passed from 02:16:26, 718 s
   early-shard passed from 02:28:24, 624 s
   function passed from 02:16:26, 1623 s
   flow-top passed from 02:28:24, 1299 s
   bumps passed from 02:50:03, 1 s
   fourstate passed from 02:50:03, 3 s
   floorplan passed from 02:50:03, 5 s

.. list-table::
   :header-rows: 1

   * - step
     - before (stop 6 of the previous pass, steps in a row)
     - this clone, steps side by side
   * - function checks of both levels
     - about 29 minutes together with the flow
     - 27 min, beside the flow
   * - shard to GDS and views
     - part of the above
     - 12 min
   * - top to GDS
     - part of the above
     - 21.6 min, from the shard's end
   * - routed checks of both levels
     - 34 min (``make routed``, shard then top)
     - shard not ended after 23 min under the load above; top not run
   * - equivalence, early runs, floorplan, bumps, four-state
     - about 8 minutes in a row
     - early shard 10.4 min beside the top's flow; the rest not run
   * - whole
     - 74 min (stop 6)
     - not measured

The flow's critical path is the shard (12 min) and then the top (21.6 min
under load, 13 min alone in run 605), and the function checks end within it.
The routed checks of the top (with the shard's GDS in its grid check, 324 s
in run 606) then close the run, so about 50 to 60 minutes are expected on
an idle machine, against the aim of 30. The whole was not timed here.
