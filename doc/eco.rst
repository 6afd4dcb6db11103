Spare cells and metal-only ECOs
===============================

From release 1.2 both levels carry spare cells, so that a fault found after
the base layers are made can be fixed by a change of metal and vias alone.
The spares sit in clusters spread over each level's standard-cell rows. Every
cluster holds every kind of spare, so a small fix finds all the gates it
needs in one place.

Clusters
--------

The ``spares`` stage (``flow/spares.tcl``) runs after global placement in
the shard and ahead of it at the top. The chain stitch passes over every cell
named ``spare_*``, so no spare joins a chain, and the chain map lists the
spare flops as cells off the chains. The stage samples the free rows (those
not under a macro, a shard or a hard blockage) every 2 um along every fourth
row. It puts a cluster into each square of 33.3 um that holds free rows, at
the sample nearest the square's centre, and adds clusters where a sample is
still more than 25 um from every cluster. Rows stand in for the cells
because the top's edge strips get their link port buffers and hold cells
only in later stages. Each spare is placed on the free sites nearest its
cluster's sample, clear of taps, macros and hard blockages, and fixed there.
At the top, global placement then spreads the logic round the clusters, and
in the shard, detailed placement moves the placed cells off them.

Every spare input is tied low through a tie cell of its own cluster
(``TIELOx1``, at most 12 inputs a tie cell). Outputs are left open. A spare
flop's clock pin is tied low too, so joining it to a clock net is a change
of metal. The spares carry ``dont_touch`` except the flops, which the tree
builder would refuse. Names follow ``spare_<cluster>_<kind>_<n>``, the tie
cells ``spare_<cluster>_tielo_<n>`` and their nets ``spare_<cluster>_tie_<n>``.

The kinds and counts follow each level's own cell mix. The shard's logic is
led by inverters and AND-OR gates and every register is ``SDFHx1`` without a
reset. The top's mix is led by buffers, and its registers are ``SDFHx1`` on
``clk`` and ``aclk`` and ``DFFHQNx1`` on ``tck``. All spares are RVT, the
threshold of the registers, so they add least leakage and nothing to the SLVT
share.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - kind
     - ``mmp_shard``
     - ``mmp_top``
   * - ``INVx2``
     - 8
     - 1
   * - ``BUFx2``
     - 3
     - 1
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - 1 each
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
   * - ``AO21x1``
     - 3
     - none
   * - ``OA21x2``, ``AO22x1``
     - 1 each
     - none
   * - ``XOR2x2``
     - 1
     - 1
   * - ``SDFHx1``
     - 4
     - 1
   * - ``DFFHQNx1``
     - none
     - 1
   * - ``TIEHIx1``
     - 1
     - 1
   * - ``TIELOx1`` (ties the cluster's inputs)
     - 6
     - 3

``scripts/spare_report.py`` (``make -f scripts/spares.mk spare-report``, and
the ``final-spares`` part of the final checks) reads a level's DEF and LEFs
and reports the clusters, the count and area of each kind, the largest
distance from any standard cell to a cluster that holds every kind (the
distance to a cluster being that to its farthest spare), and every spare
input that is not on a tie net. It fails on an untied input or clock pin, a
cluster that lacks a kind, or a distance over 30 um.

.. list-table:: Spares of the routed levels (run 623)
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - share of standard-cell area
     - largest distance
   * - ``mmp_shard``
     - 34
     - 1,360
     - 143.3 um2
     - 0.90%
     - 24.78 um
   * - ``mmp_top``
     - 71
     - 994
     - 118.0 um2
     - 1.43%
     - 25.93 um

The top's edge strips are about 2.3 um wide, so its clusters stand 40 um
apart along them and hold one cell of each kind, which keeps the share near
1% of its much smaller cell area.

Making an ECO
-------------

An ECO is a script on the routed, filled database of a level, never a new
run of the stages. ``flow/eco.tcl`` reads the database and an edit file of
``eco_connect``, ``eco_disconnect`` and ``eco_net`` lines, makes the
connections, destroys the wiring of every net whose pins changed, and routes
those nets again by incremental global routing and detailed routing. It moves,
adds, removes and resizes no cell, and leaves fillers and taps as they are.
It then extracts the parasitics and writes the database, DEF, SPEF, netlist
and a report of the nets touched and the router's markers, and fails on any
marker. ``tools/eco.mk`` runs it for either level and streams the GDS.

A spare is chosen from the nearest cluster that holds every kind the fix
needs, so the new wires stay short and one cluster's tie nets are all that
change around it. An input taken from a tie net is disconnected first; the
tie net keeps the cluster's other inputs. Only metal and via layers change,
M1 to M6 in the shard and M1 to M7 at the top, the layers the router may use.
Cells, fill and the cells' own layers stay.

Each ECO has its own sign-off configuration with the level's limits and a
``[frozen]`` table whose start is the routed layout before the ECO, keeping
``base_layers`` (the same cells in the same places, fill too), ports, pins
and outline. ``signoff/mmp_top-eco.toml`` is that of the trial in run 622, whose
``frozen`` check passed with these keeps and failed ``base_layers`` on an
ECO that moves one spare. A
functional ECO also changes the RTL: the change goes into ``eco/`` as a
patch that make applies to a copy, so that the equivalence and RTL checks of
the ECO's run compare the new netlist with the new RTL.

IDCODE version
--------------

The TAP's IDCODE is ``0x1D4D0001``, loaded into ``u_tap.dr[31:0]`` in
Capture-DR when the instruction is IDCODE. Its version field is
``dr[31:28]``. Synthesis folds the constant into the AND-OR gates ahead of
each bit's D pin, so no cell holds the version alone (in release 1.1 bit 28
takes its D from an ``OAI21x1`` and an ``OA332x1``, bit 29 from an
``OA331x1`` and an inverter). A metal-only revision changes a bit from 0 to
1 with a spare ``OR2x2`` of the old D net and the decode of Capture-DR with
IDCODE, and from 1 to 0 with a spare ``AND2x2`` of the old D net and that
decode inverted by a spare ``INVx2``. The trial ECO of run 622
(``eco/idcode_version.tcl``) does this with three spares of the cluster
nearest to ``u_tap.dr[29:28]``. Its decode is the output of a NAND2 of the
Capture-DR and IDCODE decodes, which is low exactly in that state, so the
AND2 of bit 28 takes it directly and the OR2 of bit 29 takes it through the
inverter. The edit names the nets of that build, and its ``eco_expect``
lines stop it on any other.
