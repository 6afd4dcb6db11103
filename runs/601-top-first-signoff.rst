601 First whole sign-off of the routed top
==========================================

Both levels were rebuilt from synthesis to GDS at commit ``6675a76`` and
the whole ``signoff run signoff/mmp_top.toml -j 4 --record`` was made on the
top, in every mode, beside other runs. It took about 1 h 50 min, most of it
in ``drc``. The verdict is SIGNOFF FAIL: 18 checks passed, nine failed and
the mutation check stayed open under its pending row.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        5 of 5 items passed
   FAIL  structure    6 of 7 items passed
         fail latch: 17 latches not listed under [[allow]] what = "latch": scan_lockup_clock_6, ...
   FAIL  crossings    3 of 6 items passed
         fail unlisted/func: 766 crossings with no [[crossing]] entry: aresetn (asynchronous) to
         u_axi_reset_sync.stage2 (clk), rst_n (asynchronous) to u_core_reset_sync.stage2 (clk), ...
   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 10 ports meet logic with no buffer or pad between: aresetn, axi_wdata[11], ...
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.2556 % (at most 2), 15.8 mV at g_bank[1].u_bank.u_sram.u_macro (232.556, 271.536)
   FAIL  rtl          4 of 6 items passed
         fail macros: 16 of 2788 macro inputs differ from the RTL: u_shard3/scan_in[0], ...
   FAIL  equiv        5 of 6 items passed
         fail macros: 16 of 2788 macro inputs differ from the synthesised netlist: u_shard3/scan_in[0], ...
   FAIL  clocks       40 of 44 items passed
         fail slew/func/TT: 83.448 ps (at most 60), u_registers.g_profile[15].delta_limit[19]$_SDFFE_PP0P_/CLK;
         672 of 9654 pins over
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 0: shard 0
         verdict 2391 with no fill outstanding
   FAIL  drc          3 of 4 items passed
         fail rule/M6.AUX.3: 36 of 'M6 may not bend' at (228.44, 127.02) in mmp_top, ...
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - structure
     - The top's own lockup latches were not listed, as the shard's are.
     - Listed under ``[[allow]]`` with their reason. A rerun of
       ``structure`` alone on the same layout passed, 7 of 7.
   * - crossings
     - The top's configuration listed no crossing: the two reset
       synchronizers, the BIST start and done synchronizers between
       ``tck`` and ``clk``, the raw ``rst_n`` clear of three TAP bits and
       the BIST results read through the TAP.
     - Entries with their reasons in ``signoff/mmp_top.toml``. A rerun of
       ``crossings`` and ``rtl`` on the same layout passed, 12 of 12 and 6
       of 6.
   * - rtl, equiv
     - The RTL feeds a shard's ``scan_in`` from the top's port, the layout
       from the top segment's lockup latch. The shard reads it only while
       ``scan_en`` is 1.
     - ``u_shard*/scan_in`` held at 0 beside ``scan_en`` under
       ``[[inserted]]``; the shard's own ``rtl`` check proves the shard with
       ``scan_en`` at 0.
   * - electrical
     - Timing repair removed the buffers of ``aresetn`` and nine
       ``axi_wdata`` bits. Keeping every port buffer ``dont_touch`` from
       the resize stage was tried and cost 70 ps of link setup (global
       route -81 ps, routed -67 ps), so it was dropped.
     - The global-route stage puts a buffer back on each input that meets
       logic directly, after its last repair.
   * - ir
     - The firm banks' VSS on the spine, where the M7 straps stood 10.8 um
       apart.
     - M7 straps at 5.4 um. On the routed grid rebuilt both ways, with
       sign-off's sources and powers, the drop went from 2.26% to 1.79%.
   * - clocks
     - Each profile's clock gate drove 56 registers with no tree below it.
       A tree of its own below a gate came late against the spine's (run
       200).
     - Gates of more than 32 registers are split in two by location after
       the tree is built.
   * - gatesim
     - The testbench judged the links before the first reset, and some runs
       rested on table entries they never wrote.
     - Testbench fixed (run 602), top gate simulation 24 of 24.
   * - drc
     - The spine's M5 straps ended inside an M6 strap south of the two lower
       membership macros, and the grid's end via there covered only 0.256 of
       the strap's 0.288 um, so its M6 bent the strap. The routed top held
       18 such vias, and 20 more of 0.08 um north of the firm banks in
       windows that the deck did not sample.
     - A smaller south halo for those macros moved the straps' ends onto the
       M6 strap's edge, but it also moved the placement, and link setup then
       missed by 140 ps after routing. It was taken back. The final stage
       now removes the 38 partial vias; each strap keeps its full vias on
       the other M6 straps that it crosses.
   * - mutants
     - Six survivors in ``all``: the firm FIFO of lane 1 in shard 2, a count
       limit bit in shard 3, the membership address in a configuration
       read, the bridge's orphan on an AXI reset, the lookup macro's enable
       in shard 2 and the top BIST settle count.
     - Open, listed in ``signoff/pending`` with this figure.

The routed top of this run had +2.2 ps of setup and +8.8 ps of hold at
sign-off, 48,289 synthesized cells and 94.6 mW at TT in the fill workload.
Run 603 is the whole sign-off of the top after these fixes.
