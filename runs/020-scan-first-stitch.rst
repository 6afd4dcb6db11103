020 First stitch of both levels
===============================

The stitch hooks were run outside the flows, on copies of the flows' global placements
(``build/mmp_shard/global_place.odb`` and ``build/mmp_top/global_place.odb``), then legalized in the
same session and checked with the chain map. Two shard placements were stitched, because the
shard flow was run again with a larger die while this work went on.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - segments or chains
     - lockup latches
     - longest hop, global placement
     - longest hop, legalized
   * - shard, first placement (199.80 x 197.64 um)
     - 17,552
     - 4 x 4,388
     - 4
     - 40.52 um
     - 40.61 um (fails)
   * - shard, second placement (207.36 x 207.36 um)
     - 17,552
     - 4 x 4,388
     - 4
     - 18.10 um
     - 18.04 um
   * - top, first placement, with the second shard
     - 8,841 in the top
     - 16 chains of 4,940 or 4,941
     - 33
     - 44.48 um (top, no limit)
     - 32.40 um (top), 18.04 um (shard)
   * - top, second placement, with the second shard
     - 8,841 in the top
     - 16 chains of 4,940 or 4,941
     - 33
     - 127.51 um (top, no limit)
     - 127.22 um (top), 18.04 um (shard)

The top's 16 lockups into the shards, the 16 ahead of the shards' ``scan_out`` and one at the
change from ``aclk`` to ``clk`` make the 33. On the first top placement all 176 ``aclk`` flops fell
into chain 12::

  scan: chain 12  top flops  552  clocks aclk,clk  lockups 2  max hop  30.38 um  last to lockup  18.21 um  shard pin u_shard3/scan_in[0]
  chains 16  flops 4940 to 4941  lockup latches 33  longest shard hop 18.04 um
  chain map: no faults, map in build/scan/top/chain_map.txt

Nine chains are of odd length and deliver their input inverted. The TAP's 776 flops on ``tck``
and the four stages of the two reset synchronizers are off the chains with their reasons, and the
BIST start synchronizer's first stage sits directly in front of its second stage in chain 4.

Island between the membership macros
------------------------------------

On the first shard placement one hop could not be kept under 30 um::

  FAIL shard segment 3: hop of 40.61 um from u_config.g_profile[4].g_word[2].value[1]$_SDFF_PP0_ to u_fence.g_member[0].u_member.u_bist.check_addr[2]$_SDFF_PP0_

The channel between the two columns of membership macros (x = 34.3 to 52.7 um, up to y = 94.9 um)
opens only to the north. Global placement put about 200 flops of the macros' BIST collars in its
lower part, with no flop between y = 42 and y = 84 um. Every flop outside was more than 33 um away
after legalization, so any chain that enters the island must leave it by a longer hop, and only a
segment confined to the island could avoid that. Equal segments rule that out. The walk is opened
at its longest hop, so the island costs one long hop and not two.

On the second placement the channel was not cut off and the longest hop was 18.04 um. A placement
blockage over the channel was tried on that placement in ``build/scan/pocket`` to see its cost, in
case the island comes back:

.. list-table::
   :header-rows: 1

   * - blockage during global placement
     - wirelength
     - total negative slack
     - worst slack
     - longest legalized hop
   * - none
     - 726,579 um
     - -24.8 ns
     - -296 ps
     - 18.04 um
   * - channel below y = 47.9 um
     - 782,875 um
     - -38.6 ns
     - -360 ps
     - 19.17 um
   * - whole channel
     - 856,757 um
     - -134.6 ns
     - -355 ps
     - 20.68 um

Slacks are global placement's own timing-driven estimates. Both blockages cost more than the hop
rule is worth while the island does not form.

Placement order
---------------

The first version of the walk gave far more long hops on the first placement, counted over one walk
through all shard flops:

.. list-table::
   :header-rows: 1

   * - walk
     - hops over 30 um
     - longest
   * - tiles only
     - 11
     - 105.96 um
   * - empty quarters take a flop from a sibling
     - 3
     - 52.88 um
   * - and flops over macros taken at the nearest macro edge, fewest bridged tiles, walk opened at
       its longest hop
     - 1
     - 40.52 um

The walk runs down one side of a one-tile corridor and back up the other, and where the flops
sat on one side only, the other pass crossed the whole corridor without a flop. Flops that global
placement had left over the membership macros made false islands, and a flop pushed out of one
macro into the 0.2 um gap below the next made another.

The second top placement spread the AXI slave's 176 ``aclk`` flops along the spine, from y = 34
to 308 um. The tile walk of so sparse a run bridged many empty tiles and left hops of up to 181 um
in it. A 2-opt pass over every run of at most 2,000 flops shortened the longest to 127 um. The
hops that remain reach single ``aclk`` flops placed far from all others, and the top sets no hop
limit.

Shift simulation
----------------

The stitched netlists of the second shard placement with each top placement were flushed by
``make -f tools/scan.mk scan-shift-sim``. Every chain
matched its length and inversion from the chain map on every compared cycle, 4,432 bits on each
shard chain and 5,021 or 5,022 on each top chain, with no mismatch. The bench failed as it should
with chain 1 made one flop longer and chain 2's inversion flipped in the summary (2,204 and 4,434
mismatches).

Inside the shard's stages
-------------------------

The shard hook was also sourced right after ``global_placement`` in a copy of the shard's global
placement stage, and the shard's own resize and detailed placement scripts followed
(``build/scan/hooktest``). The port buffers (207 input, 297 output) and the 22 buffers of
``repair_design`` left the chains intact. The chain map of the detailed placement found no fault
and a longest hop of 18.04 um, and its netlist shifted without a mismatch.

Not checked
-----------

The hooks are not yet part of the flows. Clock trees, hold repair of the shift paths and routing
after stitching are untried, and the shift paths are untimed. The shift simulation has no delays.
The top was placed against an earlier shard abstract than the shard placement whose chains it was
checked with, and the chain map joins the two by pin name only.
