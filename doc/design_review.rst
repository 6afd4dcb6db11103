Design review
=============

The plan was reviewed before the RTL by readers who had no part in it, each
working concrete cases through it. Every finding that held is listed here
with its fix and the test or run that covers it, and the result where it
has been run. Severity is high where the block would lose data, hang or miss
a locked target, and medium otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - O1
     - Two parties in different class banks but one group bank. The group
       slots are known only after the class-table read, when the next fill is
       already accepted, so two updates meet on one group read port and two
       verdicts land in one cycle. Firm updates refused at the top had
       nowhere to wait.
     - high
     - Any conflict holds the front (input register and lookup) for one
       cycle behind a one-entry skid, so ``fill_ready`` stays registered. A
       16-entry firm-update FIFO per lane lowers ``fill_ready`` above 8
       entries, so no stage behind the lookup stalls.
     - Murphi pipeline model (no error); bench run ``conflicts``
       (group-conflict fill followed by a two-party fill, random firms with
       refusals), passes.
   * - O2, L3
     - At one lane a two-party fill takes two cycles, so the fill rate is
       50 against the goal of 100. With one class-table copy per lane, one
       lane would leave a copy unread.
     - high
     - ``LANES = 2`` is kept whenever it fits the sign-off capacity (see
       second review, case 6). Both class-table copies are read at either
       value, party 0 from copy 0 and party 1 from copy 1.
     - Cell counts at both values (runs 002 and 104); ``FIGURE
       fill_rate_pct`` 100 from the bench run ``workload``; 18 macros in the
       floorplan check, passes.
   * - O3
     - Group slot 7 belongs to firm A in shard 0 and to firm B in shard 1.
       A trip of firm A would purge firm B's maker in shard 1.
     - medium
     - A firm purge is applied only to member slots whose firm slot equals
       the purge's firm slot, from a flop copy of the class table's firm
       field.
     - Bench run ``trips``, passes.
   * - O4, L1
     - A request held over two ``clk`` edges is taken twice, a one-cycle
       response on the wrong phase is lost, a core reset during a read hangs
       the AXI bus, and after ``aresetn`` a late response is taken by the
       next read.
     - high
     - A ``clk``-side bridge makes one handshake per access and holds
       request and response until taken. An ``aresetn`` orphans the owed
       response. During a core reset every access completes with SLVERR.
     - Bench runs ``axi`` and ``resets``, pass.
   * - O5
     - A fill accepted one cycle before its slot's purge acknowledge was
       judged at the class update, after the fence had cleared.
     - medium
     - The fence is taken at acceptance and carried, ORed with the live
       fence in every stage up to the counter write (second review, case 2).
       The rule is stated in port cycles in the interface specification.
     - Bench run ``fence`` (offsets -3 to +1), passes; Murphi protocol
       model, no error.
   * - L2
     - SRAMs start at all ones in gate simulation, so the first fill after
       reset reads counters at their maximum and trips.
     - high
     - Every counter entry has a valid bit in flops, cleared by reset and
       at the end of BIST. A slot is unprotected until enabled, and the
       enables are flops cleared by reset.
     - Four-state simulation with one fill after reset, passes (run 301).
       Gate simulation from three random starts and from all ones
       (sign-off ``gatesim``) passes every run at both levels once the
       testbench judges nothing before the first reset (runs 602, 603).
   * - L4
     - A capture pattern that pulses reset cleared ``test_mode``. With TCK
       stopped ``test_mode`` stayed unknown. ``test_mode`` on the clock-gate
       test pins stopped the timing of gated registers.
     - high
     - ``test_mode`` has an asynchronous clear from the raw ``rst_n``, which
       the tester holds high, while the core reset in test mode comes from
       the reset distribution registers (scan flops). Clock-gate ``SE``
       takes ``scan_en`` alone, and the flow's constraints leave both free.
     - Four-state simulation with TCK stopped, passes (run 301);
       ``check_setup`` in shift and capture (sign-off ``constrained``),
       passes in the early runs of both levels. OpenSTA still passes no edge
       through a gate in shift, where ``scan_en`` holds ``SE`` at 1; the
       hand-off's ``shift_gates.sdc`` opens the gates there, and
       ``handoff-sdc-gates`` leaves no endpoint unconstrained, passes (run
       617).
   * - L5
     - BIST started during full-rate traffic lost counter writes, tripped
       makers on March data and purged them on the live link.
     - medium
     - A start drains the pipelines before the collars switch, verdicts and
       purges stay low during BIST, and the valid bits and enables are clear
       at the end (second review, case 5).
     - Bench run ``bist`` (start during the workload), passes.
   * - B1
     - The top's tree clocks the shard pins with the spine flops, so shard
       port registers run one shard insertion late and the top's link
       outputs miss their budget.
     - high
     - The top's tree is built to each shard's insertion delay per corner
       from the shard's views. The shard's own port budgets are the top's
       less that residual and the channel.
     - Flat timing of the routed top with the four shards' netlists and
       parasitics (``make -f tools/flat.mk flat-timing``), every mode at SS
       and FF: the shards' port registers lie within 25.6 ps of the spine
       registers' mean (limit 30), worst setup +8.4 ps and hold +7.0 ps, no
       negative slack (run 603).
   * - B2
     - The locked ``cells`` values allow more synthesized cells than the
       sign-off command can run in one level.
     - medium
     - ``cells`` stays a ceiling. The capacity of about 110,000
       synthesized cells bounds ``LANES`` and the synthesis settings.
     - Counts of 93,856 and 74,876 cells at the two ``LANES`` values
       (runs 002 and 104); ``signoff validate`` passes on both limits
       files.
   * - B3
     - About 50 ps of hold at every fakeram input, at five buffers an
       input, exceeds the 7% hold-buffer budget.
     - medium
     - SRAM clock pins are taken off the macro tree and hung on the
       register tree next to their collars. HB delay cells are allowed.
     - Hold buffers 0.09% of cell area in the shard after its first tree
       (run 101), and on the final layouts 2.58% in the shard and 2.49% at
       the top (run 603).
   * - B4
     - One source point per bump gives about 2.1% of drop at the top,
       above its 2.0% share.
     - medium
     - Each bump is given to sign-off as points on the straps under its
       pad. The split stays 0.5% in the shard and 2.0% at the top.
     - Shard IR 0.24% on VDD and 0.25% on VSS (run 104), 0.25% in the BIST
       configuration. The top's IR failed at 2.26% on VSS with M7 straps at
       10.8 um (run 601) and reads 1.60% and 1.85% with them at 5.4 um, in
       the fill workload; the BIST configuration is in run 603.
   * - B5
     - The stock flow's run times would bring CI near its limit.
     - medium
     - The project places with its own flow on a faster tool, the top
       starts from the shard's views, and bench and flows run side by side.
     - Per-step CI times, written to ``build/ci_times.txt`` and recorded in
       run 500 (37 minutes). CI at commit ``a5325eb``, which routes both
       levels, took 57 minutes (3408 s), and ``make routed``, added to it
       since, took 34 minutes (2036 s) on the final layouts beside other
       runs (run 603).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - With TCK stopped and no TRST, the BIST start flop powers up at 1 and
       ``rst_n`` does not clear it, so BIST starts by itself after a system
       reset.
     - high
     - The BIST start bit, like ``test_mode``, has an asynchronous clear
       from the raw ``rst_n``. No other TAP bit controls core logic.
     - Bench run ``tap`` (fills flow after ``rst_n`` with TCK never
       clocked) and the four-state reset run (run 301), pass, as does gate
       simulation of the ``tap`` run from random starts and from all ones
       at both levels (runs 602, 603).
   * - 2
     - A fill accepted three cycles after a tripping fill latched no fence
       at the port and read the counter after the trip's write had left the
       forwarding window, so it was counted although its purge was not yet
       accepted.
     - high
     - In every stage up to the counter write the carried fence bit is
       ORed with the live fence of the class slot and, once the group slot
       is known, with the live group-pending bit.
     - Bench run ``fence``, passes; Murphi protocol model, no error.
   * - 3
     - At full fill rate both class-table copies are read every cycle, so a
       firm purge needing firm slots from the table, or an AXI access to the
       table, never gets a port.
     - high
     - The firm slot of every class slot is held in flops. A configuration
       access to the class table holds the front for one cycle, which the
       pipeline model includes.
     - Bench runs ``axi`` (accesses under full traffic) and ``trips``,
       pass.
   * - 4
     - Counting between purge acceptance and re-arm, and the counters after
       re-arm, were undefined.
     - medium
     - Fills after acceptance are counted again but a tripped level does
       not trip again until re-armed. A re-arm clears the tripped flag and
       invalidates the slot's counters. A re-arm before acceptance leaves
       the purge pending.
     - Bench run ``fence``, passes; Murphi protocol model, no error.
   * - 5
     - A BIST start that dropped ``firm_upd_ready`` left a firm update in a
       lane FIFO forever, so the drain never finished.
     - high
     - A start drops only ``fill_ready`` and ``cfg_req_ready``. Firm
       updates, firm purges and purges keep flowing until both levels are
       empty, FIFOs included, and then all five controllers switch together.
     - Bench run ``bist`` (start one cycle after a protected fill, and
       during the workload), passes; Murphi protocol model, no error.
   * - 6
     - The rule to keep the ``LANES`` value nearest 70,000 instances drops
       the second lane, and half the throughput, when two lanes fit.
     - high
     - ``LANES = 2`` whenever its synthesized count fits the sign-off
       capacity, and the floorplan is sized from that count.
     - Cell counts at both values (runs 002 and 104).

Findings of the project's own runs
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A re-arm landing while an update of the same entry is in flight let
       that update write, and forward, counts from before the re-arm (the
       Murphi protocol model's counterexample). The firm bank had the same
       race on its trip.
     - high
     - A re-arm discards the entry's results in flight at both levels.
     - Murphi protocol model, no error; bench runs ``fence`` and
       ``random``, pass.
   * - P2
     - A fill accepted at the edge where ``bist_start`` rises could be left
       in the port register when the collars switch.
     - medium
     - ``bist_idle`` also needs both readies low and no firm purge offered.
     - Murphi protocol model, no error; bench run ``bist``, passes.
   * - P3
     - A membership word written at a variable base reads back from
       synthesis as a negative shift, which the simulator of the mutation
       check gets wrong, so words 1 to 7 of every row read zero there.
     - medium
     - The merge is one fixed-position multiplexer per word, in the shard
       and at the top.
     - Mutation check with no mutant on, passes (run 401).
   * - P4
     - ``scan_en`` and ``scan_out`` held the scan ports' at-speed budget,
       which no tree and no half-cycle lockup path can meet, although
       neither carries an at-speed transfer.
     - medium
     - Outside shift ``scan_en`` has 100 ps and ``scan_out`` no budget.
     - Top placement (run 012) and routing (run 202).

Review of release 1.2
---------------------

Release 1.2 adds spare cells at both levels and margins over the specification's slack bars,
with the outline and pins of release 1.1. Its plan was reviewed in the same way before any
layout work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A ``[frozen]`` table that keeps placement against release 1.1's routed database fails on
       every resized or moved cell of a timing fix, and placing again stitches the chains again
       by location, which a ``logic`` keep rejects.
     - high
     - Each level keeps ports, pins, pin order and outline. Its stages start from synthesis, so
       logic and placement are not kept.
     - ``frozen`` of the shard's whole sign-off passed (run 622); an earlier
       build whose synthesis read the held constraints failed it with 436
       moved pins (run 621). The top's passed on the layouts of run 625.
   * - R2
     - Rebuilding release 1.1 with main's make stops being release 1.1 once 1.2 changes a
       constraint, a stage script or the shard's views, all of which the stages hash, so the
       ``[frozen]`` start would drift.
     - high
     - ``make release-base`` checks commit ``00c477c`` out as a worktree under build/, runs its
       own ``make top`` and holds the routed DEFs to run 610's checksums.
     - The rebuilt start carries run 610's checksums, ``a9955728`` and
       ``733fcd7f`` (run 622).
   * - R3
     - The top's link port buffers and hold cells sit in the edge strips about 200 um from the
       spine, so clusters only in the spine and channels miss the 30 um reach.
     - medium
     - Clusters are placed over all free rows, the edge strips included, before the port
       buffers exist.
     - Spare-cell report at the top: the edge strips hold clusters, but the
       reach failed at 86.4 um in run 622, since clusters in the south spine
       were moved to the die edge. With the clusters fixed before global
       placement it passed at 25.8 um on the layouts of run 625.
   * - R4
     - Margins made ``[[goal]]`` items fail ``goals`` on a miss, and a pending row for them leaves
       the level open, so ``--release`` fails although the specification's bars are met.
     - medium
     - The margins are the project's own targets, the flat-timing script's bar and
       ``scripts/margins.py`` on each level's slack figures. A miss after three attempts is listed
       under a key of the project's own.
     - ``scripts/margins.py`` fails on release 1.1's top (+1.2 ps, its
       self-test), and passed on the 1.2 layouts (shard +14.4 ps and +15.5 ps,
       run 624; top +26.6 ps and +6.7 ps, run 625). Flat timing's bars hold on
       every group of run 625's layouts but the scan outputs, listed under
       ``flat-timing``.
   * - R5
     - Full DRC coverage asked of the shard alone leaves the top windows outside and across the
       shards unchecked, where the top's own cells, spares and abutments are. Draws on a layout
       that later changes count for nothing, and a top draw beside CI ran out of memory.
     - medium
     - Every top window outside and across the shards is part of the coverage, with seeds chosen
       ahead, drawn only on layouts that look closed and away from other large runs. A level's
       union starts again after any change of its layout.
     - The shard's whole run drew 89 of its 441 windows on the 1.2 GDS; no
       further draw has run (run 622).
