Flat timing
===========

The top places four copies of the hardened shard, and its clock tree is
built to the shard's insertion delay as the shard's timing views give it at
SS and FF. The top's own timing reads the shards by those views, so it
cannot show whether the shards' port registers really lie within 30 ps of
the spine registers' mean, or what the link paths see on the real wires.
``scripts/flat_timing.tcl`` times the routed top with each shard as the
shard's own routed netlist and parasitics, in one session for each mode and
corner.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - source
   * - top netlist
     - written from ``build/mmp_top/final.odb`` without fillers and taps into
       ``build/flat/mmp_top.v``; ``u_shard0`` to ``u_shard3`` are instances
       of the module ``mmp_shard``
   * - shard netlist
     - ``build/mmp_shard/views/mmp_shard.v``, the routed shard without fillers
       and taps
   * - parasitics
     - ``build/mmp_top/final.spef`` for the top, and
       ``build/mmp_shard/final.spef`` read into each of the four instances
   * - Liberty
     - the cells and the SRAMs of both levels at the session's corner; the
       shard's timing views are never read
   * - constraints
     - the top's mode file (``constraints/mmp_top/MODE.sdc``), after the
       clock tree, with clocks propagated

The shard's SRAMs get the same 10% cell derate as in the shard's own
constraints, because the top's constraints name only the top's SRAMs.

Port budgets count from the mean clock arrival at the top's own registers,
as in the top's own timing, where the shards are macros. The clock is
therefore stopped at each shard's clock root while the constraints are read
and the mean is taken, and is let through before anything is measured.

Checks
------

A run fails when any of the following does not hold, and also when an input
is missing, the mode has no constraints file or a report cannot be read.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - netlist
     - no timing view of ``mmp_shard`` is read, the design links without
       empty cells, and each of the four instances is the module
   * - parasitics
     - every driver that has a load is annotated and its parasitics reach
       every load, across the boundary of each shard
   * - clock offset
     - every port register of each shard (the registers behind its fill,
       verdict, purge, firm-stream, firm-purge and configuration pins) lies
       within 30 ps of the spine registers' mean, taking each register's
       arrival midway between early and late
   * - slack
     - no negative setup or hold slack, overall and on each group of paths
       below, and each group holds at least one constrained path

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - link
     - through the shards' ``fill_*``, ``verdict_*`` and ``purge_*`` pins
   * - firm stream
     - through ``firm_upd_*``
   * - firm purge
     - through ``firm_purge_*``
   * - configuration
     - through ``cfg_*``
   * - verdict and purge ports
     - to the top's ``s*_verdict_*`` and ``s*_purge_*`` outputs

``make -f tools/flat.mk flat-timing`` runs the four modes at SS and FF and
writes one report per run (``build/flat/MODE_CORNER.txt``), the worst path
of each group (``MODE_CORNER_paths.txt``) and the table
``build/flat/summary.txt``. A run missing from the table fails it.
``make -f tools/flat.mk flat-timing-selftest`` gives each shard's clock root
150 ps of extra wire delay (``tests/cases/flat_timing_late_shards.tcl``),
and the run must fail the offset of all four shards and hold on the link
paths. A missing SPEF and an unknown mode must fail too.

Results
-------

Run of 2026-12-23 on the layouts of run 605 (top rebuilt from its power grid
on with the denser grid over the shards, shard unchanged since run 600). It
took 4 min 29 s for all eight sessions, beside other runs.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - offset, latest
     - setup, all
     - hold, all
     - link setup / hold
     - firm stream setup / hold
     - firm purge setup / hold
     - configuration setup / hold
     - verdict and purge ports, setup
   * - func, capture, bist
     - SS
     - +25.5
     - 3.6
     - 23.1
     - 3.6 / 23.1
     - 22.5 / 69.6
     - 8.3 / 150.5
     - 30.4 / 199.1
     - 9.1
   * - func, capture, bist
     - FF
     - +27.1
     - 96.5
     - 10.9
     - 206.6 / 12.0
     - 389.4 / 28.8
     - 387.9 / 68.4
     - 408.2 / 81.8
     - 249.8
   * - shift
     - SS
     - +25.5
     - 622.2
     - 23.1
     - 9094.6 / 23.1
     - 9113.5 / 69.6
     - 9099.3 / 150.5
     - 9121.4 / 199.1
     - 9100.1
   * - shift
     - FF
     - +27.1
     - 742.0
     - 10.9
     - 9297.6 / 12.0
     - 9480.4 / 28.8
     - 9478.9 / 68.4
     - 9499.2 / 81.8
     - 9340.8

Every run passed. The tightest path is a link input at SS (3.6 ps), and the
latest shard port register is 2.9 ps inside the 30 ps offset at FF.

Run of 2026-12-22 on the layouts of run 603 (top from commit 7f7ee0d,
shard unchanged since run 600). Each session took about a minute with four
threads on 510,000 cells (60,861 of the top's own and 112,359 in each
shard). Offsets are in ps from the spine registers' mean (507.0 ps at SS,
308.9 ps at FF). Slack is the worst in ps, and the total negative slack was
0 in every group and run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - offset, earliest to latest
     - setup, all
     - hold, all
     - link setup / hold
     - firm stream setup / hold
     - firm purge setup / hold
     - configuration setup / hold
     - verdict and purge ports, setup
   * - func, capture, bist
     - SS
     - -9.8 to +25.4
     - 8.4
     - 23.8
     - 10.3 / 23.8
     - 22.8 / 84.4
     - 11.8 / 143.1
     - 27.6 / 195.1
     - 10.3
   * - func, capture, bist
     - FF
     - -4.3 to +25.6
     - 98.3
     - 7.0
     - 200.9 / 7.0
     - 401.3 / 38.0
     - 392.1 / 62.1
     - 405.2 / 85.1
     - 238.3
   * - shift
     - SS
     - -9.8 to +25.4
     - 622.8
     - 23.8
     - 9101.3 / 23.8
     - 9113.8 / 84.4
     - 9102.8 / 143.1
     - 9118.6 / 195.1
     - 9101.3
   * - shift
     - FF
     - -4.3 to +25.6
     - 743.8
     - 7.0
     - 9291.9 / 7.0
     - 9492.3 / 38.0
     - 9483.1 / 62.1
     - 9496.2 / 85.1
     - 9329.3

Every run passed. The three at-speed modes gave the same worst figures. The
port registers of each shard spread by 18 to 30 ps, which is the shard's own
skew, and their mean lies within 4 ps of the spine's mean at SS and within
14 ps at FF, so the tree meets the offset with 4.4 ps to spare at the worst
register. The tightest paths at SS are the verdict and purge outputs and
the link inputs (10.3 ps) and the firm purge paths (11.8 ps), and the worst
hold is on the link paths at FF (7.0 ps). The run of the layouts of commit
4a200a4, before the fixes of run 601, gave 0.7 ps of setup and 10.1 ps of
hold.

With the shard clocks 150 ps late, the layouts of commit 4a200a4 gave offsets of
+144.0 to +173.1 ps at FF, hold of -147.0 ps on the link paths, and -86.4,
-66.0 and -82.5 ps on the firm-stream, firm-purge and configuration paths.

The shards' internal hold was not compared with the shard's own sign-off.
Both corners read the one set of extracted parasitics that the kit gives.
The SRAMs have typical views only, so slack on paths into and out of them is
an estimate.
