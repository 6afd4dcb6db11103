619 Two more DRC draws over the top
==================================

Two further seeds of the top's DRC ran on the layouts of run 616 (the DEFs
of run 610), beside the release run 618 at 4 threads each:

.. code-block:: text

   signoff run signoff/mmp_top.toml --only drc --seed N -j 4 --out build/signoff/drc-mmp_top-seed-N

Seed 71 passed with 0 violations in 82 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4926 s
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
           note: 1143133 markers lie in 17 rules that stock blocks break too, and are not judged

Seed 83 did not finish. The deck had checked 276 of its 404 windows when
the CI trial of run 620 started beside it. That trial ran the top's routed
checks at 8 threads, the machine ran out of memory, and the kernel stopped
the draw first (it had been given the highest OOM score for this reason).
Its folder was set aside, unread. Seed 83 then ran again alone at 14
threads, on a fresh folder, and passed with 0 violations in 35 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2071 s
           note: 1158033 markers lie in 17 rules that stock blocks break too, and are not judged

``make -f scripts/drc_windows.mk drc-windows drc-map DRC_LEVEL=mmp_top`` over
the eleven draws:

.. code-block:: text

   layout 91e4afc65647 91fe976cf819 9996273e9bd8: union 1559 of 2016 windows
   drc map: across the edge of mmp_shard: 268 of 320 windows checked
   drc map: inside mmp_shard: 1048 of 1444 windows checked
   drc map: outside mmp_shard: 243 of 252 windows checked

.. image:: img/619-top-drc-windows.png

Seeds 71 and 83 added 104 windows to the 1,455 of run 616. The weighted
draw now adds about 50 windows a draw, so the remaining 457, of which 396 lie
inside the shards, were left unchecked by the deck at the top.
