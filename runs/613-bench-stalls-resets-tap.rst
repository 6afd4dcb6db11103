613 Testbench: held fills, the AXI reset in flight, TAP paths and Pause
======================================================================

Release 1.0 left four behaviours of the specification without a test. The
RTL is unchanged, and every new check was seen to fail once on a mutated
expectation in a scratch copy of the bench.

What was added
--------------

- The firm path model now follows each shard's front (the fill at issue and
  one behind it) and predicts ``fill_ready`` through fills held at issue by a
  split, a group-bank conflict or a class-table access
  (``doc/interface.rst``, Firm path timing). A class-table hold is not seen at
  the ports, so the bench keeps one copy of the model for each cycle in which
  it can fall and drops the copies that ``fill_ready`` contradicts. The
  ``conflicts`` run checked 935 edges with 125 fills held behind a split and
  113 behind a group-bank conflict, and the ``axi`` run 1,480 edges with 48
  fills held by 48 class-table accesses. A run fails if a cause that it needs
  was never checked.
- ``resets`` asserts ``aresetn`` alone 0, 1 and 2 ``aclk`` cycles after a
  write, and after a read, to shard 1 was accepted, with fills going on, and
  reads shard 1 in the first ``aclk`` cycle after the release. No response
  comes for the orphaned access, the write lands in its own word only, and the
  read returns its own entry. ``doc/interface.rst`` (Resets) now states this.
- TAP paths in ``tb/unit/tb_tap.sv`` and at the top (``tap`` run): Update-DR
  and Update-IR straight to Select-DR-Scan, Capture-DR to Exit1-DR with no
  shift (the register keeps its captured value and Update loads it), and the
  BIST register read from Exit2-DR after such a capture.
- Pause through the whole block: the ``tap`` run pauses an IR scan and a SCAN
  register scan, and the end of ``bist`` (and both ``bist_fault`` runs) the
  766-bit BIST result read, in Pause-IR and Pause-DR with ``tck`` running,
  with ``tck`` stopped for 2 us, and before Update. Each read equals the
  unpaused one bit for bit.
- ``trips`` pins the group percentage and delta counters at their ends against
  limits at and next to them.
- A ``bist_fault`` run with a stuck bit in all 84 macros was added beside the
  run with the fault in shard 1 alone. The sign-off allows twelve bench runs
  a level (``design`` failed on 13 in run 615), so the all-macro run took the
  place of the shard 1 run, which stays in the hand-off's runs on the final
  netlists.

Results
-------

``signoff run signoff/mmp_top.toml --only bench,coverage`` and the same at the
shard, on the working tree with both ``bist_fault`` runs at the top (13 runs;
the twelve of release 1.1 ran again in run 615):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 215 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 232 s
   (mmp_shard)
   PASS  bench        15 of 15 items passed, 232 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - top coverage
     - run 610
     - this run
   * - lines
     - 98.872 %
     - 99.173 %
   * - branches
     - 95.356 %
     - 97.533 %

The changed runs also passed in the four-state simulator: ``resets``,
``conflicts``, ``axi``, ``trips``, ``bist_fault`` on all macros,
``workload`` and ``fence``, and ``tap``, ``bist`` and both ``bist_fault``
runs. ``tap`` grew from 10,466 to 38,256 cycles and ``bist`` from 46,553 to
87,733.

Survivors of the top's mutation run
-----------------------------------

- 16, ``!axi_reset_n`` stuck at 0 in ``pending_orphan || !axi_reset_n``
  (``top_cfg_bridge.sv``): with the mutant in a copy of the RTL the new
  ``resets`` run still passes. The term matters only for a request that the
  bridge sees in its first cycle while ``aresetn`` is low, and the slave takes
  up the extra response toggle at the next edges of the same reset, so no port
  shows it. It stays a survivor.
- 4, bit 12 of the class count limit in ``count_limit != '1``: telling it
  apart needs 2^32 - 1 counted parties, which no run reaches.
- 22, the collar's chip enable held on by ``test_write``: no port shows it.
- 99, ``two_ops`` in a 64-word collar: equal behaviour, since each word is
  written twice with one value and that collar ends before the 256-word ones.
- 103, ``finish`` stuck at 1 in a collar: caught by the all-macro
  ``bist_fault`` run (macro 77 reports a pass), and not by the shard 1 run.

The top's score therefore gains only from the control survivor 103 on the
draw of run 610. The draw of a later run is its own.
