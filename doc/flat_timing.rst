Flat timing
===========

The top places four copies of the hardened shard, and its clock tree is
fitted to the clock latency of the shard's port registers as the shard's
views stage gives it at SS and FF. The top's own timing reads the shards by those views, so it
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
     - at least 10 ps of setup and 5 ps of hold slack, the project's margins
       over the specification's zero, overall and on each group of paths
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

Run of 2026-12-25 on the layouts of run 625 (the shard of run 623, the top
rebuilt with the clock fit of run 625). It took 3 min 51 s for all eight
sessions. Offsets are the earliest and latest port register of any shard in
ps from the spine registers' mean (547.4 ps at SS, 351.5 ps at FF). Slack is
the worst in ps.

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
     - verdict and purge ports, setup / hold
   * - func, capture, bist
     - SS
     - -22.1 to +17.1
     - -10.2
     - 13.7
     - 31.9 / 13.7
     - 23.3 / 61.8
     - 57.1 / 123.6
     - 43.6 / 169.4
     - 149.3 / 75.2
   * - func, capture, bist
     - FF
     - -25.1 to +10.9
     - 123.9
     - 10.2
     - 201.2 / 11.1
     - 397.9 / 10.4
     - 421.9 / 38.0
     - 405.6 / 94.9
     - 311.6 / 16.3
   * - shift
     - SS
     - -22.1 to +17.1
     - 600.7
     - 13.7
     - 9122.9 / 13.7
     - 9114.3 / 61.8
     - 9148.1 / 123.6
     - 9134.6 / 169.4
     - 9240.3 / 75.2
   * - shift
     - FF
     - -25.1 to +10.9
     - 769.4
     - 10.2
     - 9292.2 / 11.1
     - 9488.9 / 10.4
     - 9512.9 / 38.0
     - 9496.6 / 94.9
     - 9402.6 / 16.3

The shift runs pass. The func, capture and bist runs at SS fail on one
check: setup over all paths is -10.2 ps, on seven of the scan outputs
(``scan_out[0]`` to ``[3]`` and ``[8]`` to ``[10]``, -1.1 to -10.2 ps,
total -32.3 ps), the
paths from the north shards' output lockup latches to the south edge. Each
latch opens at the falling edge, its arc from the shard's clock pin to
``scan_out`` is 336 ps, and the top's route of about 320 um to the pin takes
some 200 ps through seven repeaters, against the 100 ps that the top's
constraints give these outputs outside shift. These paths carry data only in
shift, where setup over all paths is +600.7 ps. Every other group meets the margins,
and every port register lies within the 30 ps limit at both corners. The
miss is listed under ``flat-timing`` in signoff/pending.

The shards' internal hold was not compared with the shard's own sign-off.
Both corners read the one set of extracted parasitics that the kit gives.
The SRAMs have typical views only, so slack on paths into and out of them is
an estimate.
