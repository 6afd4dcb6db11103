202 Top rerouted on the shard with the new power grid
=====================================================

The top was taken from synthesis to GDS again (``make -f tools/top.mk
top-gds``) on the shard views of run 104, whose abstract carries 74 M6 pins
per supply net, with two changes of its own: ``scan_out`` holds no at-speed
budget outside shift (it leaves each shard through a lockup latch half a
cycle after the edge, and the routed top of run 201 missed the 360 ps budget
by up to 212 ps on it), and ``aresetn`` gets its port buffer by hand, because
``buffer_ports`` left it out and sign-off's electrical check failed on it.

.. code-block:: text

   worst slack max 0.564
   worst slack min 10.113
   [INFO DRT-0199]   Number of violations = 0.

Clock offsets of the shards' port registers against the spine registers'
mean, on the extracted wires (``make -f tools/top.mk top-clock-report
CLOCK_REPORT_SOURCE=final``):

.. list-table::
   :header-rows: 1

   * - shard
     - SS (ps)
     - FF (ps)
   * - ``u_shard0``
     - -18.4
     - +7.2
   * - ``u_shard1``
     - +8.9
     - +11.0
   * - ``u_shard2``
     - -18.9
     - +6.9
   * - ``u_shard3``
     - +8.3
     - +10.0

All lie within the 30 ps of finding B1. The same report gives 3,128 hold
buffers (2.54% of cell area, limit under 7%) and 13.27% SLVT cells (limit
28%).

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS, flow (ns)
     - hold at FF, flow (ns)
     - router markers
   * - 201
     - -0.243 (``scan_out``), -0.009 otherwise
     - +0.012
     - 0
   * - 202
     - +0.001
     - +0.010
     - 0

.. image:: img/202-top-routed.png

After this run, the top's early sign-off run failed its ``sdc`` check on
the zero output delay (``scan_out[0] ... [0, 0] ns as written at SS (max
above 0)``), so ``scan_out`` now has 100 ps outside shift. The layout of
this run was made with 0 ps on it.

The slack figures are the flow's own. Sign-off's slack, electrical and
clocks checks were not run on this layout, nor the top's IR drop. Global
routing still ends with a few gcell edges over their capacity at the south
membership pair, which the detailed router closed (run 201). The layout
predates the firm membership merge change of the same hour, so the top must
be rebuilt before its next sign-off run.
