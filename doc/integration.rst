Integration
===========

``mmp_top`` is delivered to the chip as one hard block of 475.632 x 416.880 um. It holds the four
instances of the hardened shard ``mmp_shard`` (``u_shard0`` to ``u_shard3``), the spine with the
firm level, the AXI4-Lite slave, the TAP and the top BIST controller. The chip gives the block its
clocks, resets, supply bumps, the fill links of the four matching-engine shards, an AXI4-Lite
master on ``aclk`` and a tester connection for the TAP and scan ports, and it places its thermal
and voltage monitor in the block's keep-out. It gets back the verdicts and purges of each shard's
links, the AXI responses, TDO and the scan outputs. Figures below are read from the routed shard of
run 600 and the routed top of run 603. The top was rebuilt from its power grid on in run 605;
its supply, IR and sign-off figures are of that layout (runs 605 and 606), and its pins, clock
and scan figures are those of run 603. The rebuild kept the floorplan and pins, and its
placement and tree were made again from the same scripts.

Release 1.2 keeps release 1.1's outline, pins, pin order and LEF shapes of
both levels, which each level's ``[frozen]`` check holds against release
1.1's routed layout. Its views, SPEF and constraint files are new, since both
levels were laid out again: spare-cell clusters sit over the free rows of
both levels (``doc/eco.rst``), and the RTL holds three mends (a re-arm that
meets a trip in flight, the first BIST poll after a restart, and the TAP's
first reset by TMS). The TAP now acts on ``test_mode`` and the BIST start bit
only after Test-Logic-Reset since ``rst_n``, so the test program resets the
TAP by TMS before it loads BIST or SCAN. The reference pins of the delivered
constraint files are named in each file's comments. The figures below are
release 1.1's unless a run of release 1.2 (runs 623 and 624) is named.

Views
-----

``make handoff`` builds both levels to GDS (it depends on ``make top``) and copies the views into
``build/handoff/mmp_shard`` and ``build/handoff/mmp_top``. ``make signoff`` makes them from a
clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``mmp_shard``
     - ``mmp_top``
     - how it is made
   * - GDS
     - ``mmp_shard.gds``
     - ``mmp_top.gds``
     - KLayout merges the routed DEF with the kit's cell GDS. The SRAMs have no layout and stay
       empty cells. The top's GDS takes the shard's.
   * - LEF
     - ``mmp_shard.lef``, 201.96 x 201.96 um
     - ``mmp_top.lef``, 475.632 x 416.880 um
     - abstract of the routed level with its occupied layers as blockages, written in the SS
       session of the views. The top's supply pins are its M9 straps.
   * - Liberty
     - ``mmp_shard_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``mmp_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the routed level, one session a corner, on its extracted wires with the
       clock propagated and the constraints of ``views.sdc``, which set no driving cell, so the
       clock pin carries the tree's insertion delay. Every port arc of the top's views is compared
       with the routed top at the same corner (``scripts/compare_views.tcl``, 5 ps or 2%).
   * - netlist
     - ``mmp_shard.v``
     - ``mmp_top.v``
     - written at the final stage without fill and tap cells
   * - SPEF
     - ``mmp_shard_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``mmp_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted from the routed layout in each corner's session. The kit has one set of
       extraction rules, so the three files of a level carry the same parasitics.
   * - SDC
     - ``sdc/``
     - ``sdc/``
     - one plain file for each sign-off mode and corner (``func_SS.sdc``, ``func_FF.sdc``,
       ``shift_SS.sdc`` and so on for ``capture`` and ``bist``), written from the project's
       constraints on the routed layout, and ``shift_gates.sdc``, read after a shift file by a
       timer that passes no clock edge through a clock gate held open by ``SE``

Constraints
~~~~~~~~~~~

Each mode file stands alone. It reads no other file, calls no procedure and names no path, so a
stock timer such as OpenSTA's ``sta`` reads it with the level's netlist, SPEF and Liberty and
nothing else. It holds, in the order of the project's constraints (:doc:`constraints`), the units
(ps and fF), the clocks with their uncertainty and derates, the mode's case analysis, the top's
exceptions with their reasons as comments, the driving cell on every input and the loads on the
outputs, the input and output delays of every port, and ``set_propagated_clock`` on all clocks.

Every budget counts from the mean clock arrival at the level's registers, which the project's
constraints find on the layout when they are read, one corner at a time. The delivered files
give that point as ``-clock`` with ``-reference_pin`` on the register clock pin that was chosen
at the file's corner, so there is one file for SS and one for FF. The comment above a clock's
first budget names the pin, its arrival and the registers' mean. No TT file is delivered, and the
TT views serve power and typical estimates only.

.. list-table:: reference pins of the delivered files (run 612)
   :header-rows: 1

   * - level
     - clock
     - modes
     - SS
     - FF
   * - ``mmp_shard``
     - ``clk``
     - func, capture, bist
     - ``g_bank[0].u_class.near_entry[220]$_DFF_P_/CLK``
     - ``u_config.g_profile[5].g_word[8].value[1]$_SDFFE_PP0P_/CLK``
   * - ``mmp_shard``
     - ``clk``
     - shift
     - ``g_fifo[0].u_fifo.storage[1001]$_DFFE_PP_/CLK``
     - ``g_bank[1].u_class.s3_percent_limit[5]$_DFF_P_/CLK``
   * - ``mmp_top``
     - ``clk``
     - func, capture, bist
     - ``g_bank[4].u_bank.u_sram.u_bist.element[2]$_SDFFE_PP0P_/CLK``
     - ``u_registers.g_profile[11].window[6]$_SDFFE_PP0P_/CLK``
   * - ``mmp_top``
     - ``clk``
     - shift
     - ``g_bank[4].u_bank.c_delta_limit[4]$_DFF_P_/CLK``
     - ``g_stream[1].u_buffer.head_data[60]$_DFFE_PP_/CLK``
   * - ``mmp_top``
     - ``aclk``
     - all
     - ``u_axi_slave.request_address[8]$_DFFE_PP_/CLK``
     - ``u_axi_slave.ar_address[13]$_DFFE_PP_/CLK``
   * - ``mmp_top``
     - ``tck``
     - all
     - ``u_tap.dr[497]$_DFFE_PP_/CLK``
     - ``u_tap.dr[267]$_DFFE_PP_/CLK``

The pins are chosen in OpenSTA on the delivered netlist and SPEF, where the SRAMs' clock pins
count among the registers. The sign-off reads the DEF in OpenROAD, where ``at_mean_arrival``
leaves macros out, so its reference can be another register near the mean. Each delivered file
is timed against the project's constraints at its corner (:doc:`constraints`, Delivered files).

In shift, OpenSTA passes no clock edge through the 32 clock gates of each level, because the
case analysis holds their ``SE`` pins at 1, and leaves the registers behind them untimed (6,912
endpoints of the shard and 896 of the top). Read ``shift_gates.sdc`` after the shift file in such
a timer. It sets ``SE`` to 0 on each gate so that the clock is traced through it, and OpenSTA then
warns once a pin that the propagated value is 1. With it no endpoint is unconstrained and every
slack is positive (:doc:`constraints`, Clock gates in shift).

The chain map (every cell of the 16 chains in shift order, with clock, place and hop, the lockup
latches and the cells off the chains) is written by ``make handoff`` to ``build/handoff/chains``
(:doc:`scan`). The BIST result tables of the final netlists go to ``build/handoff/bist``
(:doc:`tap`).

Pins
----

Every signal pin lies on the die edge. Link pins are on M4, level with the shard pins that they
drive or are driven by, so each link is a straight 4.32 um wire into the shard. The other ports are
on M5 on the south edge, between the two shard columns. The shards have no pins on their north or
south edges, and the top has none on its north edge. Positions are in the top's frame (run 603).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - count
     - position (um)
   * - west
     - M4
     - ``s1_purge_*``, ``s1_verdict_*``, ``s1_fill_*``
     - 50, 17, 130
     - y 111.18 to 115.88, 119.72 to 121.26, 149.68 to 162.06
   * - west
     - M4
     - ``s0_purge_*``, ``s0_verdict_*``, ``s0_fill_*``
     - 50, 17, 130
     - y 317.48 to 322.19, 326.03 to 327.56, 355.98 to 368.36
   * - east
     - M4
     - ``s3_*`` and ``s2_*`` links
     - 394
     - as ``s1_*`` and ``s0_*``, mirrored
   * - south
     - M5
     - AXI4-Lite (128), ``aclk``, ``aresetn``, ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``tdo_en``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 170
     - x 207.37 to 268.33, ``clk`` at 237.80 on the spine's centre line
   * - north
     -
     - none
     - 0
     -

Signals use M1 to M7 inside the block. M8 and M9 carry only the supply mesh, over the whole die.

Keep-out
--------

The keep-out for the chip's thermal and voltage monitor is 40 x 30 um, centred on the north edge
over the spine, at x 217.816 to 257.816 um and y 386.880 to 416.880 um. It holds no cell, no pin and
no signal wire of the block. The layout has a placement blockage and routing blockages on M1 to M7
there, and the rows are cut so that no tap or filler lands inside. The M8 and M9 supply straps
cross it. The final checks found it empty on the routed top (run 603).

Supply
------

The block has one supply domain, VDD and VSS, at 0.7 V nominal (0.63 V at SS). Power comes from
bumps on M9 at a 50 um pitch for each rail, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um in the top's frame, so the rails interleave. A pad is taken as 20 um, and
only bumps whose pad lies on the die are used: 72 for VDD and 72 for VSS. The block's supply pins
are its M9 straps, 2 um wide at 6.25 um for each rail, and the sign-off analysis feeds the grid at
three points on each M9 strap of the bump's rail under its pad (``signoff/mmp_top.bumps.toml``,
compared with the grid by ``make bumps``), so the chip's bumps must sit there. The grid is
described in :doc:`floorplan`.

.. list-table::
   :header-rows: 1

   * - power at TT
     - fill workload
     - BIST
     - run
   * - one shard
     - 136.9 mW
     - 133.7 mW
     - 610
   * - block, four shards and the top
     - 642.8 mW
     - 625.5 mW
     - 610
   * - mean current per VDD bump at 0.7 V
     - 12.8 mA
     - 12.4 mA
     - over 72 bumps

These are estimates. Most of the power is the SRAMs' stated power (112.2 mW of a shard's 136.9 mW),
and the SRAMs have typical views only.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of the supply per rail, in all, at 1.2 times the power of the full-rate
fill workload and of all-macro BIST. Static drop scales with current and the drops of the two
levels add, so the limits hold each level at 1.0 times the power: 0.5% in the shard and 2.0% at the
top, 2.5% in sum, which is 3.0% at 1.2 times. The top's analysis counts each shard's current,
fed in at the middle of each of the shard's M6 pin straps, and so gives the drop from the bumps to
the shard's pins. The shard's own analysis, fed at those pins, gives the rest. The analysis starts
from ideal bumps, so any drop ahead of the bumps is outside these figures, and what the block
leaves of the 3% is the chip's.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - fill workload, VDD / VSS
     - BIST, VDD / VSS
     - run
   * - shard, fed at its M6 pins
     - 0.5%
     - 0.31% / 0.25%
     - 0.31% / 0.25%
     - 624
   * - top, with the four shards' current
     - 2.0%
     - 1.53% / 1.47%
     - 1.49% / 1.44%
     - 624
   * - sum
     - 2.5%
     - 1.84% / 1.73%
     - 1.80% / 1.69%
     -
   * - sum at 1.2 times the power
     - 3.0%
     - 2.21% / 2.07%
     - 2.16% / 2.03%
     -
   * - left to the chip at 1.2 times, worse rail
     -
     - 0.79 points
     - 0.84 points
     -

Clocks
------

The chip gives ``clk`` (909 ps, 10 ns in scan shift), ``aclk`` (``clk`` divided by two, rising edges
aligned with ``clk`` at the block's ports, 10 ns in shift) and ``tck`` (20 ns, asynchronous). Every
port budget counts from the mean clock arrival at the block's registers. A chip register that
meets a budget of this block must therefore be clocked at that mean, which is the insertion delay
below after the edge at the block's port.

.. list-table:: insertion delay on the routed top, extracted wires (run 625)
   :header-rows: 1

   * - clock
     - registers
     - SS, range and mean (ps)
     - FF, range and mean (ps)
   * - ``clk``, spine registers
     - 8,696
     - 529.9 to 576.4, mean 547.4
     - 339.4 to 373.3, mean 351.5
   * - ``clk``, port registers of the four shards
     - 17,876
     - 525.3 to 564.5
     - 326.4 to 362.4
   * - ``aclk``
     - 177
     - 553.8 to 558.1, mean 556.0
     - 350.3 to 354.6, mean 352.2
   * - ``tck``
     - 777
     - 260.5 to 267.5, mean 262.6
     - 171.9 to 183.7, mean 174.5

Arrivals are taken midway between the early and late arrival with the 5% derates. The shards'
port registers are from the flat timing of the routed levels, with each shard as its own netlist
and parasitics: they lie -22.1 to +17.1 ps from the spine's mean at SS and -25.1 to +10.9 ps at FF,
against a limit of 30 ps (:doc:`flat_timing`). The top centres them 5 ps ahead of the spine's mean,
so that the shards' scan outputs, which leave half a cycle late, gain that much.

The ``aclk`` tree is brought to the ``clk`` mean, so the two clocks must reach the block's ports
with their rising edges aligned. Paths between them are timed as synchronous.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - path in the block
   * - ``rst_n``
     - ``clk``
     - asserted asynchronously into a two-stage synchronizer, then one distribution register to
       the top's logic and to each shard's ``rst_n``. Every flop behind it resets synchronously.
       The raw ``rst_n`` also clears ``test_mode``, the BIST start bit and ``tdo_en`` in the TAP
       asynchronously, and the TAP sets neither control again until it has been reset by TMS.
   * - ``aresetn``
     - ``aclk``
     - asserted asynchronously into its own two-stage synchronizer and distribution register
   * - Test-Logic-Reset
     - ``tck``
     - TMS high for five ``tck`` edges. There is no TRST.

The flops reset synchronously, so ``clk`` and ``aclk`` must run while their resets are low. An
asserted ``rst_n`` reaches every flop at the second rising ``clk`` edge, one for the distribution
register and one for the flop. The release passes the two synchronizer stages and the distribution
register, so the logic leaves reset three edges after the first edge that samples ``rst_n`` high.

Each reset can be applied alone and in either order. What each one does, and what the other
domains see meanwhile, is in :doc:`interface`. The testbench asserts both resets together,
releases ``aresetn`` first and ``rst_n`` six ``clk`` cycles later, then resets the TAP by TMS.
The block is functional after ``rst_n`` even with ``tck`` stopped, because ``rst_n`` clears
``test_mode``.

Port budgets
------------

Budgets are input and output delays from the mean clock arrival. Minimum delays are 0. Every input
is driven by ``BUFx2_ASAP7_75t_R``. These are the figures of the top's constraints and its sign-off
configuration, which repeats them for the modes that the specification leaves open.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func, capture, bist
     - shift
     - load
   * - shard links
     - ``s*_fill_*``, ``s*_verdict_*``, ``s*_purge_*``
     - ``clk``
     - 410 ps
     - 410 ps
     - 5 fF
   * - AXI4-Lite
     - ``axi_*``
     - ``aclk``
     - 1,000 ps
     - 1,000 ps
     - 10 fF
   * - TAP
     - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 8 ns
     - 8 ns
     - 10 fF
   * - scan data in
     - ``scan_in[15:0]``
     - ``clk``
     - 360 ps
     - 4 ns
     - 10 fF
   * - scan data out
     - ``scan_out[15:0]``
     - ``clk``
     - 100 ps
     - 4 ns
     - 10 fF
   * - scan enable
     - ``scan_en``
     - ``clk``
     - 100 ps
     - 4 ns
     - 10 fF
   * - clocks, resets
     - ``clk``, ``aclk``, ``tck``, ``rst_n``, ``aresetn``
     -
     - 0
     - 0
     - 5 fF

``rst_n`` and ``aresetn`` are bounded to one ``clk`` period (909 ps) from the port, without a hold
check, because their assertion is asynchronous and their release synchronized. ``scan_en`` changes
only between shift and capture, with idle tester cycles around the change, and its short budget
outside shift leaves the block's enable tree about 350 ps to reach the shards.

The shard's own budgets (fill, verdict and purge 485 ps, spine interfaces and ``rst_n`` 280 ps,
scan 4 ns in shift and 280 ps otherwise) are derived from these in :doc:`constraints`. They
matter only to a user of the shard's views.

Test
----

Test runs through the TAP and the scan ports. The TAP's instructions and register layouts are given
in :doc:`tap`.

Scan
~~~~

#. Reset the TAP by TMS, load the SCAN instruction and shift a 1 into ``test_mode``. The tester
   then holds ``rst_n`` and ``aresetn`` high, because ``rst_n`` low clears ``test_mode``. In test
   mode the core resets come from the distribution registers, which are scan flops, so the
   patterns control them.
#. Shift with ``scan_en`` at 1 and ``clk`` and ``aclk`` at 10 ns (100 MHz). Each of the 16 chains
   is 5,065 or 5,066 flops long (run 603), so a load takes 5,066 cycles. The scan flop has ``QN``
   only, so a chain of odd length delivers its input inverted.
#. Capture with ``scan_en`` at 0, ``clk`` at 909 ps and ``aclk`` at 1,818 ps, with idle cycles
   before and after the change of ``scan_en``.

Chain K runs from ``scan_in[K]`` through a top segment and the segment ``K mod 4`` of shard K/4 to
``scan_out[K]``. Each ``scan_out`` is driven by a lockup latch that is open while ``clk`` is low.
The shift simulation of the final netlists changes ``scan_in`` and samples ``scan_out`` 2 ns after
the falling edge of ``clk``, and it passed through all 16 chains (run 603). The flops on ``tck``
and the reset synchronizers' stages are on no chain (:doc:`scan`).

BIST
~~~~

BIST runs in the functional clocks with ``test_mode`` and ``scan_en`` at 0.

#. Reset the TAP by TMS, load the BIST instruction and shift the register with a 1 in the start
   bit. Update-DR sets the start bit, and its rising edge starts BIST. The block stops taking
   fills and configuration accesses, drains, and then runs March C- on all 84 SRAMs at once.
#. Poll by shifting the BIST register again, with a 1 shifted into the start bit, so that it stays
   set. ``done`` is the first bit out. The testbench waits 5,000 ``clk`` cycles before its first
   poll and polls every 2,000.
#. When ``done`` is 1, the same shift gives ``fail`` and each macro's pass or fail and first
   failing address.
#. Clear the start bit (shift a 0 into it, or reset the TAP). The block then takes fills again.
   The class tables, membership tables and firm group bitmaps hold the March C- background and
   must be written again, and every slot is disabled.

BIST passes in the gate-level simulation of both levels' synthesized and final netlists, with the
per-macro results read through the TAP and a seeded macro fault found (runs 602 and 603). The
sign-off's BIST power configurations run this workload with ``tck`` at 20 ns.

Sign-off status
---------------

Release 1.2 is not signed off: flat timing across the levels, one of the project's own sign-off
scripts, fails on seven scan outputs at SS outside shift (up to -10.2 ps, run 625, see
:doc:`flat_timing`). The sign-off command's own verdicts on the delivered layouts are:

.. list-table::
   :header-rows: 1

   * - level
     - last whole sign-off
     - verdict
   * - ``mmp_shard``
     - run 624, ``make signoff`` with the release bars from a clean checkout; the shard's layout
       is unchanged since (DEF ``035e8958``)
     - SIGNOFF PASS
   * - ``mmp_top``
     - run 625, with the release bars, on the top rebuilt with the clock fit, with the shard's
       pass of run 624
     - SIGNOFF PASS, 31 checks passed
   * - flat timing
     - run 625
     - FAIL: scan outputs -10.2 ps at SS; port registers -22.1 to +17.1 ps at SS and -25.1 to
       +10.9 ps at FF against 30 ps

``make signoff`` from a clean checkout has not been run on the layouts of run 625.

Other items stay open or rest on estimates:

- On the 1.2 layouts the DRC deck ran on the sign-off's own draws only: 89 of the shard's 441
  windows and 404 of the top's 2,016 (run 624), so the rest of each die was not checked by it.
  Release 1.1's layouts were checked in all 441 shard windows and 1,559 top windows (runs 614,
  616 and 619).
- The shard passes DRC with 78,407 markers in the 12 rules that stock blocks break too (run 604).
- Top hold slack is +6.7 ps at FF and top setup slack +26.6 ps at SS (run 625), the smallest
  hold margin of the design (release 1.1: +1.2 ps setup, +5.6 ps hold).
- The SRAMs have typical views only, so slack on paths into and out of them, and their power,
  are estimates.
- The flat timing did not compare the shards' internal hold with the shard's own sign-off.
