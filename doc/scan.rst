Scan chains
===========

Prudhoe-MMP has 16 scan chains, stitched by placement after global placement at both levels. Chain
K starts at the top port ``scan_in[K]``, runs a segment of top flops, enters shard K/4 at its
``scan_in[K mod 4]``, runs that shard's segment K mod 4 and leaves by the shard's
``scan_out[K mod 4]`` to the top port ``scan_out[K]``. The flows swap every flop to
``SDFHx1_ASAP7_75t_R`` after the floorplan, with ``SE`` on ``scan_en`` and ``SI`` tied to the flop's
own ``QN``. The scripts in flow/scan replace those ties with the chains. They use only the
database (odb) and OpenROAD's commands, so they run as a hook in any session that has the placed
design loaded.

Chains
------

Each chain passes these cells, in this order.

.. list-table::
   :header-rows: 1

   * - cells
     - level
     - clock
   * - top segment, ``aclk`` run, where the segment holds ``aclk`` flops
     - top
     - ``aclk``
   * - lockup latch ``scan_lockup_clock_K``, where the segment changes clock
     - top
     - ``aclk``
   * - top segment, ``clk`` run
     - top
     - ``clk``
   * - lockup latch ``scan_lockup_shard_K``, next to the shard's ``scan_in`` pin
     - top
     - ``clk``
   * - shard segment K mod 4
     - shard
     - ``clk``
   * - lockup latch ``scan_lockup_out_I``, next to the shard's ``scan_out[I]`` pin
     - shard
     - ``clk``

The lockup latch is ``DLLx1_ASAP7_75t_R``, transparent while its clock is low. It is clocked by the
clock of the flop before it, so data launched at a rising edge reaches the next flop half a cycle
later and the skew between the two clock trees is no hold risk. A latch adds no shift cycle, so a
chain's length is its number of flops. The scan flop has ``QN`` only and inverts at every flop,
so a chain of odd length delivers its input inverted.

Shard segments must be equal to within one flop and top segments too, so the 16 chains differ by
at most two flops, well inside the 1% allowed.

Test program view
~~~~~~~~~~~~~~~~~

To the tester, chain K runs from the top port ``scan_in[K]`` to the top port ``scan_out[K]``, with
``test_mode`` set through the TAP's SCAN register and ``scan_en`` at 1. A load or unload takes one
shift cycle per flop of the chain, because the lockup latches add none. The value at ``scan_out[K]``
after shift cycle c + L is the value applied at ``scan_in[K]`` in cycle c, where L is the chain's
length, and it is inverted where the table below says so. A value captured in the flop at position
p (1 next to ``scan_in``) reaches ``scan_out`` after L - p shift cycles, inverted where L - p + 1
is odd, because it passes the output of that flop and of every flop after it.

Every ``SDFH`` flop drives the chain from ``QN``, so each flop inverts once. Buffers and inverters
on the scan path are counted too. In the final layouts the inversion at ``scan_out`` equals the
parity of the chain's length in every chain.

Chain summary
~~~~~~~~~~~~~

The table is generated from the chain map of the final layouts by ``make -f scripts/handoff.mk
handoff-chains``, and its first line names the layouts. Places are cell centres in the top's
frame, in um. ``scan_lockup_shard_K`` is placed in the top and ``scan_lockup_out_I`` in the shard
that the chain passes.

.. include:: generated/chains.rst

Placement order
---------------

The flops are ordered by a closed walk over square tiles of the core (spanning-tree coverage).
Tiles of 8 um that hold flops are joined by a spanning tree, each tile is split into four quarters
of 4 um, and the walk goes round the tree through the quarters, so consecutive quarters always
touch. Flops inside a quarter are taken in the direction of travel. The walk passes a tile on a
narrow corridor twice, down one side and back up the other, so an empty quarter of an occupied tile
takes the nearest flop of its fullest sibling, and neither pass runs empty. A hop between flops of
occupied tiles then stays within two touching tiles, 16 x 8 um, which is at most 24 um against the
limit of 30 um. Only a bridge over empty tiles can be longer. The tree joins all occupied tiles
before it crosses an empty one, so each island of flops hangs on one bridge of the fewest empty
tiles. A walk of at most 2,000 flops, such as the top's ``aclk`` run, is then shortened by 2-opt,
because a sparse run bridges many empty tiles.

Global placement leaves some flops over macros. For ordering, such a flop is taken at the nearest
macro edge inside the core, where detailed placement will move it. Macros are widened by 1 um for
this, so that a flop in the gap between two abutting macros is moved out too.

In the shard, the walk is opened at its longest hop and cut into four equal segments. The segment
ends therefore lie where the walk puts them, not at the scan pins, and the wires from ``scan_in``
to the first flop and from the last flop to the lockup latch can be 200 um long. They are buffered
by the flow's repair like any other long net.

In the top, each clock has its own walk. The ``aclk`` run comes first, and the ``clk`` walk is
opened at the flop nearest the end of the ``aclk`` run, so every top segment ends on ``clk``. The
order is cut into 16 equal pieces. Pieces are given to chains so that the sum of the distances
from each piece's last flop to its shard's ``scan_in`` pin is small, first greedily and then by
swapping pairs. A piece is turned round where its first flop is the nearer, unless it changes
clock. The input of each shard ``scan_in`` pin is taken off the top port, and the buffers that
global placement had put on that net are removed.

A synchronizer's first stage (``sync_2ff`` instances, names matching ``u_*sync.stage1``) is moved
in front of its own second stage. Its output then feeds only that flop, and no segment can end on
it.

Cells off the chains
--------------------

.. list-table::
   :header-rows: 1

   * - cells
     - reason
   * - flops on ``tck`` (``u_tap``, including the TAP's ``u_done_sync``)
     - they hold the test set-up, which must not change while the chains shift
   * - ``u_core_reset_sync`` and ``u_axi_reset_sync`` stages
     - asynchronous reset stages; no ASAP7 scan flop has an asynchronous reset
   * - spare flops (names beginning ``spare_``) with the clock pin on a tie net
     - spare cells for metal-only ECOs, which the stitch passes over

The chain map lists each of them with its reason. Any other flop that is on no chain fails the
check.

Hook
----

The hooks are sourced in a place-and-route session (see ``tools/``) that has the globally placed
database loaded, before detailed placement:

.. code-block:: tcl

   global_placement ...
   source flow/scan/stitch_shard.tcl    ;# or stitch_top.tcl at the top
   # save the stage; resizing and detailed placement follow

New lockup latches are put on the row site nearest their target with status ``PLACED``, and the
flow's detailed placement legalizes them with everything else. Each hook prints its segments and
writes them to the report below.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``SCAN_REPORT``
     - ``$BUILD/reports/scan_stitch.rpt``
     - stitch report
   * - ``SCAN_WALK_STEP_UM``
     - 4
     - quarter tile of the walk
   * - ``SCAN_MAX_HOP_UM``
     - 30
     - hops over this are listed in the report
   * - ``SCAN_CLOCK``
     - ``clk``
     - core clock port; lockups into and out of shards use it
   * - ``SCAN_LOCKUP_CELL``
     - ``DLLx1_ASAP7_75t_R``
     - lockup latch
   * - ``SCAN_SKIP_CLOCKS``
     - ``tck``
     - scan flops on these clocks are left off (top)
   * - ``SCAN_SYNC_FIRST_STAGE``
     - ``(^|\.)u_[A-Za-z0-9_]*sync\.stage1[^0-9]``
     - synchronizer first stages (top)

``stitch_run.tcl`` runs a hook outside the flow, on a copy of a placed database. With
``SCAN_LEGALIZE=1`` it also legalizes, to measure the hops as detailed placement will leave them.

Chain map and checks
--------------------

``scripts/chain_map.py`` reads a stitched DEF of the shard, or of the top together with the
shard's DEF, and traces every chain from its ``scan_in`` port through buffers and inverters. It
writes the chain map (a table of the chains, then every cell of every chain in order with its
clock, place and hop, then the cells off the chains) and a summary of length and inversion per
chain for the shift bench. Hops are Manhattan distances between cell centres.

.. list-table::
   :header-rows: 1

   * - the check fails on
     - limit
   * - a chain shorter than the longest by more than
     - 1%
   * - a hop between consecutive flops of a shard segment over
     - 30 um
   * - a clock change or partition junction without a lockup latch between the two flops
     -
   * - a lockup latch on another clock than the flop before it, a lockup into a shard that is not
       in the top, or a shard segment without a lockup ahead of ``scan_out``
     -
   * - a segment that ends on a synchronizer's first stage
     -
   * - a ``scan_in`` port that reaches no scan flop, a fork or loop, a ``scan_out`` port not driven
       by a complete chain, or a chain that enters the wrong shard pin
     -
   * - a flop on no chain without a reason listed above, or a spare flop on a chain
     -
   * - an input it can't read
     -

Hand-off chain map
~~~~~~~~~~~~~~~~~~

``handoff-chains`` runs the chain map on the routed DEFs of both levels (``HANDOFF_SHARD_DEF`` and
``HANDOFF_TOP_DEF``, by default ``build/mmp_shard/final.def`` and ``build/mmp_top/final.def``) with
``--export``, which writes the map as a TSV file. It fails on any fault of the checks above. The
files are written to ``build/handoff/chains``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mmp_shard.tsv``
     - the shard's four segments from ``scan_in[I]`` to ``scan_out[I]``, in the shard's own frame
   * - ``mmp_top.tsv``
     - the top's own cells of the 16 chains, with their lockup latches, and the top's cells off the
       chains
   * - ``chains.tsv``
     - the 16 chains from ``scan_in[K]`` through the top and the shard to ``scan_out[K]``, with the
       shard's cells placed in the top's frame (``u_shard2`` and ``u_shard3`` are mirrored)
   * - ``mmp_shard_map.txt``, ``mmp_top_map.txt``
     - the chain maps of the check

Each TSV file starts with a line that names the DEFs and their dates, then the column names. Every
chain is listed in shift order from its ``scan_in`` port to its ``scan_out`` port, followed by the
cells off the chains.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``chain``
     - chain number, ``-`` for a cell off the chains
   * - ``position``
     - the flop's place in the chain from 1 at ``scan_in``, ``-`` for ports and latches
   * - ``kind``
     - ``port``, ``flop``, ``latch`` (lockup latch) or ``off``
   * - ``partition``
     - ``top``, the shard instance (``u_shard0`` to ``u_shard3``), or ``shard`` in the shard's own file
   * - ``cell``, ``master``
     - instance name in its level and its cell
   * - ``clock``
     - the clock port at the root of the cell's clock pin (``clk``, ``aclk`` or ``tck``)
   * - ``x_um``, ``y_um``
     - cell centre, or the port's pin place
   * - ``hop_um``
     - Manhattan distance to the previous cell or port of the chain
   * - ``note``
     - at ``scan_out``: ``inverted`` or ``not inverted``. For a cell off the chains: the reason.

Shift simulation
----------------

The bench in ``tb/scan`` flushes every chain of a netlist with ``scan_en`` at 1 and a 10 ns clock.
Each chain gets a ``0011`` pattern (shifted by the chain number) for its length plus 16 cycles,
then zeros with a single one, placed three cycles apart from chain to chain. From cycle L of a
chain of length L on, every sample of ``scan_out`` must equal the input of L cycles before,
inverted where L is odd. ``scan_in`` changes and ``scan_out`` is sampled 2 ns after the falling
edge, when the lockup latches ahead of the outputs are open. The lengths and inversions come from
the chain map's summary, so the simulation checks the netlist against the map.

The shard bench drives ``test_mode`` directly. At the top, ``test_mode`` comes from the TAP, so the
bench resets the TAP with TMS, loads the SCAN instruction (``1001``) and shifts a 1 into the SCAN
register, then checks the output of ``u_tap/u_test_mode_buf`` before it starts. The netlists run
with the platform's cell models, which have no delays. Flop and latch outputs are given 10 ps in
the copy made for the run, because a flop behind a clock gate sees its edge a few delta cycles
late and would otherwise take the new value of the flop before it. The top starts from random flop
states, because its TAP leaves reset by TMS alone and stays unknown from an unknown start in a
four-state run.

Routed layouts
--------------

The same checks run on the routed levels as ``final-checks`` in ``scripts/final_checks.mk``. The
chain map reads ``build/mmp_shard/final.def`` and ``build/mmp_top/final.def``, and its summaries
drive the shift simulation of the final netlists, ``build/mmp_shard/views/mmp_shard.v`` and
``build/mmp_top/final.v`` (both written by the flows without fill and tap cells). The floorplan
check reads the two routed DEFs, and the cell and clock reports read the ``final`` stage of each
level at SS and FF on extracted wires. Every part runs even when another one fails, a missing
input fails its part, and the results go to ``build/final_checks``. CI runs the chain map alone on
the two routed DEFs that it builds, into ``build/ci_chains``.

On a routed DEF the floorplan check also fails when the DEF holds no signal wiring, and it checks
every wire segment and via against the routing layers and the keep-out. The shard's utilization
is only reported there, because the target sizes the core for the placed cells, and the clock
tree, hold repair and routed repair add cells to that fixed core afterwards.

``final-checks-selftest`` runs the selftests of the chain map, the floorplan check (with a routed
bad case that has a wire across the keep-out and a via up to M8), the shift bench on the final
shard netlist, and the cell and clock reports with limits below their figures.

The checks ran in the clean rebuild of run 610 (commit ``4651d66``), whose layouts are
identical to those signed off in runs 604 and 606, and every part passed.

.. list-table::
   :header-rows: 1

   * - figure
     - routed result
     - limit
   * - shard segments
     - 4 of 4,512 flops, longest hop 17.98 um
     - 30 um
   * - chains
     - 16 of 5,065 or 5,066 flops (553 or 554 in the top), 0.02% apart
     - 1%
   * - lockup latches
     - 33 (16 into the shards, 16 ahead of the shards' ``scan_out``, one at the change from
       ``aclk`` to ``clk`` in chain 7)
     -
   * - longest top hop
     - 183.44 um, in the ``aclk`` run of chain 7
     - none
   * - cells off the chains
     - 776 on ``tck`` and the 4 reset synchronizer stages
     -
   * - shift simulation
     - no mismatch on any of the 4 shard chains (4,556 bits each) or the 16 top chains (5,146 or
       5,147 bits each)
     -
   * - shard utilization
     - 66.0% (63.7% on the placed DEF)
     - 62 +/- 3% at placement
   * - widest channel
     - 11.536 um
     - 12 um
   * - keep-out
     - no cell, pin or signal wire
     -
   * - signal routing
     - none above M6 in the shard and M7 in the top
     -
   * - SLVT share
     - 12.88% in the shard, 15.48% in the top
     - 28%
   * - hold buffers
     - 6,964 in the shard (2.58% of cell area), 2,425 in the top (1.81%)
     - under 7%
   * - shard port registers from the spine registers' mean
     - -9.1 to -4.8 ps at SS, +2.5 to +14.7 ps at FF
     - 30 ps

The shift simulation has no delays, so it shows the chains' connections and not their timing.

Running
-------

The commands are in ``tools/scan.mk``:

.. code-block:: sh

   make -f tools/scan.mk scan-stitch-check        # stitch copies of both placements and check them
   make -f tools/scan.mk scan-shift-sim           # shift the shard's and the top's netlists
   make -f tools/scan.mk check-chains             # check stitched DEFs (SHARD_STITCHED_DEF, TOP_STITCHED_DEF)
   make -f tools/scan.mk check-chains-selftest    # the check must fail on tests/cases/scan_chains_bad
   make -f tools/scan.mk scan-shift-sim-selftest  # the bench must fail on a wrong chain summary

The checks of the routed levels are in ``scripts/final_checks.mk``:

.. code-block:: sh

   make -f scripts/final_checks.mk final-checks           # every part on the routed levels
   make -f scripts/final_checks.mk final-checks-selftest  # every part must fail on its bad input

The hand-off files are written by ``scripts/handoff.mk``:

.. code-block:: sh

   make -f scripts/handoff.mk handoff-chains    # chain map export of the final layouts, and the table above
   make -f scripts/handoff.mk handoff-selftest  # each hand-off script must fail on its bad input

Everything else is written under ``build/scan``. ``SHARD_NETLIST``, ``TOP_NETLIST``, ``SHARD_CHAINS``
and ``TOP_CHAINS`` point the simulation at other netlists, for example the final ones with a chain
map made from the final DEFs.
