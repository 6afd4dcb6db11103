103 Shard core at 62% with the scan chains stitched
==================================================

The shard's core was fixed at 205.2 um square in run 005, sized from the
first synthesis. The RTL has since shrunk to 82,505 synthesized cells, so the
floorplan check read 58.9% against the 62% target. The core is now 199.8 um
square (740 rows), and the scan stitch runs as the hook after global
placement (``POST_GLOBAL_PLACE_TCL = flow/scan/stitch_shard.tcl``), so the
routed shard carries its four segments and lockup latches.

``make -f tools/flow.mk final views`` from synthesis:

.. code-block:: text

   scan: flops 18048  segments 4  lockup latches 4  hop median 1.55 um  99th percentile 5.83 um  max 23.95 um
   drt: 0 markers left
   worst slack max 30.5
   worst slack min 16.3
   PASS utilization: 61.8% of a 39920 um2 core, target 62 +/- 3

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - placed utilization
     - routed setup at SS (ps)
     - routed hold at FF (ps)
     - scan
   * - 102
     - 205.2
     - 58.9%
     - 13.7
     - 11.6
     - SI tied to QN
   * - 103
     - 199.8
     - 61.8%
     - 30.5
     - 16.3
     - 4 x 4,512 flops, longest hop 24 um

The slack figures are the flow's own, each corner in a session of its own.
