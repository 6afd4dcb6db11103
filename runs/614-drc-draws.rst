614 DRC over the shard's windows
================================

The sign-off's DRC checks a fifth of a die's 10 um windows a run, drawn with
a weight on the windows that hold the most signal wire, so windows over the
SRAMs, which the deck sees as their pins only, are seldom drawn. The shard's
``drc`` check was run alone with further seeds on the routed layout of release
1.0 (the build of run 610, whose DEF and GDS checksums the runs report),
two at a time on five or six cores each:

.. code-block:: text

   signoff run signoff/mmp_shard.toml --only drc --seed N -j 5 --out build/signoff/drc-mmp_shard-seed-N

The seeds were chosen ahead of the runs so that each would add windows not yet
covered, from the draw that the report describes (a fixed function of the
design's name, the seed and the window, weighted by wire). The windows that a
run checked were read afterwards from its window files by
``scripts/drc_windows.py`` (``make -f scripts/drc_windows.mk drc-windows``),
which places each window by where its small shapes lie and holds the count to
the one in the report. Every run placed all 89 of its windows.

Every draw passed, each with 0 violations and 75,939 to 82,429 markers in the
rules that stock blocks break too. A draw took 10 to 18 minutes.

.. code-block:: text

   run  verdict  placed  unplaced  new  union
   build/signoff/mmp_shard  pass  89  0  89  89
   build/signoff/drc-mmp_shard-seed-10531  pass  89  0  64  153
   build/signoff/drc-mmp_shard-seed-109685  pass  89  0  45  198
   build/signoff/drc-mmp_shard-seed-12575  pass  89  0  31  229
   build/signoff/drc-mmp_shard-seed-140187  pass  89  0  26  255
   build/signoff/drc-mmp_shard-seed-14944  pass  89  0  26  281
   build/signoff/drc-mmp_shard-seed-149913  pass  89  0  20  301
   build/signoff/drc-mmp_shard-seed-15504  pass  89  0  13  314
   build/signoff/drc-mmp_shard-seed-16685  pass  89  0  15  329
   build/signoff/drc-mmp_shard-seed-17299  pass  89  0  13  342
   build/signoff/drc-mmp_shard-seed-18112  pass  89  0  11  353
   build/signoff/drc-mmp_shard-seed-181287  pass  89  0  10  363
   build/signoff/drc-mmp_shard-seed-18327  pass  89  0  5  368
   build/signoff/drc-mmp_shard-seed-20845  pass  89  0  7  375
   build/signoff/drc-mmp_shard-seed-21034  pass  89  0  7  382
   build/signoff/drc-mmp_shard-seed-25603  pass  89  0  2  384
   build/signoff/drc-mmp_shard-seed-2690  pass  89  0  4  388
   build/signoff/drc-mmp_shard-seed-2937  pass  89  0  2  390
   build/signoff/drc-mmp_shard-seed-2955  pass  89  0  6  396
   build/signoff/drc-mmp_shard-seed-3316  pass  89  0  3  399
   build/signoff/drc-mmp_shard-seed-37426  pass  89  0  4  403
   build/signoff/drc-mmp_shard-seed-39479  pass  89  0  3  406
   build/signoff/drc-mmp_shard-seed-5004  pass  89  0  8  414
   build/signoff/drc-mmp_shard-seed-5471  pass  89  0  4  418
   build/signoff/drc-mmp_shard-seed-55184  pass  89  0  4  422
   build/signoff/drc-mmp_shard-seed-73023  pass  89  0  4  426
   build/signoff/drc-mmp_shard-seed-80852  pass  89  0  0  426
   build/signoff/drc-mmp_shard-seed-8947  pass  89  0  3  429
   build/signoff/drc-mmp_shard-seed-9270  pass  89  0  6  435
   layout 1ca30dbe2987 9b36edeb8368: union 435 of 441 windows

The first row is the whole sign-off of run 610 (seed 0). The 28 further seeds
were 2937, 3316, 80852, 14944, 2955, 17299, 109685, 9270, 10531, 5004, 39479,
140187, 15504, 181287, 18112, 18327, 20845, 149913, 5471, 12575, 16685,
55184, 8947, 21034, 37426, 73023, 2690 and 25603.

The seeds were planned to cover all 441 windows, but in 19 of the 28 runs the
draw took one window (two in one run) other than the plan's, near the cut-off
of the weighted draw, because the plan's wire count per window was an
estimate. Six windows stayed unchecked: (0,2), (6,4), (6,5), (6,7), (7,8) and
(14,11), counted in columns and lines of 10 um from the lower left corner.
Seeds 314790 and 301022 were then chosen to draw these six well inside the
cut-off. Both passed (75,429 and 77,360 stock markers, 0 violations), and
their windows include all six:

.. code-block:: text

   build/signoff/drc-mmp_shard-seed-314790  pass  89  0  89  89
   build/signoff/drc-mmp_shard-seed-301022  pass  89  0  62  151

All 31 runs read together (the whole sign-off of run 610 and 30 further
draws, every one passing):

.. code-block:: text

   layout 1ca30dbe2987 9b36edeb8368: union 441 of 441 windows

Every window of the shard has now been checked by the deck at least once.


The top was not drawn again: its 404 windows of run 610 are all that the deck
has checked of its 2,016.
