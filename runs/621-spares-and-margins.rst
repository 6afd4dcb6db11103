621 Spare cells and the top's margins
====================================

Release 1.2 adds spare-cell clusters to both levels (``flow/spares.tcl``, a
stage after global placement) and aims at +10 ps of setup slack at SS and
+5 ps of hold slack at FF at each level and in flat timing. This record
follows the layouts that led to the release 1.2 flow: the cause of the top's
worst path in release 1.1, then five attempts at the margins. None reached
them at the top, which misses the specification's bar itself with the
spares. The sign-off runs of the last layouts are run 622.

Release 1.1's worst paths
-------------------------

The 300 worst setup endpoints of the top at SS (release 1.1, run 618's
parasitics, read in OpenROAD with the sign-off's own constraints) fall in
three classes. Slack under +10 ps is found only in the first.

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - cause
   * - link inputs into ``u_shard0`` and ``u_shard2``
     - +1.2 ps
     - delay cells at the top's input (``HB2xp67`` of 65 ps on
       ``s0_fill_data[49]``, ``HB1`` and ``HB2`` on ``s0_purge_ready``)
   * - firm purge into the shards
     - +12.6 ps
     - the trip queue's path across the spine, with three slew buffers
   * - ``g_bank`` entries, stream buffers
     - +19.7 ps
     - logic of the firm level

In flat timing (run 618) the link class was +3.6 ps, firm purge +8.3 ps, and
the verdict and purge ports +9.1 ps, the last through three ``HB2xp67``
cells (216 ps at SS) between the shard's output buffer and the port.

The delay cells are not needed on the routed layout: at FF the hold slack at
``s1_purge_data[30]`` is +152.7 ps with them, and ``s0_fill_data[49]`` meets
hold with a plain buffer. They are put in by the hold repair of the top's
``grt`` stage. Read on the global routes, the spine's tree arrives about
40 ps late and the shards' taps are balanced to it, so the reference pin of
the port budgets is 40 ps late too (325.8 ps at FF against 285.9 ps
extracted), and ``s0_fill_data[49]`` misses hold there by 1.6 ps with its
``HB2xp67`` already in. The repair on the extracted wires in ``drt`` cannot
take such cells out again.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - shard flow repairs hold at inputs from the top with 35 ps more in
       hand (minimum input delay -35 ps), top repairs hold only on extracted
       wires
     - the shard's hold cells land on the input trunks shared with setup
       paths: ``firm_purge_data[27]`` setup in the SS view rises from
       1.2 to 103.8 ps, ``fill_data[55]`` from 21.8 to 93.6 ps; the top
       misses by 233 ps at ``u_shard1/firm_purge_data[27]`` at ``grt``
   * - 2
     - shard as in release 1.1 with spares; top repairs hold at ``grt``
       only where it misses by over 35 ps, aims at +15 ps setup and hold
     - the shard's free port paths drift: ``firm_purge_data[27]`` setup
       1.2 to 48.0 ps, ``cfg_rsp_rdata[9]`` clock to output +75 ps,
       ``verdict_data[6]`` +78 ps. The top's global route starts with 253
       gcells over capacity (release 1.1: 6) and ends ``grt`` at -474 ps
   * - 3
     - shard's layout stages hold every port group to release 1.1's use
       (budget plus that group's slack there, less 20 ps)
     - the views come back to release 1.1's, but the top's route starts
       with 951 gcells over and detailed routing leaves 11,992 violations
       beside ``g_bank[4]``'s SRAM pins (x 200 to 220 um, y 180 to 210 um);
       the shard's pins move (436 changes in ``frozen``), since its
       synthesis read the held constraints
   * - 4
     - shard synthesis reads ``flow.sdc`` alone, the layout stages
       ``layout.sdc``; top synthesis reads release 1.1's shard views
     - both netlists equal release 1.1's (MD5 ``a6e17ed0`` and ``fb058571``),
       the shard's pins are release 1.1's, and the top's route starts with
       11 gcells over. The shard signs off at +22.6 ps setup and +14.9 ps
       hold (run 622). The top, with repairs aiming at +15 ps and hold at
       ``grt`` only past 35 ps, ends its routed repair at -22 ps on the
       flow's constraints, and its final report shows -99 ps at
       ``u_shard1/firm_purge_data[50]``, driven by an ``INVx1`` at 137 ps
       of slew
   * - 5
     - the same shard; two top builds side by side, one with release 1.1's
       repair settings, one aiming at +15 ps setup with hold at ``grt``
       only past 35 ps and a hold margin of 10 ps
     - sign-off ``slack``: -164 ps with release 1.1's settings (139
       endpoints, ``s2_fill_valid`` through 230 ps of delay cells at the
       top's input), -105 ps with the other (74 endpoints, read data of
       ``g_bank[4]``'s SRAM into ``c_entry`` and the firm purge into
       ``u_shard1``; hold +5.0 ps). The second is the flow's setting

Two controls on attempt 2's shard told the causes apart. Without the top's
spares the route started with 175 gcells over and ``grt`` ended at -281 ps;
with the spares and release 1.1's repair settings, 970 and -98 ps. Both
missed at the firm purge pins whose view had moved, and both were congested,
since the top's synthesis reads the shard's SS view and every shard rebuild
gave the top a new netlist (its MD5 differed from release 1.1's). With
release 1.1's netlist and the spares (attempt 4, and a trial on attempt 3's
shard) the route started with 11 and 13 gcells over.

Numbers at ``grt`` are not a verdict here: release 1.1 ended that stage at
-124 ps on the flow's constraints, which hold ``scan_out`` to 100 ps in every
mode, and signed off at +1.2 ps after the repair on extracted wires.

What stays open
---------------

The top's link inputs carry the conflict that release 1.1 met by 1.2 ps: a
fill bit feeds both a short path to a port register, which needs hold delay
at FF once the top clocks the port registers up to 27 ps after the spine's
mean, and the long path to the fence registers, which needs every
picosecond at SS. Delay added at the top's input or on the shard's input
trunk delays both. The fix left for the next layout is delay on the short
branches alone inside the shard (a hold margin on those registers only), or
port registers clocked nearer the spine's mean. The spine's read path from
``g_bank[4]`` runs beside the congestion at that SRAM's pins, which the
spare clusters near it do not help.
