617 Shift timing through the clock gates in the hand-off
=========================================================

The check of the delivered constraints (run 612) found 6,912 endpoints of the
shard and 896 of the top unconstrained in shift, under the delivered files
and the project's files alike. This run traced them on the hand-off that
``make handoff`` rebuilt from the layouts of run 616 (the DEFs of run 610).

Every one is a scan input of a register behind, or fed from a register
behind, one of the 32 clock gates of a level (the configuration profiles and
slot blocks of the shard, the top's register profiles). The shift file holds
``scan_en`` at 1, which holds each gate's ``SE`` at 1, and ``sta`` then
passes no clock edge through the gate, so the registers behind it have no
clock. The sign-off's own timing traces the clock through these gates, so the
release's shift timing stood. An integrator's stock timer would not have
timed these paths.

A generated clock on each gate's output was tried first. It starts the
gated clock at the gate with no source latency, 123 ps early at SS, and gave
a hold miss of 23 ps that does not exist. Case analysis of 0 on each gate's
``SE`` instead lets the clock through with the gate's own delay. ``sta``
warns once a pin that the propagated value is 1, which is what a reader of the
file should expect.

``handoff-sdc`` now also writes ``shift_gates.sdc`` for each level, and
``handoff-sdc-gates`` times each level's shift file with it at SS and FF:

.. code-block:: text

   # mmp_shard shift SS build/handoff/mmp_shard/sdc/shift_SS.sdc build/handoff/mmp_shard/sdc/shift_gates.sdc
   shift file alone: 6912 unconstrained endpoints
   gates open: 32 clock gates, 0 unconstrained endpoints
   setup 900.908
   hold 45.762
   PASS shift SS gates open
   # mmp_top shift FF build/handoff/mmp_top/sdc/shift_FF.sdc build/handoff/mmp_top/sdc/shift_gates.sdc
   shift file alone: 896 unconstrained endpoints
   gates open: 32 clock gates, 0 unconstrained endpoints
   setup 773.517
   hold 10.811
   PASS shift FF gates open

.. list-table:: worst shift slack in ``sta`` (ps)
   :header-rows: 1

   * - level, corner
     - setup, file alone
     - setup, gates open
     - hold, file alone
     - hold, gates open
   * - mmp_shard SS
     - 900.908
     - 900.908
     - 46.148
     - 45.762
   * - mmp_shard FF
     - 935.278
     - 935.278
     - 16.053
     - 16.053
   * - mmp_top SS
     - 622.465
     - 622.465
     - 21.860
     - 21.860
   * - mmp_top FF
     - 773.517
     - 773.517
     - 10.811
     - 10.811

Only the shard's SS hold moved, to a path from a gated profile register into
the class lookup, and it stays positive. ``handoff-sdc-selftest`` showed the
new check failing on a shift file without its ``create_clock`` (38,528
endpoints left) and the writer failing on a netlist without clock gates. The
16 sessions of ``handoff-sdc-check`` on the rebuilt hand-off gave the figures
of run 612 to the last digit.

Not done: the shard's Liberty view, which the top's sessions read, is written
from ``views.sdc`` with no mode's case analysis, and was not examined for
shift here. The gates inside the shard are judged in the shard's own sessions
above.
