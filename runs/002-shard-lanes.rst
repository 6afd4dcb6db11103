002 Shard size at both lane counts
==================================

``LANES`` decides the shard's size and throughput. Two lanes are kept when
their synthesized count fits the sign-off capacity of about 110,000 cells in
one level. The shard was synthesized at its default (``LANES = 2``) and, in a
scratch run with the parameter overridden, at ``LANES = 1``, from the same
RTL, constraints and settings (``make -f tools/flow.mk synth``, the second
with ``RTL_PARAMETERS=LANES=1`` and its own ``BUILD``).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``LANES``
     - cells
     - registers
     - area with macros (um2)
   * - first version that compiled
     - 2
     - 94,253
     - 20,759
     - 24,093
   * - first version that compiled
     - 1
     - 83,971
     - 20,031
     - 22,836
   * - version placed in run 004
     - 2
     - 83,944
     - 17,552
     - 22,293
   * - version placed in run 004
     - 1
     - 74,876
     - 17,037
     - 21,122

Both counts fit, so ``LANES`` stays at 2. One lane saves only 11% of the
cells, well under the 35% of the early estimate, because the banks, the fence
engine and the configuration tables do not depend on ``LANES``. The second
pair of rows was synthesized with the spine budgets of run 003. The synthesis
notes are in ``tools/logs/002-synthesis.txt``, and the RTL's hashes in
``build/mmp_shard/stamps/synth.sum``.
