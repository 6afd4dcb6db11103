622 Sign-off of the release 1.2 layouts
=======================================

The layouts of run 621's last attempt, with spare cells at both levels, were
judged by the sign-off. The shard had its whole run. The top had only
``--only slack`` on two builds (run 621, attempt 5), since it misses the
specification's setup bar, and no whole run.

Shard
-----

``signoff run signoff/mmp_shard.toml -j 6`` on the routed shard (DEF MD5
``9c7733a5``) passed every check but ``record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 442 s
   PASS  slack        72 of 72 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 3311 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3878 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 8.795e+05, recorded as 9.1431e+05 (within 1.83e+04)
   SIGNOFF FAIL mmp_shard (not signed off): 29 passed; failed: record

The spares and the held port groups moved the wire length by 3.8% from
release 1.1's. A run with ``--only placement,routing,power,ir,slack
--record`` was started to record the new figures, and was stopped before
its end to give a CI trial the machine's memory. runs/signoff.csv still holds
release 1.1's figures, so ``record`` fails until that run is made.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 618)
     - 1.2 layout
   * - setup slack, SS
     - +17.0 ps
     - +22.6 ps
   * - hold slack, FF
     - +15.5 ps
     - +14.9 ps
   * - cell area
     - 15,885.8 um2
     - 16,044.0 um2
   * - placed cells
     - 112,341
     - 113,578
   * - IR drop
     - 0.25%
     - 0.35%
   * - power
     - 136.9 mW
     - 136.9 mW
   * - mutants
     - 29/30, 18/20
     - 29/30, 18/20

``frozen`` held the ports, pin shapes, pin order and outline to release
1.1's routed DEF, rebuilt by ``make release-base`` from commit ``00c477c``
with run 610's checksums (``a9955728`` shard, ``733fcd7f`` top). An earlier
build of attempt 3, whose synthesis had read the held constraints, failed it
with 436 moved pins.

Top
---

.. code-block:: text

   FAIL  slack        81 of 84 items passed, 616 s
           fail setup/func/SS: -0.1639 ns (at least 0), s2_fill_valid to u_shard2/fill_valid; 139 of 20776 endpoints miss
   FAIL  slack        81 of 84 items passed, 668 s
           fail setup/func/SS: -0.10531 ns (at least 0), g_bank[4].u_bank.u_sram.u_macro/rdata_out[51] to g_bank[4].u_bank.c_entry[44]$_DFF_P_/D; 74 of 20776 endpoints miss
           fail setup/capture/SS: -0.08336 ns (at least 0), u_trip_queue.bitmap_held[247]$_DFFE_PP_/QN to u_shard1/firm_purge_data[55]; 44 of 20776 endpoints miss

The first is the build with release 1.1's repair settings, the second the
flow's (DEF MD5 ``a65bb0af``, hold +5.0 ps at FF). ``mmp_top:slack`` stands
in signoff/pending with the second figure. Flat timing, the margins step and
the top's other checks were not run on these layouts.

Spare cells
-----------

``make -f scripts/spares.mk spare-report`` on the routed DEFs:

.. code-block:: text

   mmp_shard: 1360 spares in 34 clusters, 143.26 um2, 0.90% of the 15900.76 um2 of 112218 standard cells
   PASS coverage: worst 29.94 um from remap35874 at (100.55, 74.39) to the nearest full cluster (18), limit 30 um, median 13.79 um
   PASS spare inputs tied: all 2414 inputs on nets driven by tie cells
   mmp_top: 1008 spares in 56 clusters, 107.78 um2, 1.31% of the 8228.63 um2 of 57136 standard cells
   FAIL coverage: worst 86.41 um from hold60707 at (473.61, 368.69) to the nearest full cluster (54), limit 30 um, median 26.81 um
   PASS spare inputs tied: all 1624 inputs on nets driven by tie cells

.. image:: img/622-shard-spares.png
   :width: 400

.. image:: img/622-top-spares.png
   :width: 450

The clusters anchored in the spine south of the membership SRAMs ended in
the south edge strip and under the SRAMs. The spine's rows there were nearly
full after global placement, and detailed placement moved each cluster's
stacked cells to the nearest free rows; this was read from the picture and
the cluster positions, and the legalizer's moves were not traced. The east
edge strip above y = 290 um got no cluster, and the cause was not found. The
fix left for the next layout is to place the clusters as fixed cells ahead
of global placement, with the chain stitch leaving them out, so that the
placer keeps room for them, and to check the report on the placed top.

Metal-only ECO trial
--------------------

``flow/eco.tcl`` ran ``eco/idcode_version.tcl`` on a copy of attempt 4's
routed top. The edit takes the IDCODE version from 1 to 2 with three spares
of cluster 31 (``INVx2``, ``OR2x2``, ``AND2x2``), the cluster nearest to
``u_tap.dr[29:28]`` that holds all three, 28 um from the NAND2 whose output
``_012592_`` is low exactly in Capture-DR with IR = IDCODE.

.. code-block:: text

   nets touched: 7
   detailed route: 17 s
   router markers left: 0
   cells added, removed, moved or resized: 0
   PASS metal-only ECO

``signoff run signoff/mmp_top-eco.toml --only frozen`` passed with
``base_layers``, ports, pins and outline kept (0 cells added, removed,
resized or moved, 8 nets rerouted). The same check on an ECO that moves one
spare (``eco-frozen-selftest``) failed ``base_layers`` with 6 changes. The
D functions of ``dr[27]`` to ``dr[30]`` were evaluated over all their inputs
by a script and match version 2 after the ECO and version 1 before it. The
ECO's timing, DRC and equivalence were not judged, and no RTL patch was
made for it; the edit names that build's nets, and its ``eco_expect`` lines
make it stop on any other build.

DRC
---

Only the shard's whole run drew windows on a 1.2 GDS: 89 of its 441. No top
window has been drawn on a 1.2 GDS.

CI
--

``.ci/run`` on a clean clone of commit ``3f4e3a5``, alone on the machine,
passed in 2,550 s. Release 1.1's shard (450 s) was built beside the shard's
flow (411 s), and the top's flow took 1,143 s. The top's routed checks ended
OPEN on ``mmp_top:slack``. A first trial at commit ``ffb5ad3`` was stopped
by the kernel's OOM killer in both routed checks, beside the shard's record
run, and is not counted.
