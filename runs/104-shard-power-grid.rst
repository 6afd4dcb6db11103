104 Shard power grid for the macros and the clock buffers
=========================================================

The routed shard of run 103 failed sign-off's static IR drop. The shard's
limit is 0.5% of the supply on each rail, because the top's 2.0% adds to it.
Sign-off feeds the shard over its M6 pins and reads the power of the bench's
workload on the final netlist, with each macro at its fixed ``macro_mw``.

.. code-block:: text

   fail drop/VDD: 0.90586 % (at most 0.5), 6.34 mV at g_bank[0].u_group.g_word[0].u_counter.u_macro (108.508, 101.472)
   fail drop/VSS: 0.92157 % (at most 0.5), 6.45 mV at g_bank[0].u_group.g_word[1].u_counter.u_macro (135.238, 101.088)
   note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6

Cause
-----

The M6 pins are the ideal supply in this check, so the drop builds up in the
M5 straps, the vias below them and the rails. Each counter bank
(``fakeregfile_128x64``, 8.36 um wide) draws 6.05 mW, which is 8.6 mA at
0.7 V, through 45 M4 bars on each net. The core's M5 straps stood 5.4 um
apart for each net, so only one strap of each net crossed a bank. The
solver's current file shows that the VDD strap over the worst bank fed it
through six M5 to M6 vias of 1.63 mA each.

The standard cells came next. The largest drop outside the macros (5.57 mV
on VSS) was at a ``BUFx16f`` clock buffer of 30 uW at the end of a rail
beside the membership macros, 4.5 um from the nearest M5 strap. The M1 and
M2 rails together are about 28 ohm/um, so the rail alone lost several
millivolts to one buffer. The SRAM clock buffers, which stand 3 um from the
macros, gave the same pattern.

Fix
---

Two macro grids now carry M5 straps over every macro, joined to the macro's
M4 bars below and to the core's M6 straps above. The core's M5 and M6 straps
are closer together. Widths are unchanged, so nearly every M5 to M6 via is
the two-cut array of runs 102 and 103. Where an M6 strap covers only the end
of a macro strap, pdngen makes a smaller array instead (115 of them, all at
the edges of the membership macros). The router's checker left no marker on
either kind.

.. list-table::
   :header-rows: 1

   * - layer
     - grid
     - width (um)
     - pitch for each net (um), run 103
     - pitch for each net (um), run 104
   * - M1, M2
     - core, rails
     - 0.018
     - row
     - row
   * - M5
     - core
     - 0.12
     - 5.4
     - 2.16
   * - M5
     - macros
     - 0.12
     - none
     - 1.08
   * - M6
     - core, all pins
     - 0.288
     - 5.4
     - 2.7

The macro grids take no halo. With the 2 um halo of run 103, pdngen took
the core's M5 straps off the whole bank column and the rail ends beside the
macros, and the drop at the rows next to the membership macros rose to
9.0 mV. Pdngen places a macro grid's straps from the macro's left edge
whatever its orientation, and the signal pins are on the left edge, or on
the right edge of a mirrored macro. The first VSS strap therefore stands
0.6 um in from the left edge, and the strap count is limited (7 on each net
over the 8.36 um banks and class tables, 30 over the 33.25 um membership
macros), so the last strap ends about 1 um short of the right edge. Every M6
strap is still a pin along its whole length, for the top's M7.

Before the flow was run, each grid was built again in a scratch OpenROAD
session on the routed shard of run 103 and solved as sign-off does
(same layer resistances, instance power and M6 sources):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
     - worst place
   * - run 103
     - 6.34
     - 6.45
     - counter banks
   * - macro grids (halo 2 um, 2.16 um pitch)
     - 9.00
     - 6.39
     - rows beside the membership macros
   * - macro grids (no halo, 1.08 um pitch)
     - 4.07
     - 5.57
     - clock buffers at rail ends
   * - and M6 at 2.7 um
     - 4.01
     - 5.57
     - clock buffers at rail ends
   * - and core M5 at 2.7 um
     - 2.27
     - 2.73
     - clock buffers at rail ends
   * - and core M5 at 2.16 um (chosen)
     - 1.45
     - 2.27
     - clock buffers at rail ends
   * - and core M5 at 1.8 um
     - 1.77
     - 1.93
     - clock buffers at rail ends

The last two rows also have the strap counts over the macros limited as
described above. The banks themselves fell to under 1 mV once the macro grids
were in. The 1.8 um pitch was not taken, because it puts three times as many
M2 to M5 via stacks as run 103 into M3 and M4, which are the most crowded
layers.

Results
-------

``make -f tools/flow.mk final views`` from synthesis (6 min 19 s on 8
threads). The RTL had changed since run 103 (93,856 synthesized cells
against 82,505), so the routing and slack figures below mix the two changes.

.. code-block:: text

   [INFO GRT-9011] Tightest area (50.2, 46.7) (52.4, 49.0) um: 111% of what detailed routing can fill; 2.9% of the die is above 100%.
   drt: 0 markers left
   worst slack max 15.5
   worst slack min 16.0

.. list-table::
   :header-rows: 1

   * - figure
     - run 103
     - run 104
   * - static drop on VDD
     - 0.906% (6.34 mV)
     - 0.238% (1.66 mV)
   * - static drop on VSS
     - 0.922% (6.45 mV)
     - 0.252% (1.76 mV)
   * - worst drop at a macro (VDD, VSS)
     - 6.34 mV, 6.45 mV
     - 0.88 mV, 0.98 mV
   * - M6 pin shapes on each net
     - 37
     - 74
   * - workload power
     - 138 mW
     - 136.9 mW
   * - die above 100% at global route
     - 3.0%
     - 2.9%
   * - markers after detailed routing
     - 0
     - 0
   * - routed setup slack at SS
     - 30.5 ps
     - 15.5 ps
   * - routed hold slack at FF
     - 16.3 ps
     - 16.0 ps

The drop figures are sign-off's, from
``signoff run signoff/mmp_shard.toml --only power,ir`` on the new layout (26
minutes on 4 cores, most of it in building the workload's simulation):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1552 s
           note: static, with ideal supplies: VDD over its 74 pin shapes on M6; VSS over its 74 pin shapes on M6

Its ``report.json`` names the worst places:

.. code-block:: text

   drop/VDD  0.23771 % (at most 0.5), 1.66 mV at clkbuf_3_4_0_clk (177.768, 116.37)
   drop/VSS  0.25186 % (at most 0.5), 1.76 mV at sram_clock24889 (49.842, 95.04)

The slack figures are the flow's own after detailed routing, setup at SS and
hold at FF in one session.

Open points
-----------

The worst drop now sits at clock buffers at rail ends next to the macros, so
it moves with each placement. The scratch solutions above put it between
1.4 and 2.3 mV for this grid on two different placements. Sign-off's slack,
routing, DRC and electrical checks were not run on this layout, and the
top's own drop was not computed again with the shard's new pins.
