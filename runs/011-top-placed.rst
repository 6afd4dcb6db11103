011 Top placed with the real RTL and the shard abstract
=======================================================

The top was taken from synthesis through timing repair at placement
(``make -f tools/top.mk top-place``) with the top RTL as it stood, the shards as library cells
from ``build/mmp_shard/views`` and the committed constraints. Synthesis gave 44,991 cells, 9,621 of
them registers. The scan swap made 8,841 flops scan flops and kept the 773 flops on ``tck`` and the
7 with an asynchronous reset (the two reset synchronizers, ``test_mode``, the BIST start bit and
``tdo_en``).

First placement
---------------

With a placement density of 0.55 and the stock repair settings the repair judged the target out of
reach and stopped early (log excerpts in ``tools/logs/011-top-repair.txt``):

.. code-block:: text

   worst slack max -271.350
   tns max -37598.402

The worst endpoints were the four shards' ``scan_en`` pins (-271 ps), the trip compare of the firm
banks (``g_bank[*].u_bank.d_over``, -150 ps), the firm-purge data into the shards (-153 ps) and the
membership read into ``u_membership.config_rdata`` (-190 ps). On the last three a third to a half
of the delay was buffers on long wires: at 0.55 the placer spread the top's 7,700 um2 of cells over
the whole 119 um tall area south of the macros as well as the channels.

Density and repair settings
---------------------------

A higher density keeps the crossbar, bank and purge logic beside their macros. Over three
densities, with the stock repair settings:

.. list-table::
   :header-rows: 1

   * - density
     - WNS (ns)
     - TNS (ns)
   * - 0.55
     - -0.271
     - -37.598
   * - 0.65
     - -0.247
     - -15.880
   * - 0.75
     - -0.249
     - -10.752
   * - 0.85
     - -0.261
     - -14.862

The density was set to 0.75, and the layout stages now read the same repair settings as the shard
(``tools/layout_settings.tcl``). That took the TNS to -1.432 ns and left only the ``scan_en`` pins
beyond -0.040 ns. The shard's abstract was then rewritten (207.36 x 207.36 um, with its own port
budgets), and the RTL changed. On that input the placed top reads:

.. code-block:: text

   worst slack max -165.061
   worst slack min 17.968
   tns max -480.907
   u_shard0/scan_en (mmp_shard)   450.46  615.52 -165.06 (VIOLATED)
   u_shard2/scan_en (mmp_shard)   454.31  607.49 -153.18 (VIOLATED)
   u_shard1/scan_en (mmp_shard)   455.06  549.52  -94.46 (VIOLATED)
   u_shard3/scan_en (mmp_shard)   454.24  522.45  -68.21 (VIOLATED)
   g_bank[5].u_bank.c_entry[61]$_DFF_P_/D   840.84  825.26   15.58 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - shard
     - WNS (ns)
     - TNS (ns)
     - worst other than scan_en (ns)
     - min slack (ns)
   * - density 0.55, stock repair
     - 199.80 x 197.64
     - -0.271
     - -37.598
     - -0.190
     - not read
   * - density 0.75, the shard's repair settings
     - 199.80 x 197.64
     - -0.253
     - -1.432
     - -0.040
     - not read
   * - the same, new abstract and RTL
     - 207.36 x 207.36
     - -0.165
     - -0.481
     - +0.016
     - +0.018

Open: scan_en into the shards
-----------------------------

Every remaining miss runs from the ``scan_en`` port to a shard's ``scan_en`` pin. The flow SDC
gives the scan inputs 360 ps of the 909 ps clock, and the shard's view wants ``scan_en`` at its pin
by 450 ps, which leaves 90 ps for the top's buffer tree from the south edge to pins up to 300 um
away. Layout can't meet that. In shift mode (10 ns) and in capture (``scan_en`` held at 0) these
paths are not critical, so the fix is in the budgets: the flow SDC's scan budget and the shard's
``scan_en`` budget must leave the top's tree about 250 ps.

The minimum slack is at SS with ideal clocks. Hold at FF, the clock tree, routing and the scan
chains were not run.

Early sign-off
--------------

The first early run on this layout failed ``sdc`` on
``pin 'u_tap/u_test_mode_buf/Y' not found``: timing repair had removed the buffer on which the
test-mode SDCs put case analysis. The floorplan now marks it dont_touch
(``DONT_TOUCH_INSTANCES``), and the buffer is kept. On the placed and repaired DEF
(``signoff run signoff/mmp_top.toml --early build/mmp_top/repair.def``, 5 minutes):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  constrained  33 of 33 items passed, 313 s
   PASS  sdc          40 of 40 items passed, 315 s
   SIGNOFF PARTIAL mmp_top (not signed off): 5 passed

.. image:: img/011-top-placed.png
   :width: 480
