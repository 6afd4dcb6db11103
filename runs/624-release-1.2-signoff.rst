624 Release 1.2: the top's record and the release runs
=====================================================

Run 623 left the top's whole sign-off one item short: ``record`` held the
count of excepted endpoints from before the TAP's mends (6,128 against
6,152). This run recorded that figure in a run of its own, then rebuilt both
levels and their hand-off from a clean checkout and signed them off with the
release bars.

Record
------

``--record`` may not be combined with ``--release``, which compares with the
record:

.. code-block:: text

   $ signoff run signoff/mmp_top.toml --release --record -j 8 --out build/signoff/mmp_top
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The count was then recorded alone, on run 623's routed top (DEF MD5
``e86d00f2``):

.. code-block:: text

   $ signoff run signoff/mmp_top.toml --only exceptions --record -j 8 --out build/signoff/record_top_exc
   PASS  exceptions   3 of 3 items passed, 2568 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: exceptions=16 excepted_endpoints=6152 max_delays_ns=0.909

Run 623's attempt at the same command had been stopped at 38 minutes; this
one took 43. ``runs/signoff.csv`` now holds 6,152, and ``mmp_top:record``
left signoff/pending (commit ``9ece731``).

Top BIST power
--------------

The top's BIST configuration had not run on the 1.2 layouts. On run 623's
layouts, with the shard's whole report of run 623:

.. code-block:: text

   $ signoff run signoff/mmp_top-bist.toml --only power,ir -j 2 --out build/signoff/mmp_top-bist
   PASS  power        5 of 5 items passed, 668 s
   PASS  ir           2 of 2 items passed, 1293 s
   figures: power_mw=624.98

IR drop 1.49% on VDD and 1.44% on VSS (at most 2%). The configuration counts
each shard at 133.68 mW, the shard's BIST figure of run 610; the shard's own
BIST configuration gave 133.64 mW on the 1.2 layout (run 623).

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``9ece731`` under ``/var/cache``, with an empty build folder; beside it ran only the
probes of the last section and two runs of the unit benches. It rebuilt release 1.1 in its
worktree (both DEFs held to run 610's checksums: OK), then both levels of
1.2, whose routed DEFs carry run 623's checksums (``035e8958`` shard,
``e86d00f2`` top), then the hand-off (``PASS delivered constraints: 16
level, mode and corner sessions within 0.5 ps``), and then the sign-off
steps side by side:

.. code-block:: text

   $ make signoff SIGNOFF_FLAGS=--release
   bumps passed from 15:53:20, 1 s
   equivalence passed from 15:53:20, 161 s
   flat-timing FAILED from 15:53:20, 312 s
   shard-bist passed from 15:53:20, 3210 s
   final-checks passed from 15:53:20, 3313 s
   fourstate passed from 15:53:20, 4 s
   shard passed from 15:53:20, 4498 s
   top-bist passed from 17:08:18, 1131 s
   top passed from 17:08:18, 4299 s
   margins FAILED from 18:19:57, 0 s
   make: *** [Makefile:200: signoff] Error 2
   real    208m57.812s

The shard, whole, with the release bars:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 387 s
   PASS  bench        15 of 15 items passed, 593 s
   PASS  lvs          7 of 7 items passed, 1368 s
   PASS  slack        72 of 72 items passed, 2499 s
   PASS  drc          3 of 3 items passed, 2797 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2939 s
   PASS  mutants      2 of 2 items passed, 3419 s
   figures: ... cell_area_um2=16138 wire_length_um=9.9137e+05 power_mw=137.23 period_ns=0.909
            setup_slack_ns=0.014371 hold_slack_ns=0.015521 timed_endpoints=1.5419e+05
   SIGNOFF PASS mmp_shard: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The top, whole, with the release bars, judged on the shard's pass:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 220 s
   PASS  bench        17 of 17 items passed, 889 s
   PASS  crossings    12 of 12 items passed, 896 s
   PASS  slack        84 of 84 items passed, 958 s
   PASS  gatesim      24 of 24 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  lvs          7 of 7 items passed, 1490 s
   PASS  routing      6 of 6 items passed, 2193 s
   PASS  exceptions   3 of 3 items passed, 2927 s
   PASS  mutants      2 of 2 items passed, 3500 s
   PASS  drc          3 of 3 items passed, 4283 s
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   figures: ... cell_area_um2=8372.6 wire_length_um=8.4323e+05 power_mw=643.61 period_ns=0.909
            setup_slack_ns=0.005174 hold_slack_ns=0.004 timed_endpoints=84464 exceptions=16
            excepted_endpoints=6152 max_delays_ns=0.909
   SIGNOFF PASS mmp_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

Both levels are signed off with the release bars: release 1.2. The target
exited 2, as it must while two items of the project's own stay open: flat
timing (the table below) and the margins step, which holds both whole runs'
slack to the project's +10 ps setup and +5 ps hold:

.. code-block:: text

   FAIL mmp_top: setup in func at SS is +5.2 ps
   FAIL mmp_top: hold in func at FF is +4.0 ps
   FAIL margins

Flat timing gave run 623's table to the digit:

.. code-block:: text

   mode     corner  offset  setup  tns    hold  tns  link_setup  link_hold  ...  result
   func     SS      +31.9   -18.2  -65.6  29.4  0.0  17.3        29.4       ...  FAIL
   func     FF      +41.7   88.5   0.0    5.9   0.0  217.8       5.9        ...  FAIL

The final checks (chain map of both levels, floorplan check, shift
simulation of both netlists, cell and clock reports, spare report), the bump
comparison, equivalence of both levels' netlists, the four-state reset run,
the hand-off's 16 constraint sessions and both BIST power configurations
passed. The layout pictures of run 623 (``runs/img/623-shard-spares.png``,
``runs/img/623-top-spares.png``) show these layouts.

``lock`` is N/A in the clone, which has no lock folder beside it; ``signoff
lock`` in the working copy passed (``LOCK PASS``, none of the 2 locked files
missing or changed).

After the release commit
------------------------

``make unit``, which CI did not run, failed in its lint step on the macro
models' width warnings and in its read step, where Yosys cannot elaborate
the models' ``$value$plusargs``. The lint now waives the models by a
Verilator configuration file (``tb/unit/models.vlt``) and the read step takes
the macros from their Liberty, as synthesis does; both steps still fail on a
width fault in the RTL and on a missing module or macro view (tried on copies).
``make unit`` passes, in 96 s from an empty build folder, and CI runs it
beside the function checks (commit ``03a016e``). No design file changed.

A CI trial on a clean clone of ``03a016e``, alone on the machine, with an
empty ``HOME``, passed in 2,179 s:

.. code-block:: text

   unit passed from 18:22:45, 96 s
   flow-shard passed from 18:22:45, 438 s
   release-shard passed from 18:22:45, 459 s
   flow-top passed from 18:30:24, 948 s
   function passed from 18:22:45, 1470 s
   routed-top passed from 18:46:12, 771 s
   ci: passed in 2179 s

The scan outputs in flat timing
-------------------------------

Flat timing misses setup on ``scan_out[0]`` by 18.2 ps at SS in func, while
the sign-off's timing on the shard's views passes the same path with
+24.5 ps (``output_setup/func/SS``). The shard's view gives the arc from
``clk`` to ``scan_out[0]`` as 335.5 ps, and the flat netlist gives 334.8 ps
from the shard's clock pin to the output buffer of that pin, so the shard's
model is not the difference. The budget's reference pin in the sign-off's SDC
(``g_stream[7].u_buffer.head_data[47]``) arrives within 1.6 ps of the one
that flat timing takes. Timed in OpenROAD on the shard's views, the top's
netlist and SPEF, with the SDC that the sign-off wrote for its func session
at SS (``timing/func/SS/effective.sdc``), the path has -16.9 ps:

.. code-block:: text

   Startpoint: u_shard0 (falling edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
                            0.4545    0.4545   clock clk (fall edge)
                  0.0129    0.0002    0.7245 v u_shard0/clk (mmp_shard)
        2.9928    0.0190    0.3355    1.0600 v u_shard0/scan_out[0] (mmp_shard)
                  0.0155    0.0013    1.2614 v scan_out[0] (out)
                            0.9090    0.9090   clock clk (rise edge)
                  0.0356    0.0006    1.3593 ^ g_stream[7].u_buffer.head_data[47]$_DFFE_PP_/CLK
                           -0.0270    1.3323   clock uncertainty
                            0.0122    1.3445   clock reconvergence pessimism
                           -0.1000    1.2445   output external delay
                                     -0.0169   slack (VIOLATED)

The cause of the 41 ps between that and the sign-off's figure was not
found. The path carries data only in shift, where its slack is +670 ps at SS,
and the miss stays listed under ``flat-timing``.

The north shards' clock at FF
-----------------------------

Flat timing puts the port registers of the north shards (``u_shard0``,
``u_shard2``) 13 ps later than the south shards' at FF, while at SS all four
lie within 1.5 ps of one another. The top's netlist with the shard's views and
the routed SPEF, one corner a session, shows the same at the shards' clock
pins (rising arrival, midway between early and late):

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - FF
   * - ``u_shard0/clk`` (north)
     - 238.8 ps
     - 156.7 ps
   * - ``u_shard1/clk`` (south)
     - 239.8 ps
     - 143.7 ps

The north shards hang from the trunk above the spine's tap:
``clk_trunk_3`` and ``clk_trunk_4`` (``BUFx16f``), 75 um apart on the
spine's centre line, then 29 um across to each tap (placements from the
routed DEF). Their delays with the wire behind them are 39.3,
41.5 and 25.6 ps at SS against 26.9, 29.4 and 16.1 ps at FF, a ratio of 1.41
to 1.59. The south shards and the spine sit behind chains of ``BUFx4``
balance buffers, at 23 ps and 13.4 ps a stage, a ratio of 1.72. A wire's
delay is the same at both corners, so a branch balanced at SS that carries
more wire comes late at FF. The balance in the routing stage saw it and
could not act, since it moves a shard's chain only while both corners lie on
one side of the mean, and the north taps have no chain to shorten:

.. code-block:: text

   balance: u_shard0 port registers +0.4 ps at SS, +20.8 ps at FF (before +0.4, +20.8)
   balance: u_shard1 port registers +1.3 ps at SS, +7.8 ps at FF (before +1.3, +7.8)

Cures that this run did not try, since each needs a new top and its
sign-off: more repeaters on the north trunk, so that its delay is mostly
cells; a balance that weighs the corners against each other; and, against
the 35 ps spread of a shard's own port registers, an aim at their midpoint
rather than at the view's insertion delay, which would take setup time from
the links into the shards.
