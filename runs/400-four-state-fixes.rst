400 Unknowns in the four-state runs of the top-level testbench
===============================================================

All 12 runs of ``tb/mmp_tb.sv`` passed in Verilator, but ``test=trips``, ``test=random,seed=1``
and ``test=random,seed=2`` failed in the four-state simulator. The RTL and the testbench were
probed with a monitor module compiled beside the bench (in ``build/``, not in the repository).

Cause of the three failing runs
-------------------------------

No fault in the counter forwarding was found. The first unknown in each run comes from a
membership SRAM row that the testbench never wrote, and that row reaches the shards through a
firm purge:

- In ``test=trips`` the group-trip case enables slots 20, 22, 24 and 25 of shard 1 with firm slots
  310 and 311, and firm profile 1 has a volume limit of 100. Firm 310 trips on the second fill. Its
  group bitmap at the top was never written, so the firm purge carries unknown chunks to all four
  shards, and from cycle 4333 shard 1's fence, group-pending and purge state are unknown. The
  verdicts of the fills on slots 20 and 22 after the group re-arm (cycles 4767 and 4768) are the
  first outputs that the testbench checks.
- In ``test=random`` each shard's class table and membership are written for that shard's own
  groups only (4s to 4s+3), and the bitmaps of firms 128s+120 and 128s+121 are written from the
  class tables. A trip of such a firm names its groups in every shard, and the other three shards
  read rows they never wrote. With seed 1, firm 121 trips at cycle 7552 and shard 3 reads groups 0
  and 3. With seed 2, firm 377 trips at cycle 7556 and shards 0, 1 and 3 read groups 8, 9 and 11.

The interface states that after the core reset the SRAM tables hold undefined data, that software
writes the profiles, the class table, the membership and the firm group bitmaps before it enables
a slot, and that a firm trip sends the firm's group bitmap as it stands. The RTL follows this. The
reference model reads a table that was never written as zero, which only the two-state run
provides, so these three runs rely on an outcome that the specification leaves undefined. The
testbench was not changed. It needs to write the firm bitmaps of firms 310 to 312 in
``test_trips`` and, in ``random_config``, the membership rows of every group that a written firm
bitmap names, in every shard.

The monitor lines at the first unknown::

  4329 tq state=0 read_valid=1 firm=x read_firm=310 ... bitmap=xxxx...
  7554 top: firm 121 bitmap ...0009
  7558 shard3: firm 121 group 0 row xxxx... firm_match unknown 1
  7556 top: firm 377 bitmap ...0b00
  7560 shard0: firm 377 group 8 row unknown

As a check of the diagnosis, copies of the SRAM models that start at zero were used in place of the
kit models (in ``build/``). With only the firm membership model replaced, ``test=trips`` passed,
and with only the shard membership model replaced both random seeds passed. The counter models,
which still return X on a read of the entry being written, were left as they are in these runs.

Group conflict on an unwritten class table
------------------------------------------

The S1 group-conflict check in ``shard_class_lookup`` compared the group slots of both parties
whether or not their slots were enabled. For a two-party fill on disabled slots whose class-table
entries were never written, ``conflict`` was unknown, and so were the front hold and every stage
behind it. The check now takes only parties whose slot is enabled. The enable bit comes from
``shard_party_lane`` as ``s1_enabled`` (``enable[s1_slot]``), the same bit that S2 registers as
``s2_enabled`` and that the lane switch uses, so a fill that the check does not split never puts
two lanes on one bank. The counter loop is not touched. The path adds a 256-to-1 selection from
flops beside the class-table read.

The project's four-state bench sends a fill with party 0 only, so it does not reach this check.
The assertion at ``shard_lane_switch.sv:75`` that run 301 reported had already been cured by the
lane switch taking only enabled parties. A copy of the bench with party 1 present on slot 2n+2 was
run on the RTL before and after the change::

  before: fourstate: 28.0 ns: s0_verdict_valid is unknown (x) after reset
  before: fourstate: 55.0 ns: shard 0 gave 0 verdicts for one fill
  after:  fourstate: done, no control output unknown after reset, one defined verdict per shard

The argument of the one-hot decoder in ``shard_fence_engine`` was renamed from ``enable`` to
``active``, because Verilator's lint with ``mmp_top`` as the top reported it as hiding the shard's
``enable`` signal.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - Verilator, 12 runs
     - 12 passed, 36.6 s
     - 12 passed, 37.7 s (32.1 s in an earlier run)
   * - four-state simulator, 12 runs
     - ``trips``, ``random`` seeds 1 and 2 failed
     - the same three failed, for the testbench cause above
   * - ``make -f tools/fourstate.mk fourstate``
     - passed
     - passed (netlist run on the existing synthesized netlist)
   * - two-party copy of the four-state bench
     - verdicts unknown on all shards
     - passed
   * - ``verilator --lint-only -Wall``, RTL files
     - one warning (``VARHIDDEN``)
     - none

Run times are wall-clock on a shared machine and vary by about 15% between runs, so the
remaining margin to the 40 s limit is small.

Simulation speed
----------------

About half of the Verilator run time is spent on the 1,712 gated clocks (256 firm-slot and 160
profile gates in each shard, 48 profile gates at the top). With them, about 64% of the samples in
the ``test=axi`` run fall in Verilator's active region, where most ``clk`` logic is then evaluated.
A copy of the RTL with enable flops in place of the gates (in ``build/``) ran ``test=axi`` in 2.6 s
against 5.3 s and the 12 runs in 17 s. This was not applied, because it removes clock gates that
the clock-tree and scan scripts expect, and a simulation-only variant would make the simulated RTL
differ from the synthesized one. No combinational loop was reported by Verilator.

Not checked
-----------

The synthesized and placed netlists were not rebuilt after the change, so equivalence and the
netlist four-state run still refer to the previous RTL. The Murphi models leave slot enables out
and were not rerun. The bench's ``test=murphi`` run passed in both simulators.
