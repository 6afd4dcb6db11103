102 Shard routing and hand-off views
====================================

The shard was taken from synthesis to GDS and views with
``make -f tools/flow.mk final`` (5 min 5 s from the floorplan on 8 threads).
After the clock tree of run 101, ``grt`` routes globally on M2 to M6 (clocks
from M4) and repairs on the global routes, ``drt`` routes in detail and repairs
on the extracted wires at SS and FF, ``fill`` places fillers, and ``final``
writes the netlist, the constraints, the GDS and the views.

Global route
------------

Every gcell edge that went over the adjusted capacity (0.25 off each layer)
still had free tracks, so the route had no overflow and detailed routing was
started. Usage after the first route:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - edges over the adjusted capacity
   * - M2
     - 19.6%
     - 1
   * - M3
     - 38.0%
     - 26
   * - M4
     - 33.6%
     - 0
   * - M5
     - 33.5%
     - 4
   * - M6
     - 33.6%
     - 11

``check_antennas`` found no violation after global and after detailed
routing, as expected with ASAP7's LEF, which has no antenna rules.

Banks left 10 nm apart
----------------------

The first detailed route ended with 9 markers, all metal spacing on M1 to M3
between two counter banks of each bank row:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:g_bank\[1\].u_class.g_word\[1\].u_counter.u_macro inst:g_bank\[1\].u_class.g_word\[2\].u_counter.u_macro
   	bbox = (139.4180, 53.4720) - (139.4280, 87.0720) on Layer M1

``macros.tcl`` placed the second pair of each row at the east edge of the
first pair, and the rounding to whole sites left the two macros 10 nm apart,
under the spacing of their obstructions. The pairs now stand
``BANK_PAIR_GAP`` (0.54 um) apart. The core is 13.5 um wider than the macro
rows need, so the gaps fit. The ``drt`` stage now stops when markers are left.

.. list-table::
   :header-rows: 1

   * - bank pairs in a row
     - markers after detailed routing
     - routed setup slack (ps)
     - routed hold slack (ps)
   * - 10 nm apart
     - 9
     - 29.6
     - 13.5
   * - 0.54 um apart
     - 0
     - 13.7
     - 16.6

The two rows are from different RTL versions, so their slacks do not compare.
Detailed routing took 18 s. Log excerpts are in ``tools/logs/102-routing.txt``.

Timing by stage
---------------

The flow's own figures, worst over SS and FF with both loaded (setup comes
from SS and hold from FF):

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - setup slack (ps)
     - hold slack (ps)
     - cell area (um2)
   * - ``repair`` (placed, ideal clock)
     - placement
     - 6.3
     - 31.8
     - 24,817
   * - ``cts``
     - placement
     - 18.6
     - 11.2
     - 25,194
   * - ``grt``
     - global routes
     - 19.9
     - 20.5
     - 25,271
   * - ``drt``
     - extracted
     - 13.7
     - 16.6
     - 25,271

The areas include the macros. The repair after detailed routing found
nothing to do. On the routed shard, judged one corner a session
(``make -f tools/flow.mk cell_report REPORT_SOURCE=final REPORT_PARASITICS=extract``):

.. code-block:: text

   corner SS
   clock clk registers: 18048, latency 244.6 to 296.4 ps, mean 267.5 ps, spread 51.8 ps
   setup slack 13.7 ps, tns 0.0 ps
   hold slack 36.0 ps, tns 0.0 ps
   hold buffers 424, area 26.8 um2, 0.18% of cell area (limit under 7%)
   SLVT cells 15727, 16.78% of cells (limit 28%)
   corner FF
   clock clk registers: 18048, latency 146.0 to 181.4 ps, mean 163.1 ps, spread 35.5 ps
   setup slack 180.0 ps, tns 0.0 ps
   hold slack 11.6 ps, tns 0.0 ps

The worst clock-pin slew at TT on the extracted wires is 45.0 ps, against
ASAP7's 60 ps.

Sign-off
--------

``signoff run --only slack,electrical`` on ``final.def`` and the merged GDS,
from a copy of ``signoff/mmp_shard.toml`` with ``[files]`` pointed at them,
took 16 min 28 s at ``-j 8``:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 985 s
   PASS  slack        72 of 72 items passed, 986 s
   figures: period_ns=0.909 setup_slack_ns=0.018692 hold_slack_ns=0.014467

.. list-table::
   :header-rows: 1

   * - modes
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func, capture, bist
     - 18.7
     - 132.0
     - 183.0
     - 37.4
     - 23.3
     - 14.5
   * - shift
     - 9,109.7
     - 9,223.0
     - 9,274.0
     - 37.4
     - 23.3
     - 14.5

Sign-off's setup slack is 5 ps better than the flow's and its hold 3 ps worse.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``build/mmp_shard/final.def``
     - routed and filled layout (sign-off ``def``)
   * - ``build/mmp_shard/views/mmp_shard.gds``
     - GDS (sign-off ``gds``); the three SRAM kinds are empty cells
   * - ``build/mmp_shard/views/mmp_shard.lef``
     - abstract
   * - ``build/mmp_shard/views/mmp_shard_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one corner a session
   * - ``build/mmp_shard/views/mmp_shard_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
   * - ``build/mmp_shard/views/mmp_shard.v``, ``mmp_shard.sdc``
     - netlist without fillers and taps, constraints on the routed shard

The fast view's clock to ``verdict_valid`` is 246 ps at the smallest load,
against 446 ps in the slow one, so each view kept its own corner. The top's
tree must reach the shard's registers at a mean of 267.5 ps at SS and 163.1 ps
at FF from the shard's ``clk`` pin.

.. image:: img/102-shard-routed.png
   :width: 360

The picture shows the signal wires on M2 to M5 over the macros. M6 and the
supply straps are hidden.

Not checked
-----------

Only ``slack`` and ``electrical`` were run. The routing, antenna, drc, lvs,
clocks, grid, ir and equivalence checks are untried on this layout. ASAP7's fillers are one or two sites wide, so the 502,195 fillers bring the
DEF to 603,192 instances, which a whole sign-off run has not yet been seen to
hold in memory. Decap cells, which are wider, were left out because placed
after routing they can break spacing to the wires. ASAP7 has one set of extraction rules, so the three SPEF files hold
the same parasitics. Scan stitching is not yet hooked in, so the routed
shard still has every ``SI`` tied to its own flop's ``QN``. The hook point was
tried once on a copy of ``scan.odb``, with ``POST_GLOBAL_PLACE_TCL`` naming
``flow/scan/stitch_shard.tcl``: the stage stitched four segments of 4,512
flops, longest hop 19.92 um, and no later stage was run on it.
