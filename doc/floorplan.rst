Top floorplan
=============

The top ``mmp_top`` is two columns of shards with the spine between them. Shards 0 (north) and 1
(south) form the west column in R0, and shards 2 (north) and 3 (south) the east column in MY, so
that every shard has its fill, verdict and purge pins on the die's outer edge and its firm-stream,
firm-purge, configuration, BIST and test pins facing the spine. The spine holds the top's twelve
macros and all of its standard cells. The die is derived from the shard abstract's size, so it
follows the shard whenever the shard's floorplan changes. The figures below are for the shard
abstract of 207.36 x 207.36 um.

Die
---

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - shard
     - 207.36 x 207.36 um
     - from the shard abstract
   * - edge margin
     - 4.32 um
     - die edge to each shard: the link wires from the die edge to the shard's pins, and one
       tapped row strip beyond the 2 um macro halo for a port buffer
   * - shard channel
     - 4.32 um
     - north shard to south shard of a column; no signal crosses it, because the shards have no
       pins on their north and south edges
   * - spine
     - 63.00 um
     - keep-out width (40 um) and a channel of 11.5 um on each side; 11.5 um keeps the channel
       under 12 um after the die is rounded to whole sites
   * - width
     - 486.432 um
     - 2 x 4.32 + 2 x 207.36 + 63.00 = 486.36 um, rounded up to a multiple of 0.216 um (four
       sites)
   * - height
     - 427.68 um
     - 2 x 4.32 + 2 x 207.36 + 4.32 = 427.68 um, a multiple of 0.54 um (a row pair)

Core and die are the same rectangle. The shards are placed with ``place_macro``, which puts them on
the M4 track grid, so the shards' M4 pins lie on the top's tracks. The east column is placed at the
die's east edge less the edge margin, so the rounding of the width goes into the spine.

Channels
--------

A channel is the gap between a block (a shard, a spine macro or the keep-out) and the nearest
block that faces it on one side. Every such gap must be at most 12 um. A side that faces only the
die edge has no channel. The spine's own logic area below the south membership pair faces no block
to its south and is not a channel.

.. list-table::
   :header-rows: 1

   * - channel
     - width
     - derivation
   * - north to south shard
     - 4.32 um
     - setting ``SHARD_CHANNEL``
   * - shard to keep-out
     - 11.54 um
     - (63.07 - 40) / 2, the spine after rounding
   * - shard to membership macro
     - 9.42 um
     - (63.07 - 2 x 16.72 - 10.8) / 2
   * - between the two macros of a membership pair
     - 10.80 um
     - pin channel: the 267 pins of each macro face each other
   * - shard to firm bank
     - 5.10 um
     - (63.07 - 4 x 8.36 - 2 x 8.64 - 2.16) / 2
   * - between the two banks of a facing pair
     - 8.64 um
     - pin channel: the 209 pins of each bank face each other
   * - between the backs of the two bank pairs
     - 2.16 um
     - the two 2 um halos, no pins on these edges
   * - between macro groups of the spine, north to south
     - 8.64 um
     - setting ``SPINE_ROW_CHANNEL``: the two halos and 17 rows between them

Spine
-----

The spine is filled from the north edge down, so every macro group lies within one channel of
the next:

.. list-table::
   :header-rows: 1

   * - order
     - content
     - height
   * - 1
     - keep-out for the chip's thermal and voltage monitor
     - 30 um
   * - 2
     - firm-to-group membership pair 0 (``u_membership.g_macro[0]`` and ``[1]``,
       ``fakeram_256x128``), pins facing each other
     - 84 um
   * - 3
     - firm banks 0 to 3 (``fakeregfile_64x64``), two facing pairs back to back on the centre
       line, with the crossbar's logic around them
     - 28 um
   * - 4
     - firm banks 4 to 7, as row 3
     - 28 um
   * - 5
     - membership pair 1 (``u_membership.g_macro[2]`` and ``[3]``)
     - 84 um
   * - 6
     - AXI slave, TAP, BIST controller and reset synchronizers, next to the south ports
     - the rest, 139.2 um

With four gaps of 8.64 um the macro stack takes 288.6 um. The bank rows lie at 232 to 296 um,
between the north shards' stream pins (297 to 342 um) and the south shards' (85 to 130 um) and
nearer the north ones, because membership pair 0 must stay within one channel of the keep-out. The pair macros are taken
in name order, macros 0 and 1 holding the bitmaps of firms 0 to 255. In each facing pair the west
macro is in MY and the east one in R0, since the kit's macros have their pins on their west edge.

Keep-out
--------

The keep-out is 40 x 30 um, centred on the north edge over the spine. It holds a placement blockage
and a routing blockage on every signal layer (M1 to M7), and the rows under it are cut so that no
tap or filler cell is placed there. The power grid is drawn after the blockages, so its M1 to M7
straps stop at the keep-out while the M8 and M9 mesh crosses it.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
   * - west
     - ``s0_*`` and ``s1_*`` fill, verdict and purge links
     - 394
   * - east
     - ``s2_*`` and ``s3_*`` links
     - 394
   * - south
     - ``clk``, ``rst_n``, ``aclk``, ``aresetn``, AXI4-Lite (128), TAP (5), ``scan_en``,
       ``scan_in``, ``scan_out``
     - 170
   * - north
     - none
     - 0

Each link port is placed on the layer of the shard pin that it drives or is driven by, at that
pin's height, so the link is a straight 4.32 um wire. The south ports lie between the two shard
columns. ``clk`` is placed on M5 on the spine's centre line, and ``place_pins`` spreads the others
on M4 and M5 under the spine for the shortest wiring.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width and pitch
   * - M1, M2
     - rails of the spine's rows
     - 0.018 um, every row
   * - M5
     - spine straps, and straps over each spine macro's M4 supply pins
     - 0.12 um, 2.16 um
   * - M6
     - spine straps
     - 0.288 um, 4.32 um
   * - M7
     - whole die, landing on the shards' M6 pin straps and on the spine's M6
     - 0.544 um, 10.8 um per rail
   * - M8
     - whole die, horizontal
     - 1.6 um, 10 um per rail
   * - M9
     - whole die, vertical
     - 1.6 um, 10 um per rail

Signals route up to M7, and M8 and M9 carry only supply. M7 straps take 10% of the M7 tracks.
M6 is joined to M7 with a cut pitch of 0.078 um and M8 to M9 with 0.114 um.

The bumps are at a 50 um pitch for each rail: VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um, so the two rails interleave. A bump is taken as a 20 um pad. The M8 and
M9 mesh has a pitch of 10 um per rail (the bump pitch over five), VDD on 5 + 10k um and VSS on
10k um, so that three straps of the bump's own rail lie under every pad on both layers. Only bumps
whose pad lies wholly on the die are used: 80 for VDD and 72 for VSS on this die.
``flow/top/bump_sources.py`` reads the placed grid from the DEF and writes, for every bump, three
points along each of its M9 straps under the pad (nine points a bump) as ``power.sources`` for
sign-off. It fails if a bump has no strap of its rail under it.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF of each level and the level's settings to the
targets of this document and of the shard's floorplan, one line per check:

.. list-table::
   :header-rows: 1

   * - check
     - level
     - rule
   * - macro count
     - both
     - 18 macros in a shard; 4 shards and 12 spine macros at the top
   * - orientation
     - top
     - ``u_shard0`` and ``u_shard1`` R0, ``u_shard2`` and ``u_shard3`` MY
   * - block overlap, channels
     - top
     - no blocks overlap, every channel at most 12 um
   * - keep-out empty, keep-out blockages
     - top
     - no cell, pin or signal wire in the keep-out, a placement blockage and M1 to M7 routing
       blockages over it
   * - pin sides
     - both
     - links on the outer edge within 0.1 um of the shard pin's height, other top ports on the
       south edge, ``clk`` within 0.5 um of the spine's centre line; in the shard, links on the
       west edge, the rest on the east edge, ``clk`` within 0.5 um of its midpoint
   * - utilization
     - shard
     - cells, taps and macros over the core, 62% within 3 points
   * - routing layers
     - both
     - ``MAX_ROUTING_LAYER`` is M6 in the shard and M7 at the top, and no signal wire lies above it

A missing file, a settings line that is no assignment or a DEF statement that the check cannot
read is a failure. ``make check-floorplan-selftest`` runs it on the bad inputs in
``tests/cases/floorplan_top_bad`` (an east shard in R0 and a buffer in the keep-out, and a settings
file with a line that is no assignment) and passes only if it fails on exactly those faults.
