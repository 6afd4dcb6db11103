010 Top floorplan and grid on a stand-in shard
==============================================

The top's floorplan, pin, keep-out, grid, bump and placement scripts were first run against a
stand-in shard, because the shard abstract did not exist yet. The stand-in was a LEF of 174.96 x
174.96 um with the shard's ports on M4 (links on the west edge, the rest around the middle of the
east edge) and M6 supply straps, and a Liberty file with the ports and no timing arcs. The top's
netlist was first a scratch one with the four shards and twelve spine macros, then the top RTL as
it stood, synthesized with the shard as a library cell. A second abstract was written from the
shard's own placed database (``build/mmp_shard/repair.odb``, 207.36 x 207.36 um) to try the real
size and pin positions. None of these inputs is kept.

Keep-out channel
----------------

With a keep-out channel of 11.88 um the spine came to 63.936 um after the die width was rounded up
to whole sites, which left the keep-out 11.968 um from each shard, 0.03 um under the limit. The
channel was set to 11.5 um, which gives 11.536 um after rounding.

Rails beside the firm banks
---------------------------

The first grid left six rail segments beside the banks and membership macros without a via up
(log excerpts in ``tools/logs/010-top-grid.txt``).
The SRAM grid's halo was 2 um, the same as the row halo, so the spine's M5 straps stopped exactly
where the rows began. With a halo of 1 um on the SRAM grid the warnings were gone.

Straps under the bumps
----------------------

The mesh was first drawn from the ground rail, with VSS straps on 4.2 + 10k um and VDD on
9.2 + 10k um, so each 20 um pad covered only two straps of its rail. Drawing it from the supply
rail at half the mesh pitch put VDD on 5 + 10k um and VSS on 10k um, three straps under each pad.
On the real shard's die the two top rows of VDD bumps at y = 425 um had pads reaching past the die
edge (427.68 um) and no strap of the required length under them, so ``bump_sources.py`` failed.
Only bumps whose pad lies wholly on the die are now used.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - bumps VDD / VSS
     - points a bump
     - placed WNS (ns)
   * - stand-in, first mesh
     - 422.496 x 362.880
     - 56 / 56
     - 6
     - not run
   * - stand-in, mesh from VDD
     - 422.496 x 362.880
     - 56 / 56
     - 9
     - -0.133 (top RTL)
   * - abstract from the shard's placement
     - 486.432 x 427.680
     - 80 / 72
     - 9
     - +0.016

The slacks rest on a shard Liberty without arcs, so the links, streams and every other path
through a shard were not timed. On the smaller stand-in the worst ``clk`` path (-0.106 ns) ran from
one stream buffer through the crossbar's arbitration to another, 180 um apart. ``check_power_grid`` found both rails connected.
Nineteen warnings of a missing M5 to M6 via at the edge of the bank grid (y = 230.7 um) were left,
because other vias join those straps. Routing, hold and sign-off were not run.
