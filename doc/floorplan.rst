Floorplan
=========

Prudhoe-MMP is laid out as two levels. The shard ``mmp_shard`` is a square block with its links on
one edge and every other interface on the opposite edge. The top ``mmp_top`` places it four times
in two columns, with the east column mirrored, so that every shard has its links on the die's outer
edge and its other pins facing the spine between the columns. The spine holds the top's twelve
macros and all of its standard cells. The top's die is derived from the shard abstract's size, so
it follows the shard whenever the shard's floorplan changes. Shard figures are from the routed
shard of run 600 and top figures from the routed top of run 603, in each level's own frame. The top
was rebuilt from its power grid on in run 605; its grid, IR and flat-timing figures below are of
that layout.

Shard
-----

Core and die
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - area to place
     - 24,716 um2
     - 14,205 um2 of cells with every flop counted as a scan flop, 10,297 um2 of macros and
       214 um2 of taps, from the synthesized netlist
   * - core at 62%
     - 39,865 um2
     - 24,716 / 0.62, a square of 199.66 um
   * - core
     - 199.80 x 199.80 um
     - 185 steps of 1.08 um (20 sites, 4 rows), 61.9% at the floorplan. It is fixed in
       ``CORE_WIDTH`` and ``CORE_HEIGHT``, so that the top plans with a stable abstract.
   * - least width
     - 191.74 um
     - the macro rows: 2 x 33.25 (membership) + 2 x 18.36 + 2 x (2 x 8.36 + 18.36) (two bank
       pairs) + 18.36 (the spine-side strip)
   * - least height
     - 165.60 um
     - 2 x 46.80 (membership) + 42.00 (class table) + 30 (``LINK_PIN_SPAN``, the link pins
       between them)
   * - die
     - 201.96 x 201.96 um, 40,788 um2
     - the core and a ring of 1.08 um, against the limits' goal of 41,900 um2

The shard ends placement at 63.7% and routing at 66.0%, because the clock tree, hold repair and
routed repair add cells to the fixed core.

Macros
~~~~~~

A fill enters on the west edge, is looked up in the class tables, updates a class bank and then a
group bank, and leaves its firm update on the east edge. Trips read the membership and leave as
purges on the west edge. The macros are placed in that order from the query of their masters and
names, and every macro's pins face a channel of 18.36 um. The kit's macros have their pins on their
west edge, so of two macros facing each other the west one is in MY and the east one in R0.

.. list-table::
   :header-rows: 1

   * - macros
     - place (x, y in um)
     - reason
   * - class tables ``u_lookup.g_copy[0]`` (MY) and ``[1]`` (R0), ``fakeram7_256x32``
     - north-west corner, x 1.08 and 27.81, y 158.78 to 200.78
     - read in the first cycle after the fill's capture, so next to the fill pins
   * - membership ``u_fence.g_member[0]`` to ``[3]``, ``fakeram7_64x256``
     - south-west corner, two columns of two, ``[0]`` and ``[1]`` in MY at x 1.08, ``[2]`` and
       ``[3]`` in R0 at x 52.70, y 1.10 to 94.90
     - read on group trips and firm purges, whose results leave on the purge pins above them
   * - class bank 0, ``g_bank[0].u_class``, 4 macros
     - north row, y 118.27 to 151.87
     - counter banks between the lookup and the spine edge
   * - group banks 0 and 1, ``g_bank[*].u_group``, 2 macros each
     - middle row, y 84.53 to 118.13
     - the group level, updated a cycle after the class level by the same lanes
   * - class bank 1, ``g_bank[1].u_class``, 4 macros
     - south row, y 50.78 to 84.38
     - as class bank 0

In every bank row the four ``fakeregfile_128x64`` macros form two facing pairs, the first pair at
x 104.33 (MY) and 131.06 (R0) and the second at 139.97 (MY) and 166.70 (R0). The pin channels
(x 112.69 to 131.06 and 148.33 to 166.70) run through all three rows. The two pairs stand 0.54 um
apart (``BANK_PAIR_GAP``), because two banks placed edge to edge were left 10 nm apart by the
rounding to sites, under the spacing of their M1 to M3 obstructions. The rows are centred on the
core's mid-height (100.98 um), level with the spine pins. East of the banks, from x 175.06 to the
core edge at 200.88, a strip of 25.82 um is left without macros next to the spine pins.

Channels and halos
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - macro channel
     - 18.36 um
     - ``MACRO_CHANNEL``: two row halos of 2 um and 14.36 um of rows, because a row piece shorter
       than 14 um gets no tap
   * - row halo
     - 2 um
     - ``MACRO_HALO``: rows are cut 2 um around every macro, leaving 2,429 row pieces with 2,518
       endcaps and 1,323 taps
   * - the two macros of a membership column
     - 0.19 um apart
     - stacked north to south, because the macros have pins on their west edge only
   * - bank rows
     - 0.14 um apart
     - stacked north to south, as above

The macro channels are placement area. The 12 um limit on channels is held at the top, between
blocks, and the floorplan check does not apply it inside the shard.

Pins
~~~~

All pins are on M4, and neighbouring pins stand at least two M4 tracks (0.096 um) apart.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - y (um)
   * - west
     - ``purge_valid``, ``purge_ready``, ``purge_data[47:0]``
     - 50
     - 106.86 to 111.56
   * - west
     - ``verdict_valid``, ``verdict_data[15:0]``
     - 17
     - 115.40 to 116.94
   * - west
     - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``
     - 130
     - 145.36 to 157.74
   * - east
     - firm streams (188), firm purge (77), configuration (85), BIST (8), ``test_mode``,
       ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``rst_n``
     - 369
     - 77.87 to 124.04
   * - east
     - ``clk``
     - 1
     - 101.00, the edge's midpoint
   * - north, south
     - none
     - 0
     -

The link pins lie between the membership column (up to 94.90 um) and the class tables (from
158.78 um), purge lowest, next to the membership, and fill highest, under the tables. The spine
pins are centred on the east edge's midpoint, so the clock and spine pins of the north and south
copies at the top lie symmetric about the top's mid-height.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - grid
     - width and pitch for each rail
   * - M1, M2
     - rails of the rows
     - 0.018 um, every row
   * - M5
     - core straps
     - 0.12 um, 2.16 um
   * - M5
     - over each macro, 7 straps a rail on the banks and class tables and 30 on the membership
       macros, joined to the macro's M4 pins and to M6
     - 0.12 um, 1.08 um
   * - M6
     - core straps, every one a pin
     - 0.288 um, 2.7 um

The grid ends on M6. Each rail has 74 M6 pin straps, 199.8 um long and horizontal, which the top's
M7 straps cross. The macro grids take no halo, so the core's M5 straps run on to the row ends beside
the macros, where clock buffers stand. These pitches came from trial grids solved as the
sign-off solves them (run 104). The shard's drop is 0.25% in the fill workload and 0.23% (VDD) and
0.25% (VSS) in BIST, against its limit of 0.5% (runs 600 and 603).

Top
---

Die
~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - shard
     - 201.96 x 201.96 um
     - from the shard abstract
   * - edge margin
     - 4.32 um
     - die edge to each shard: the link wires from the die edge to the shard's pins, and one
       tapped row strip beyond the 2 um macro halo for a port buffer
   * - shard channel
     - 4.32 um (4.344 um as placed)
     - north shard to south shard of a column; no signal crosses it, because the shards have no
       pins on their north and south edges. ``place_macro`` puts the north shards on the M4 track
       grid, at y 210.624 um.
   * - spine
     - 63.00 um (63.072 um after rounding)
     - keep-out width (40 um) and a channel of 11.5 um on each side; 11.5 um keeps the channel
       under 12 um after the die is rounded to whole sites
   * - width
     - 475.632 um
     - 2 x 4.32 + 2 x 201.96 + 63.00 = 475.56 um, rounded up to a multiple of 0.216 um (four
       sites)
   * - height
     - 416.880 um
     - 2 x 4.32 + 2 x 201.96 + 4.32 = 416.88 um, a multiple of 0.54 um (a row pair)
   * - die area
     - 198,281 um2
     - against the limits' goal of 203,600 um2

Core and die are the same rectangle. The shards are placed with ``place_macro``, which puts them on
the M4 track grid, so the shards' M4 pins lie on the top's tracks. The east column is placed at the
die's east edge less the edge margin, at x 269.352 um, so the rounding of the width goes into the
spine.

Channels
~~~~~~~~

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
     - 4.344 um
     - setting ``SHARD_CHANNEL``, then the track grid
   * - shard to keep-out
     - 11.536 um
     - (63.072 - 40) / 2, the widest channel
   * - shard to membership macro
     - 9.416 um
     - (63.072 - 2 x 16.72 - 10.8) / 2
   * - between the two macros of a membership pair
     - 10.80 um
     - pin channel: the 267 signal pins of each macro face each other
   * - shard to firm bank
     - 5.096 um
     - (63.072 - 4 x 8.36 - 2 x 8.64 - 2.16) / 2
   * - between the two banks of a facing pair
     - 8.64 um
     - pin channel: the 208 signal pins of each bank face each other
   * - between the backs of the two bank pairs
     - 2.16 um
     - the two 2 um halos, no pins on these edges
   * - between macro groups of the spine, north to south
     - 8.64 um (8.624 um where ``place_macro`` moved a row onto its pin grid)
     - setting ``SPINE_ROW_CHANNEL``: the two halos and 17 rows between them

Spine
~~~~~

The spine is filled from the north edge down, so every macro group lies within one channel of
the next:

.. list-table::
   :header-rows: 1

   * - order
     - content
     - y (um)
   * - 1
     - keep-out for the chip's thermal and voltage monitor, 30 um
     - 386.88 to 416.88
   * - 2
     - firm-to-group membership pair 0 (``u_membership.g_macro[0]`` and ``[1]``,
       ``fakeram_256x128``), pins facing each other, 84 um
     - 294.24 to 378.24
   * - 3
     - firm banks 0 to 3 (``fakeregfile_64x64``), two facing pairs back to back on the centre
       line, with the crossbar's logic around them, 28 um
     - 257.62 to 285.62
   * - 4
     - firm banks 4 to 7, as row 3
     - 220.99 to 248.99
   * - 5
     - membership pair 1 (``u_membership.g_macro[2]`` and ``[3]``)
     - 128.35 to 212.35
   * - 6
     - AXI slave, TAP, BIST controller and reset synchronizers, next to the south ports
     - 0 to 128.35

With four gaps of 8.64 um and the keep-out the stack takes 288.56 um of the 416.88 um. The bank
rows lie at 221.0 to 285.6 um, between the north shards' stream pins (288.5 to 334.4 um) and the
south shards' (82.2 to 128.1 um) and nearer the north ones, because membership pair 0 must stay
within one channel of the keep-out. The pair macros are taken in name order, macros 0 and 1
holding the bitmaps of firms 0 to 255. In each facing pair the west macro is in MY and the east one
in R0.

Keep-out
~~~~~~~~

The keep-out is 40 x 30 um, centred on the north edge over the spine (x 217.816 to 257.816 um). It
holds a placement blockage and a routing blockage on every signal layer (M1 to M7), and the rows
under it are cut so that no tap or filler cell is placed there. The power grid is drawn after the
blockages, so its M1 to M7 straps stop at the keep-out while the M8 and M9 mesh crosses it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - count
   * - west
     - M4
     - ``s0_*`` and ``s1_*`` fill, verdict and purge links
     - 394
   * - east
     - M4
     - ``s2_*`` and ``s3_*`` links
     - 394
   * - south
     - M5
     - ``clk``, ``rst_n``, ``aclk``, ``aresetn``, AXI4-Lite (128), TAP (5), ``scan_en``,
       ``scan_in``, ``scan_out``
     - 170
   * - north
     -
     - none
     - 0

Each link port is placed on the layer of the shard pin that it drives or is driven by, at that
pin's height, so the link is a straight 4.32 um wire. The ``s0_*`` ports lie at y 317.48 to
368.36 um and the ``s1_*`` ports at 111.18 to 162.06 um, and the east ports mirror them. The south
ports lie between the two shard columns, at x 207.37 to 268.33 um. ``clk`` is placed on M5 on the
spine's centre line (x 237.80 um). The others are placed by ``place_pins`` on M5 after the power
grid, so that they keep clear of its straps. Placed before it, they left 46 router faults where
they met the spine's M5 straps at the die edge.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width and pitch for each rail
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
     - 0.544 um, 5.4 um over the spine, 2.7 um over the shards
   * - M8
     - whole die, horizontal
     - 2.0 um, 6.25 um
   * - M9
     - whole die, vertical; the block's supply pins
     - 2.0 um, 6.25 um

Signals route up to M7, and M8 and M9 carry only supply. Over the spine the M7 straps cover about a
fifth of the M7 area. They stood 10.8 um apart at first, and the firm banks dropped 2.26% on VSS
against the top's 2.0%. At 5.4 um the drop was 1.60% on VDD and 1.85% on VSS in the sign-off of
run 603, with the shards taken as black boxes. With each shard's current counted (136.9 mW a copy),
the drop rose to 2.55% and 2.48%, because sign-off feeds a hardened block's current in at the middle
of its pin straps and the mesh carries it sideways to the shards' centre lines (run 605). Over the
shards a second set of M7 straps now halves the pitch to 2.7 um, and the M8/M9 mesh uses the deck's
widest strap (2 um, with 1.125 um between rails against the 1 um that wide edges need), a third
of each layer for each rail. The drop is then 1.53% on VDD and 1.47% on VSS (run 605). M7 at 2.7 um
over the spine too took a third of the spine's M7 tracks and overflowed global routing. M6 is joined to M7 with a cut pitch of 0.078 um and M8
to M9 with 0.114 um. The spine macros' grids take a halo of 1 um, under the 2 um row halo, so the
spine's own M5 straps still reach the rails of the rows beside each macro. The final stage removes
the 38 grid vias that covered only part of an M6 strap, whose M6 bent the strap (run 601).

The bumps are at a 50 um pitch for each rail: VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um, so the two rails interleave. A bump is taken as a 20 um pad. The M8 and
M9 mesh has a pitch of 6.25 um per rail (the bump pitch over eight), VDD on 3.125 + 6.25k um and
VSS on 6.25k um, so that three or four straps of the bump's own rail lie under every pad on both
layers. Only bumps
whose pad lies wholly on the die are used: 72 for VDD and 72 for VSS on this die (9 columns and 8
rows of each). ``flow/top/bump_sources.py`` reads the placed grid from the DEF and writes, for
every bump, three points along each of its M9 straps under the pad (12 points a VDD bump and 9 a
VSS bump on this die) as
``power.sources`` for sign-off. It fails if a bump has no strap of its rail under it.

Clocking
--------

Each level has one core clock tree from its ``clk`` pin. The shard's is built by the router's tree
builder over the whole shard. The top's is a hand-placed trunk with a tap for each shard and one
for the spine, and the builder makes the tree under the spine tap and the ``aclk`` and ``tck``
trees. The top's trunk is fitted to the clock latency of the shards' port registers, so that they
are clocked with the spine's registers. Both levels hang the SRAM clock pins on the register tree. The trees
aim at 30 ps of skew and 60 ps of slew at the registers, with the wires estimated on M5 and routed
on M4 up to the level's top routing layer.

Shard tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sinks
     - 18,048 scan flops, 4 lockup latches and 32 clock gates, and 30 SRAM clock pins on 18
       macros, hung after the tree
   * - buffers
     - 575 from the tree builder (``BUFx4`` to ``BUFx16f``) and 18 SRAM clock buffers, 6 to 7
       levels deep
   * - register clock latency at SS
     - 245.3 to 274.6 ps, mean 257.4 ps
   * - register clock latency at FF
     - 149.2 to 175.8 ps, mean 159.1 ps
   * - the clock pin's tree paths in the timing views
     - 202.5 to 274.7 ps at SS (midpoint 238.6 ps), 127.4 to 178.3 ps at FF (152.8 ps)

Latencies are on the extracted wires of run 600, midway between the early and late arrival with
derates. The views' paths are those of run 600's views as the top read them in run 603. The
shard's 32 clock gates stand high in the tree (16 profile gates of 288 registers and 16 slot-block
gates of 144), and the builder makes a subtree under each of them. None is split.

Top trunk
~~~~~~~~~

The trunk is five ``BUFx16f`` buffers on the spine's centre line (x 237.8 um), from the ``clk`` pin
up to the height of the north shards' clock pins. Its nodes stand at the pin, at the south shards'
clock pins (y 105.32 um), at the mean height of the spine's registers (161.42 um), halfway north
and at the north shards' clock pins (311.63 um). The node halfway north keeps the longest span
short. The north branch still carries some 27 ps of wire, whose delay is the same at both corners,
so its two buffers are RVT, whose delay grows more from FF to SS, and the branch then scales with
the corners as the SLVT balance chains of the spine and the south shards do. Each shard's clock pin
has a tap 3 um from it, fed from the node at its height. The spine's registers and clock gates hang
on one ``BUFx16f`` tap at the third node, under which the builder makes a tree of 205 buffers over
8,700 sinks. The builder also makes the ``aclk`` tree (11 buffers, 178 sinks) and the ``tck`` tree
(45 buffers, 779 sinks).

A shard's port registers spread over some 35 ps, from 5 ps before to 31 ps after the insertion
delay of the shard's view at SS. The shard's views stage therefore writes the earliest and latest
clock latency of its port registers at each corner, and the top fits each shard's window of port
registers, not its insertion delay, to the spine registers' mean arrival:

#. The spine tap gets ``BUFx4`` SLVT buffers ahead of it until the middle of every shard's window
   lies at or before the aim, 5 ps ahead of the spine's mean, at SS and FF, and then loses them
   again as long as that holds.
#. Each shard tap gets the chain of ``BUFx4`` SLVT that brings the shard's view insertion delay to
   the spine's mean, taking the length that leaves the smaller of the two corners' offsets.
#. Each shard tap then tries its chain as it stands, one buffer shorter and one longer, each with
   24 tap buffers (``BUFx4`` to ``BUFx24`` in SLVT, LVT and RVT), and keeps the one whose window
   lies within the 30 ps limit less 1 ps at both corners with its middle nearest the aim.
#. The ``aclk`` root gets a chain that brings the ``aclk`` registers to the spine's mean.

The aim ahead of the mean gives the north shards' scan outputs, which leave half a cycle late and
cross the die to the south edge, what the links into the shards can spare. The balance is made
after the tree and again on the extracted wires before the routed repair, with only the balance
buffers and the taps free to move. It is not made on the global routes, which put the spine's tree
about 90 ps late.

.. list-table:: chains and port registers on the routed top (run 625)
   :header-rows: 1

   * - group
     - ``BUFx4`` SLVT ahead of its tap or root
     - tap
     - port registers from the spine registers' mean, SS / FF (ps)
   * - spine registers
     - 9
     - ``BUFx16f`` LVT
     - mean 547.4 / 351.5 ps after the ``clk`` pin
   * - ``u_shard0``, ``u_shard2`` (north)
     - 1 each
     - ``BUFx24`` RVT
     - -21.6 to +13.7 / -23.2 to +10.4, -20.7 to +14.6 / -22.7 to +10.9
   * - ``u_shard1`` (south)
     - 8
     - ``BUFx24`` LVT
     - -22.1 to +13.1 / -23.3 to +10.2
   * - ``u_shard3`` (south)
     - 8
     - ``BUFx4`` RVT
     - -18.2 to +17.1 / -25.1 to +8.5
   * - ``aclk`` registers
     - 23
     - the tree's root
     - mean +8.6 / +0.7

The port registers' figures are those of flat timing, with each shard as its own netlist and
parasitics (:doc:`flat_timing`).

SRAM clock pins
~~~~~~~~~~~~~~~

Every SRAM input needs 50 ps of hold at every corner, so both levels take the SRAM clock pins off
``clk`` before the tree is built and give each SRAM a ``BUFx12`` of its own, 3 um outside its
clock-pin edge, fed from the register tree.

.. list-table::
   :header-rows: 1

   * - level
     - feed
     - result
   * - shard (run 600)
     - two levels above the nearest leaf that clocks registers of the SRAM's own wrapper (its
       collar), so the SRAM is clocked about one buffer stage ahead of them. The farthest such
       leaf is 59.8 um away.
     - hold at FF +15.5 ps in sign-off, with 6,964 hold buffers in all (2.58% of cell area)
   * - top (run 603)
     - the net ahead of the nearest free-running leaf of the spine tree, 3.0 to 9.0 um away
     - clock pins 23.1 to 30.9 ps after the spine registers' mean at SS and 15.0 to 29.9 ps at
       FF. Hold at FF +5.8 ps in sign-off, with 3,271 hold buffers in all (2.49% of cell area).

Hung straight on a leaf, the 25 fF clock pins of an SRAM slowed the leaf's edge to over 150 ps
(run 101). Left to the tree builder, the SRAMs were clocked well ahead of their registers and every
SRAM input needed hold buffers.

Clock gates
~~~~~~~~~~~

The top's gated nets are left to their gates, without a tree of their own, because such trees were
not balanced against the spine's and came up to 170 ps late (run 200). A gate of more than 32
registers is split in two after the tree is built: the registers are sorted along their longer
spread, the second half moves to a copy of the gate with the same clock, enable and ``SE``, and each
gate is placed at the centre of its registers. In run 603 the 16 profile gates of 56 registers each
became 32 gates of 28, and the clock-pin slew at TT fell from 83.4 ps (run 601) to 43.6 ps against
60 ps. The shard's gates have subtrees of the builder's own (see above) and are not split.

Scan enable
~~~~~~~~~~~

``scan_en`` is buffered by timing repair, not by the tree builder. It reaches every scan flop's
``SE`` pin and every clock gate's test enable.

.. list-table::
   :header-rows: 1

   * - level
     - loads
     - tree
   * - shard (run 600)
     - 18,048 scan flops, 32 clock gates
     - 745 buffers and inverters in 13 levels, at most 95 loads a net
   * - top (run 603)
     - 8,857 scan flops, 32 clock gates, the four shards' ``scan_en`` pins
     - 383 buffers in 11 levels, at most 84 loads a net

The top's budget for ``scan_en`` outside shift is 100 ps, which leaves its tree about 350 ps to
reach the shards' pins (:doc:`constraints`).

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF of each level and the level's settings to the
targets of this document, one line per check:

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
