616 DRC over the top's windows
==============================

The sign-off's DRC checks 404 of the top's 2,016 windows of 10 um a run,
drawn with a weight on signal wire. The top's own metal (the spine between
the shard columns, its SRAMs, the M7 to M9 grid over the shards and the
abutments) is judged only there. This run gave the top eight further draws
and the sign-off's own draw again, on a rebuild of release 1.1.

The layouts were rebuilt by ``make top`` from a clean build folder on a
newly laid machine, in 18 min 42 s. The routed DEFs have the checksums of
run 610 (MD5 ``a9955728`` for the shard, ``733fcd7f`` for the top), so the
flow repeats exactly across machines. The draws ran three at a time on five
cores each:

.. code-block:: text

   signoff run signoff/mmp_top.toml --only drc [--seed N] -j 5 --out build/signoff/drc-mmp_top-...

Seeds 3652, 15499, 6433, 7895 and 8905 had been chosen before release 1.1 to
add new windows on an estimate of the wire in each window. Seeds 31, 47 and
59 were taken with no plan. The draw without a seed is the one that every
whole sign-off of the top makes.

Every draw passed with 0 violations, each in 64 to 77 minutes:

.. code-block:: text

   draw     verdict                               stock markers
   default  PASS drc 3 of 3 items passed, 3870 s  1130077 in 17 rules
   3652     PASS drc 3 of 3 items passed, 3940 s  1156452 in 17 rules
   15499    PASS drc 3 of 3 items passed, 4122 s  1152096 in 17 rules
   6433     PASS drc 3 of 3 items passed, 4013 s  1140366 in 17 rules
   7895     PASS drc 3 of 3 items passed, 3906 s  1139496 in 17 rules
   8905     PASS drc 3 of 3 items passed, 3892 s  1146232 in 16 rules
   31       PASS drc 3 of 3 items passed, 4451 s  1148753 in 17 rules
   47       PASS drc 3 of 3 items passed, 4622 s  1140894 in 17 rules
   59       PASS drc 3 of 3 items passed, 4571 s  1133659 in 17 rules

``make -f scripts/drc_windows.mk drc-windows DRC_LEVEL=mmp_top`` placed every
window file of every draw and gave the union:

.. code-block:: text

   run  verdict  placed  unplaced  new  union
   build/signoff/drc-mmp_top-default  pass  404  0  404  404
   build/signoff/drc-mmp_top-seed-3652  pass  404  0  210  614
   build/signoff/drc-mmp_top-seed-15499  pass  404  0  185  799
   build/signoff/drc-mmp_top-seed-6433  pass  404  0  159  958
   build/signoff/drc-mmp_top-seed-7895  pass  404  0  142  1100
   build/signoff/drc-mmp_top-seed-8905  pass  404  0  125  1225
   build/signoff/drc-mmp_top-seed-31  pass  404  0  95  1320
   build/signoff/drc-mmp_top-seed-47  pass  404  0  72  1392
   build/signoff/drc-mmp_top-seed-59  pass  404  0  63  1455
   layout 91e4afc65647 91fe976cf819 9996273e9bd8: union 1455 of 2016 windows

``drc-map`` (``scripts/drc_map.py``) drew the windows checked in green, with
the shards and the top's SRAMs outlined, and counted them by place:

.. code-block:: text

   drc map: across the edge of mmp_shard: 251 of 320 windows checked
   drc map: inside mmp_shard: 962 of 1444 windows checked
   drc map: outside mmp_shard: 242 of 252 windows checked

.. image:: img/616-top-drc-windows.png

The spine and the die's edges, where the top has all of its own cells, are
checked in 242 of their 252 windows. Inside the shards, where the top adds
only its M7 to M9 grid over the shard's own layout, two thirds are checked,
and the shard's layout itself was checked in all 441 of its windows (run
614). The weighted draw adds fewer new windows with each seed (63 for the
last), so 561 windows, most of them over the shards, remain unchecked by the
deck at the top.

Reading the window files now runs side by side (``--jobs``, 8 by default):
nine draws took 8 minutes on 14 processes, where one draw alone had taken
about 7.
