623 Release 1.2: fixed spares, release 1.1's pins and the top's closure
=======================================================================

This run rebuilt both levels with three RTL mends (a re-arm that meets a
trip in flight keeps the trip's fence and purge, a restarted BIST's first
poll reads ``done`` as 0, and the TAP's Update-DR acts on the test controls
only after Test-Logic-Reset since ``rst_n``), and with the flow changes that
the layouts below called for. The top now meets the specification's setup
and hold bars. It misses the project's own margins by 4.8 ps of setup and
1.0 ps of hold.

Pins
----

The shard's RTL mend gave the pin placer a new netlist, and the shard's
``frozen`` check failed with 566 of its 567 pins moved:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 222 s
           fail pins: 566 changes: bist_done (was M4 201.876 124.032 201.96 124.056,
                is M4 201.876 77.856 201.96 77.88), ...

Both levels' pin stages now place release 1.1's pins from tables that
``scripts/release_pins.py`` writes from release 1.1's routed DEFs
(``make release-pins``). The shard's ``frozen`` check then passed (4 of 4),
and so did the top's.

Spares
------

Run 622's top failed its spare reach at 86.4 um. Two causes were found. The
spare stage took every fourth row segment, and rows cut by macros come in
segments, so in stretches with four segments a row the east edge strip was
never sampled. And the clusters, placed loose after global placement, were
carried by detailed placement to the die's edge where the spine's rows were
full. The stage now samples every fourth row by height and fixes each spare
on the free sites nearest its cluster's point, and at the top it runs ahead
of global placement, so the placer spreads the logic round the clusters. The
chain stitch passes over every ``spare_*`` cell.

With run 622's pitch the top got 84 clusters (1.96% of its cell area). Its
edge strips are 2.3 um wide, so a pitch of 40 um, extra clusters past 26 um
and one cell of each kind gave 71 clusters at 1.43%.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - share of cell area
     - largest distance (run 622)
     - largest distance (run 623)
   * - ``mmp_shard``
     - 34
     - 1,360
     - 0.90%
     - 29.94 um
     - 24.78 um
   * - ``mmp_top``
     - 71 (56)
     - 994 (1,008)
     - 1.43% (1.31%)
     - 86.41 um
     - 25.93 um

Top timing
----------

The first top with fixed spares missed setup by 95 ps at SS, from its
lockup latches into ``u_shard*/scan_in[2]``:

.. code-block:: text

   fail setup/func/SS: -0.095395 ns (at least 0), scan_lockup_shard_14/Q to
        u_shard3/scan_in[2]; 13 of 20779 endpoints miss, by 0.5267 ns in all
   fail output_setup/func/SS: -0.033474 ns, u_shard0/scan_out[0] to scan_out[0]
   fail hold/func/FF: -0.001436 ns, s2_fill_data[91] to u_shard2/fill_data[91]

The latches open at the falling edge on the spine's tree, about 100 ps after
the shard's register mean. The shard's flow timed ``scan_in`` with its scan
budget of 280 ps, had 221 ps of slack on it, and left segment 2's first flop
190 um away behind an ``INVx1`` (setup of ``scan_in[2]`` +83 ps in the SS view,
-27.5 ps in release 1.1). The shard's layout constraints now hold ``scan_in``
to 620 ps, and the four inputs' setup fell to -67 to -99 ps. The firm purge
misses (-33 to -9 ps into ``firm_purge_data``) came from the top's side; the
shard's setup on those pins is better than release 1.1's.

Two top builds followed on that shard, side by side:

.. list-table::
   :header-rows: 1

   * - repair aims at
     - setup, SS
     - hold, FF
     - worst
   * - +15 ps setup, +10 ps hold (the flow's setting)
     - +5.2 ps
     - +4.0 ps
     - meets the specification's bars
   * - +30 ps setup, +15 ps hold
     - +11.6 ps
     - -0.3 ps
     - hold at ``s0_fill_data[50]`` into ``u_shard0``

The second meets the setup margin and loses hold at a link input, the
conflict of run 621: the fill bit's short path to a port register needs
delay at the top, which the long path to the fence registers pays. The
first is kept, and ``mmp_top:slack`` left signoff/pending. The margins stay
listed under ``top-margins``.

Metal-only ECO
--------------

``eco/idcode_version.tcl`` was rewritten for this top's netlist (the TAP
change renamed its nets). It takes an inverter, an OR2 and an AND2 of
cluster 64, 15 um from ``u_tap.dr[29:28]``. ``make -f tools/eco.mk eco
eco-gds ECO_EDITS=eco/idcode_version.tcl`` touched 7 nets, left no router
marker and no cell change, and ``signoff run signoff/mmp_top-eco.toml --only
frozen`` passed 4 of 4 with ``base_layers``, its start and views copied by
hand into ``build/eco_trial``. The ECO's timing, DRC and equivalence were not
judged.

Sign-off
--------

``signoff run signoff/mmp_shard.toml --release -j 8`` on the routed shard
(DEF MD5 ``035e8958``), with the figures recorded just before by ``--only
placement,routing,power,ir,slack --record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 290 s
   PASS  slack        72 of 72 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 2434 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3152 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mmp_shard: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 618)
     - release 1.2 (run 623)
   * - setup slack, SS
     - +17.0 ps
     - +14.4 ps
   * - hold slack, FF
     - +15.5 ps
     - +15.5 ps
   * - cell area
     - 15,885.8 um2
     - 16,138.3 um2
   * - wire length
     - 914,314 um
     - 991,367 um
   * - power, TT workload
     - 136.9 mW
     - 137.2 mW
   * - IR drop, VDD
     - 0.25%
     - 0.31%
   * - mutants, all and control
     - 29/30, 18/20
     - 28/30, 18/20

``signoff run signoff/mmp_top.toml --release -j 8`` on the routed top (DEF
MD5 ``e86d00f2``), with the shard's pass above, passed every check but
``record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 244 s
   PASS  slack        84 of 84 items passed, 884 s
   PASS  ir           2 of 2 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 3604 s
   PASS  drc          3 of 3 items passed, 4314 s
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 6152, recorded as 6128 (within 0.02)
   SIGNOFF FAIL mmp_top (not signed off): 30 passed; failed: record

The TAP's two new registers for the mends (the done hold and the flag of a
Test-Logic-Reset since ``rst_n``) added 24 endpoints under the crossing
exceptions, and the figure recorded before this run came from ``--only
placement,routing,power,ir,slack``, which leaves ``exceptions`` out. A run of
``--only exceptions --record`` to record it was stopped after 38 minutes
without its verdict, so runs/signoff.csv still holds 6,128 and
``mmp_top:record`` is listed in signoff/pending. Top figures: setup +5.2 ps, hold +4.0 ps, IR drop 1.53% on
VDD, 643.6 mW on the TT workload, mutants 26/30 and 19/20.

Beside the whole runs, on the same layouts: the final checks (chain map,
floorplan check, scan shift of both netlists, cell and clock reports, spare
report) passed, as did the bump comparison, equivalence of both netlists and
the four-state reset run. Flat timing failed:

.. code-block:: text

   mode    corner offset setup  tns   hold tns  ...
   func    SS     +31.9  -18.2  -65.6 29.4 0.0  ...
   func    FF     +41.7  88.5   0.0   5.9  0.0  ...

Its setup miss is on seven scan outputs (``scan_out[0]`` -18.2 ps), from the
shards' output lockup latches to the south edge, in func, capture and bist,
where those paths carry no data; the sign-off's timing on the shard's views
passes them. Its offset miss is the shards' port registers against the
spine registers' mean: up to +31.9 ps at SS on every shard and +41.7 ps at
FF on the north shards, against 30 ps. A shard's port registers spread about
35 ps, mostly after their mean, and after routing the north shards' taps
come 14 ps later at FF than the tree balanced them. Both stay open under
``flat-timing``.

Not run
-------

No CI trial ran on these changes, and no ``make signoff`` from a clean
checkout. DRC checked only the deck's own draw of windows at each level; the
further seeds over every shard window and every top window outside and
across the shards were not drawn on the 1.2 layouts.
