201 Top routed to M7 with the routed shard
==========================================

The top was taken from synthesis to GDS (``make -f tools/top.mk top-gds``, 10.5 minutes on four
threads) on the routed shard's views of 03:25, with the shard's GDS merged into the top's by the
platform's KLayout script. The shard's abstract is now 201.96 um square, so the die came to
475.632 x 416.880 um. The
scan chains are now stitched in the global placement stage, and the chain map check passes on the
top's placed DEF with the shard's stitched placement (``make -f scripts/check_chains.mk
check-chains SHARD_STITCHED_DEF=build/mmp_shard/repair.def TOP_STITCHED_DEF=build/mmp_top/repair.def
CHAINS_OUT=build/mmp_top/chains``: 16 chains of 5,065 to 5,066 flops, no faults). Signals route on M2 to M7, clocks on M4 to
M7, and M8 and M9 carry only the supply mesh.

Cut through the spine
---------------------

With the stock capacity reserve of 25% on every layer, global routing failed. About 2,400 nets
have to cross the spine at the south membership pair, where the two macros block M1 to M4 over
half of its 64 um, and the router counted some 2,250 tracks for them (log excerpts in
``tools/logs/201-top-routing.txt``). Judged at global routing on the same tree stage:

.. list-table::
   :header-rows: 1

   * - reserve by layer
     - overflow
     - WNS at global routes (ns)
   * - 0.25 on all
     - 41,267, route fails
     - not reached
   * - 0.25, soft blockages in the shard-to-macro channels
     - 43,250, route fails
     - not reached
   * - 0.15 on all
     - 13,885, route fails
     - not reached
   * - 0.10 on all
     - 3,222, route fails
     - not reached
   * - 0.05 on all
     - passes
     - -0.180
   * - M2 0.2, M3 0.1, M4 0.2, M5 0.0, M6 0.2, M7 0.0
     - passes
     - -0.095
   * - M2 0.2, M3 0.05, M4 0.2, M5 0.0, M6 0.1, M7 0.0 (kept)
     - passes
     - -0.329 (scan_out included)

The kept setting gives the vertical layers in full. The route still ends with one or two gcell
edges a track over, which the detailed router closed in every run, so the rule of no overflow
before detailed routing is not met yet. The lasting fix is less demand across that cut.

Pins against the grid
---------------------

The south pins were placed before the power grid, and 46 router faults were left where they met
the spine's M5 straps and the rail vias at the die edge. They are now placed after the grid, which
keeps them clear, and the detailed route ends with no faults.

Timing
------

Estimates on the global routes swing by up to 100 ps between the repair's passes, because each
incremental route of the resized cells takes new detours near the cut, and they read the clock
trees about 40 ps later than the extracted wires. Setup and hold are therefore repaired a last
time on the extracted wires, at SS and FF, by the router's own repair.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ns)
     - hold WNS at FF (ns)
     - DRC markers
   * - placed, ideal clocks (TNS -1.863 ns)
     - -0.189 (scan_out)
     - +0.034 at SS
     - not routed
   * - tree stage (TNS -3.505 ns)
     - -0.290 (scan_out)
     - +0.011
     - not routed
   * - global routes (TNS -9.137 ns)
     - -0.308
     - +0.011
     - not routed
   * - routed and repaired, flow's extraction
     - -0.243 (scan_out), -0.009 otherwise
     - +0.012
     - 0
   * - sign-off, func at SS and FF
     - -0.212 (scan_out), -0.040 otherwise
     - -0.011
     - not run

``make -f tools/top.mk top-slack`` (sign-off's ``--only slack,electrical,clocks`` on a copy of
``signoff/mmp_top.toml`` that names ``build/mmp_top/final.def`` and ``final.gds``):

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 434 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: aresetn
   FAIL  slack        60 of 84 items passed, 434 s
         fail setup/func/SS: -0.03956 ns (at least 0), u_shard1/firm_upd_valid[1] to g_stream[3].u_buffer.head_data[7]$_DFFE_PP_/D; 108 of 20792 endpoints miss, by 1.923 ns in all
         fail output_setup/func/SS: -0.21223 ns (at least 0), u_shard0/scan_out[2] to scan_out[2]; 16 of 327 endpoints miss, by 2.941 ns in all
         fail hold/func/FF: -0.011488 ns (at least 0), s3_fill_data[8] to u_shard3/fill_data[8]; 154 of 20791 endpoints miss, by 0.554 ns in all

The ``clocks`` check had not finished after 25 minutes and is not reported here.

Port buffers were missing on all 347 switching ports in the first sign-off pass, and the resize
stage now puts one on each. It left ``aresetn`` without one.

.. image:: img/201-top-routed.png

Open
----

The sixteen ``scan_out`` ports miss by up to 0.29 ns in the at-speed modes. The shard's views of
03:25 launch ``scan_out`` from its lockup latch on the falling edge, 330 ps after the clock, and
the constraints give these ports 360 ps of the cycle outside shift, which a half-cycle path
cannot meet. This needs a decision on the scan ports' at-speed budget. The other setup misses (40 ps, 108
endpoints, shard stream outputs into the top's stream buffers) and the hold misses on the link
inputs into the shards (up to 11 ps at FF, where the north shards' registers sit 8 ps after the
spine's) were not worked on. The top RTL changed after this run, so the routed layout is of the RTL of
04:00. ``aresetn`` needs its port buffer placed by hand. Full sign-off, DRC
and LVS were not run.
