625 The shards' clock fitted to their port registers
===================================================

Flat timing of release 1.2's layouts (run 624) put the shards' port registers
up to +31.9 ps from the spine registers' mean at SS and +41.7 ps at FF,
against 30 ps, and missed setup by 18.2 ps on seven scan outputs outside
shift. This run rebuilt the top with a clock balance that aims at the port
registers themselves. Every port register now lies within the limit at both
corners, and every group of paths meets the project's margins, but the scan
outputs still miss by up to 10.2 ps. The shard is run 623's, unchanged.

Cause
-----

A shard's port registers spread over 35 ps, from 4.8 ps before to 30.6 ps
after the insertion delay of the shard's view at SS, which is where the top
aimed each shard. That alone put two registers of each shard 0.4 to 1.9 ps
past the limit at SS. At FF the north shards came 13 ps later than the south
shards: they hang from the trunk with no chain behind 27 ps of wire, whose
delay is the same at both corners, while the spine and the south shards sit
behind LVT chains whose delay grows 1.72 times from FF to SS. Delays of the
routed top, one corner a session (SS / FF, ps):

.. list-table::
   :header-rows: 1

   * - branch
     - cells
     - wire
     - ratio SS to FF
   * - north, ``clk_trunk_2`` to the tap
     - 92.9 / 53.5
     - 26.7 / 26.4
     - 1.50
   * - south shard chain, five ``BUFx4`` LVT
     - 129.2 / 74.6
     - 4.0 / 4.0
     - 1.73

Swapping buffers on the routed top showed what each threshold does. The
spine's chain of six ``BUFx4`` gave 155 / 89.7 ps in LVT (ratio 1.73), 132 /
83.8 ps in SLVT (1.57) and 201 / 104 ps in RVT (1.94).

Fix
---

- The shard's views stage writes the earliest and latest clock latency of its
  4,469 port registers at each corner, at the 12 ps slew of the top's tap:
  238.62 to 273.89 ps at SS and 147.97 to 181.57 ps at FF, against 238.4 to
  273.7 and 146.6 to 180.2 ps in flat timing.
- The balance chains are SLVT and the north trunk's two buffers RVT, so that
  every branch scales from FF to SS about as the shards' own trees do.
- The spine is delayed until the port registers of every shard are centred at
  or before the aim, 5 ps ahead of the spine's mean, and then made as early as
  that allows. Each shard tap then tries its chain as it stands, one shorter
  and one longer, with 24 buffers (``BUFx4`` to ``BUFx24`` in SLVT, LVT and
  RVT), and keeps the one whose port registers fit the limit less 1 ps at both
  corners with their middle nearest the aim.
- The balance is no longer made on the global routes, and hold there takes
  only misses over 80 ps.

The last two came from the rebuilds below (flow's own timing on the shard's
views after routing, and flat timing where it ran):

.. list-table::
   :header-rows: 1

   * - build
     - routed top, setup
     - flat timing
     - what it showed
   * - chains, trunk and taps as above, balance also on the global routes
     - -107.0 ps into ``u_shard2/firm_purge_data``
     - not run
     - the global routes put the spine's tree 92 ps late, the balance moved
       it early by that much, and the repair there left the paths into the
       shards short once the routed balance moved it back by 61.7 ps
   * - no balance on the global routes
     - -28.3 ps
     - not run
     - the north shards have no chain, so their taps could not bring them
       back from +34.6 ps at SS once the spine had been made early
   * - spine waits for the latest shard
     - -3.0 ps (``scan_out[9]``)
     - offsets +29.4 ps SS, +23.6 ps FF; setup -12.2 ps (scan outputs),
       -1.9 ps on two purge and verdict outputs
     - seven delay cells from hold repair on the global routes ahead of
       ``s3_purge_data[12]``
   * - aim 5 ps ahead of the spine, hold on the global routes over 80 ps
     - -9.3 ps (``scan_out[10]``)
     - offsets -22.1 to +17.1 ps SS, -25.1 to +10.9 ps FF; setup -10.2 ps
       (scan outputs)
     - kept

Flat timing
-----------

``make -f tools/flat.mk flat-timing`` on the kept layouts, 3 min 51 s:

.. code-block:: text

   mode     corner  offset  setup  tns    hold  tns  link_setup  link_hold  stream_setup  stream_hold  purge_setup  purge_hold  config_setup  config_hold  ports_setup  ports_hold  result
   func     SS      -22.1   -10.2  -32.3  13.7  0.0  31.9        13.7       23.3          61.8         57.1         123.6       43.6          169.4        149.3        75.2        FAIL
   func     FF      -25.1   123.9  0.0    10.2  0.0  201.2       11.1       397.9         10.4         421.9        38.0        405.6         94.9         311.6        16.3        PASS
   shift    SS      -22.1   600.7  0.0    13.7  0.0  9122.9      13.7       9114.3        61.8         9148.1       123.6       9134.6        169.4        9240.3       75.2        PASS
   shift    FF      -25.1   769.4  0.0    10.2  0.0  9292.2      11.1       9488.9        10.4         9512.9       38.0        9496.6        94.9         9402.6       16.3        PASS

Capture and bist give func's figures.

.. list-table::
   :header-rows: 1

   * - figure, flat timing
     - run 624
     - run 625
   * - port registers, SS
     - -4.9 to +31.9 ps
     - -22.1 to +17.1 ps
   * - port registers, FF
     - -6.4 to +41.7 ps
     - -25.1 to +10.9 ps
   * - setup, all paths, SS
     - -18.2 ps (scan outputs)
     - -10.2 ps (scan outputs)
   * - setup, link / firm stream / firm purge / configuration, SS
     - 17.3 / 9.8 / 4.9 / 19.5 ps
     - 31.9 / 23.3 / 57.1 / 43.6 ps
   * - hold, all paths, FF
     - 5.9 ps
     - 10.2 ps

The scan outputs
----------------

The seven outputs that miss are ``scan_out[0]`` to ``[3]`` and ``[8]`` to
``[10]`` (-1.1 to -10.2 ps), from the north shards' output lockup latches to
the south edge. The latch opens at the falling edge, the shard's arc from its
clock pin to ``scan_out`` is 336 ps, and the top's route of about 320 um
takes 197 ps through seven ``BUFx12f`` SLVT repeaters:

.. code-block:: text

   Startpoint: u_shard2 (falling edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[10] (output port clocked by clk)
                  454.5  454.5   clock clk (fall edge)
                  327.9  782.4   clock network delay (propagated)
      3.0   19.2  336.1 1118.5 v u_shard2/scan_out[2] (mmp_shard)
     18.2   21.0   21.8 1140.3 v rebuffer1897/Y (BUFx12f_ASAP7_75t_SL)
     ...
     10.1   14.2   28.3 1314.7 v output8133/Y (BUFx12f_ASAP7_75t_SL)
                  100.0          output external delay
                                 -10.6   slack (VIOLATED)

Three attempts on run 624's routed top, each rerouted and extracted, gave no
better route (worst of ``scan_out[0]``, ``[1]``, ``[8]`` and ``[10]``; run
624 had -17.6 ps on the shard's views):

.. list-table::
   :header-rows: 1

   * - attempt
     - scan outputs
   * - the 75 nets of the 16 paths held to M6 and M7, or to M7
     - -6.7 to -26.2 ps, and -5.6 to -20.0 ps
   * - the same, then the router's repair of the routed design
     - unchanged: it took the ends as out of reach
   * - the repeaters replaced by six ``BUFx16f`` SLVT evenly spaced, with the
       first at the shard's pin, with and without M6 and M7; or by eight
     - -19.5 to -34.9 ps; -52.1 to -70.5 ps

The sign-off's own output check passes the same seven paths with +39.9 to
+51.4 ps (``timing/func/SS/sta.tsv``). It counts the budget from the
reference register's arrival midway between early and late (547.7 ps),
where the flow's timing and flat timing take the early arrival of their
reference register (510.5 ps on the shard's views) and remove 12.5 ps of
pessimism. That accounts for about half of
the 49 ps between the two; the rest was not traced.

The top's route is near what its repeaters can do (22 to 34 ps a stage of
about 50 um at SS). Clocking the shards ahead of the spine gained 8 ps, and
the 30 ps limit leaves no more at FF, where the earliest port register is at
-25.1 ps. The paths carry data only in shift, where setup over all paths is
+600.7 ps. The miss stays listed under ``flat-timing``.

Sign-off
--------

.. image:: img/625-top.png
   :width: 450

``signoff run signoff/mmp_top.toml --release -j 8`` on the rebuilt top (68
min), with the shard's pass of run 624:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 253 s
   PASS  electrical   25 of 25 items passed, 885 s
   PASS  slack        84 of 84 items passed, 892 s
   PASS  ir           2 of 2 items passed, 1802 s
   PASS  mutants      2 of 2 items passed, 3291 s
   PASS  drc          3 of 3 items passed, 4042 s
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 8695.5, recorded as 8372.6 (within 167)
           fail setup_slack_ns: 0.026583, recorded as 0.005174 (within 0.0182)
   SIGNOFF FAIL mmp_top (not signed off): 30 passed; failed: record

``--only placement,routing,power,slack --record`` then wrote the new
figures (13 min), and a second whole run with the release bars passed (67
min):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mmp_top: 31 passed; not applicable: antenna, rebuilt, faults

``scripts/margins.py`` on both levels' reports passed, so ``top-margins``
leaves signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure, top
     - run 624
     - run 625
   * - setup, SS
     - +5.2 ps
     - +26.6 ps
   * - hold, FF
     - +4.0 ps
     - +6.7 ps
   * - cell area
     - 8,372.6 um2
     - 8,695.5 um2
   * - placed cells
     - 57,785
     - 60,451
   * - SLVT share
     - 9.2%
     - 19.2%
   * - hold-buffer area
     - 0.37%
     - 0.64%
   * - clock-pin slew, TT
     - 41.7 ps
     - 41.6 ps
   * - IR drop, VDD / VSS
     - 1.53% / 1.47%
     - 1.53% / 1.47%
   * - power, fill workload
     - 643.6 mW
     - 644.1 mW
   * - mutants, all and control
     - 26/30, 19/20
     - 26/30, 19/20

Beside it, on the same layouts: the final checks (16 chains of 5,067 to
5,069 flops, 33 lockup latches, longest shard hop 20.3 um, shift simulation
of both netlists, floorplan, spares, and the clock report's port-register
windows), equivalence of both levels' synthesized and final netlists and the
four-state reset passed.

CI
--

A CI trial on a clean clone of commit ``bd5877a``, which holds the clock fit,
with an empty ``HOME``, passed in 2,111 s:

.. code-block:: text

   unit passed from 00:21:19, 107 s
   flow-shard passed from 00:21:19, 446 s
   release-shard passed from 00:21:19, 464 s
   flow-top passed from 00:29:03, 679 s
   routed-shard passed from 00:28:45, 1457 s
   function passed from 00:21:19, 1529 s
   routed-top passed from 00:40:22, 966 s
   ci: passed in 2111 s

Not run
-------

``make signoff`` from a clean checkout was not run on these layouts. The
shard's layout and its release sign-off are run 624's. The top's BIST power
configuration and the hand-off were not run on the rebuilt top.
