600 Whole sign-off of the routed shard
======================================

The shard was rebuilt from synthesis to GDS from commit ``1c46e70`` (the
layout scripts have not changed since) and the whole ``signoff run
signoff/mmp_shard.toml -j 4 --record`` was made on it, in every mode. It
took 2 h 42 min beside other runs. The verdict is SIGNOFF FAIL: 27 checks
passed and only ``gatesim`` failed.

.. image:: img/600-shard-routed.png
   :width: 360

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  sdc          38 of 38 items passed
   PASS  constrained  33 of 33 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
   SIGNOFF FAIL mmp_shard (not signed off): 27 passed; failed: gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, capture and bist at SS
     - +17.0 ps
   * - hold slack at FF, every mode
     - +15.5 ps
   * - shift setup at SS
     - +902.4 ps
   * - router markers, DRC violations
     - 0, 0 (78,407 markers in the 12 rules that stock blocks break too)
   * - IR drop
     - 0.25% (1.76 mV), fill workload
   * - power at TT, fill workload
     - 136.9 mW, of which 112.2 mW the SRAMs' stated power
   * - coverage
     - 98.9% of lines, 97.7% of branches
   * - mutants
     - 29 of 30 drawn (96.7%), 18 of 20 in control logic (90%)
   * - synthesized, placed cells
     - 93,838, 112,341
   * - utilization
     - 66.0% routed

Gate simulation failed in every run, on the synthesized and on the routed
netlist and from every start, random or all ones. Two faults of the
testbench show in its logs. The monitor judges verdicts and purges while
``rst_n`` is still low, and the shard's registers reset synchronously, since
the scan flops have no asynchronous reset, so their outputs are random for
the first cycles (``shard 1 verdict 602d with no fill outstanding`` at cycle
0). Later, verdicts differ from the model in runs that enable slots whose
table entries they never wrote. The interface specification leaves the
tables undefined after reset, and RTL simulation starts them at zero. Both
are faults of the testbench, not of the netlist: equivalence and the ``rtl``
check passed. The miss stands in ``signoff/pending``.

The figures were recorded in ``runs/signoff.csv``. The SRAM power and the
paths through the SRAMs rest on their typical-only views and stated power
and are estimates.
