605 Top power grid with the shards inside its IR analysis
=========================================================

Until run 603 the top's sign-off took ``mmp_shard`` as a black box (a LEF and
Liberty without GDS), so its power and IR left out the four shards. With the
shard's GDS named under its ``[[macro]]``, each copy counts with the power of
its own whole run (136.9 mW, run 604), and the top carries 642.9 mW in the fill
workload against 95.2 mW before. On the run 603 layout the drop then missed
the top's 2.0% share:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 640 s
         fail drop/VDD: 2.549 % (at most 2), 17.8 mV at u_shard0 (105.3, 311.151)
         fail drop/VSS: 2.48 % (at most 2), 17.4 mV at u_shard3 (370.332, 104.463)

Cause
-----

The analysis feeds a hardened block's current in at the middle of each of its
supply pin shapes. The shard's pins are M6 straps across its whole width, so
each copy's 196 mA reaches the grid along the shard's vertical centre line.
The segment currents (``ir/VDD.current.csv``) show 1.0 to 1.6 mA on each M6 pin
segment between the nearest M7 landings (2.7 um either side) and the strap's
middle, and up to 6.7 mA on the M8 straps that carry the current sideways
from the bumps toward that line. The same solver script was run again on the
same layout with the sheet resistance of some layers lowered, to share the
drop out by layer (VDD):

.. list-table::
   :header-rows: 1

   * - layers taken as ideal, or with half their resistance
     - VDD drop
   * - none (as signed off)
     - 2.55%
   * - M8, V8 and M9 ideal
     - 0.97%
   * - M6, V6, M7 and V7 ideal
     - 0.59%
   * - M8, V8 and M9 at half
     - 1.92%
   * - M7 and V7 as well at half
     - 1.80%
   * - M6, V6, M7, V7, M8, V8 and M9 at half
     - 1.27%

So the M8/M9 mesh and the M7 straps with their landings on the shards' pins
share the drop about equally, and neither alone brings it under 2.0%.

Fix
---

- The bump mesh has the deck's widest strap (2 um, M8.W.5 and M9.W.5) at a
  pitch of 6.25 um for each rail, a third of each layer per rail, against
  1.6 um at 10 um before. The gap between rails is 1.125 um against the 1 um
  that wide edges need (M8.S.8). Each bump keeps three or four straps of its
  own rail under its pad, and ``signoff/mmp_top.bumps.toml`` was written
  again from the new grid.
- M7 straps at 2.7 um over each shard column, by a second set of straps
  between the first. That halves the M6 run from a landing to a pin strap's
  middle and doubles the M7 metal above the shards.
- The M9 straps are the top's supply pins, where the chip's bumps land.

A first attempt put M7 at 2.7 um over the whole die. The spine's signals then
lost a third of their M7 tracks, moved down to M3 and M6, and global routing
failed with overflow at the shards' spine edges (GRT-0116, 2,895 overflowed
edges against 4 in run 603). The second set of straps over the shards alone
left the M7 demand at 269,760 against 271,997 in run 603 and 6 overflowed
edges.

Result
------

The top was rebuilt from its power grid on (13 min) and checked with
``signoff run signoff/mmp_top.toml --only power,ir`` and ``--only slack``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 603 layout
     - this layout
   * - IR drop VDD, VSS with the shards counted (top's share 2.0%)
     - 2.55%, 2.48%
     - 1.53%, 1.47%
   * - power at TT, fill workload, shards included
     - 642.9 mW
     - 642.8 mW
   * - sign-off setup slack at SS, hold at FF
     - +9.9 ps, +5.8 ps
     - +1.2 ps, +5.6 ps
   * - flat timing: setup, hold, worst shard port register offset
     - +8.4 ps, +7.0 ps, +25.6 ps
     - +3.6 ps, +10.9 ps, +27.1 ps
   * - M7 demand at global routing, overflowed edges
     - 271,997, 4
     - 269,760, 6

Setup is now 1.2 ps from failing. The worst path at global routing was a firm
purge bit into ``u_shard1`` (-123.9 ps there, -40.0 ps in run 603), which the
routed repair mended. The drop that the chip sees is the top's drop plus the
shard's own (0.24% and 0.25%, run 604): 1.77% on VDD and 1.72% on VSS, or
2.12% and 2.07% at 1.2 times the workload, against the specification's 3%.

.. image:: img/606-top-routed.png
   :width: 450
