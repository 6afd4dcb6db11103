300 Equivalence of both levels to the RTL
=========================================

Each level's synthesized netlist is proved equal to a reference written from
the current RTL, and the placed netlist equal to the synthesized one, so the
chain proves the placed netlist against the RTL. ``scan_out`` is taken off
both sides, ``scan_en`` is held at 0, and at the top ``mmp_shard`` is a box
compared at its pins. The placed top's copy has each shard's ``scan_in``
reconnected as in the RTL, because the stitched chains reach those pins
through lockup latches. The make targets, the job files and the checker's
own lines are in tools/ (tools/logs/300-equivalence.rst).

.. list-table::
   :header-rows: 1

   * - level
     - golden, candidate
     - verdict
     - wall time
   * - shard
     - RTL, synthesized
     - equivalent
     - 19 s
   * - shard
     - synthesized, placed
     - equivalent
     - 57 s
   * - top
     - RTL, synthesized
     - equivalent
     - 7 s
   * - top
     - synthesized, placed
     - equivalent
     - 12 s

The routed databases were proved the same way: equivalent in 58 s (shard)
and 15 s (top). A straight proof of the placed netlists against the RTL
ended without an answer on the stitched shard after 845 s, which is why the
proof runs through the synthesized netlist.

The bad input (the top's netlist with shard 0's ``fill_valid`` wired to
``s1_fill_valid``) fails at that pin, as it must. A netlist older than the
RTL failed as well, at ``firm_upd_valid[1]``.

Not checked: scan shift and capture, the shard ``scan_in`` wiring at the
top, glitches on clocks and resets and the crossings at the top, power-up
state, and the databases after fill.
