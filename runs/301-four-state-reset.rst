301 Four-state reset simulation of the top
==========================================

The bench ``tb/fourstate/fourstate_tb.sv`` holds ``rst_n`` and ``aresetn`` low for 16 ``clk``
cycles with ``clk`` and ``aclk`` running and ``tck`` held low from the start, then releases both.
From the release on, every falling ``clk`` edge checks with ``===`` that each ``*_fill_ready``,
``*_verdict_valid``, ``*_purge_valid``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready`` and ``axi_rvalid`` is 0 or 1, and that ``tdo_en`` is 0. Once all four
``fill_ready`` are high, each shard gets one fill with party 0 present on a slot that is not
enabled. Each must return one verdict within 8 cycles with party 0's result ``5'b00001`` and no
unknown bit, and ``purge_valid`` must stay 0 for 32 cycles. The class tables and counters are never
written, so the SRAM models hold X throughout, as in finding L2.

``make -f tools/fourstate.mk fourstate`` runs the bench on the RTL and on the synthesized
netlists of both levels (kit cell models, every flop starting at X, no timing).
``fourstate-selftest`` runs it on the RTL with ``+skip_reset``, which keeps both resets high from
the start.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - exit
     - bench checks
     - time
   * - RTL
     - 1
     - all held, ``fill_ready`` high 5 cycles after release
     - 0.25 s
   * - synthesized netlists
     - 0
     - all held, ``fill_ready`` high 5 cycles after release
     - 2.1 s
   * - RTL with ``+skip_reset``
     - 1
     - all 17 controls and ``tdo_en`` unknown on every cycle
     - 0.3 s

The bench itself found no unknown control output on either run. The RTL run fails on the design's
own assertion, three cycles after the fill is accepted::

  rtl: fourstate: 17.5 ns: rst_n and aresetn released, TCK stopped
  rtl: fourstate: 22.0 ns: fill_ready high on all shards 5 cycles after release
  rtl: ERROR: rtl/shard/shard_lane_switch.sv:75: [ProcAssertFail] immediate assertion failed
  rtl: fourstate: done, no control output unknown after reset, one defined verdict per shard

The assertion checks that at most one lane hits each group bank. The group slot of a party comes
from the class table, which was never written, so ``lane_group`` is X in S2 and ``group_hit`` is X
in both banks of all four shards. In an immediate assertion an unknown condition fails. The lane is
valid although its slot is disabled, so the group banks also see an unknown read request for a
party that will not be counted. The netlist run has no assertions and passes. Nothing was changed
in the RTL here. Either the switch takes only parties of enabled slots, or the assertion is made
over those parties alone.

The selftest without resets reports every output and fails as it must::

  selftest: fourstate: 18.0 ns: s0_fill_ready is unknown (x) after reset
  selftest: fourstate: 18.0 ns: axi_rvalid is unknown (x) after reset
  selftest: fourstate: 18.0 ns: tdo_en is x with TCK stopped, not 0
  fourstate-selftest: the bench without resets reported the unknown outputs and failed

Not covered
-----------

The placed netlists, with their scan flops and repair buffers, were not simulated. The bench makes
no AXI access and never runs TCK, so the TAP's own state after Test-Logic-Reset is not checked
here.
