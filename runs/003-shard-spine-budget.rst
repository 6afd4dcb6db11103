003 Shard spine-side budget
===========================

The first placement of the real RTL gave the spine-side ports 495 ps outside
the shard, from an even split of the cycle between the shard and the top. It
missed by far more than the 45 ps allowed at placement:

.. code-block:: text

   worst slack max -285.1
   tns max -66795.3

Grouped by start and end, 478 endpoints were more than 45 ps short. Among the
groups were ``rst_n`` into ``u_config`` (-278 ps, 32 endpoints) and into
``u_bist`` (-95 ps), and the outputs ``firm_upd_data[*]`` behind the firm
FIFO's read multiplexer (-167 ps, 176 endpoints). The even split was wrong:
every spine-side interface is registered at the top (stream input buffers,
trip queue ports, configuration bridge, BIST controller, reset distribution
register), so the top needs only a register and the spine wire, and the
shard's reset tree and FIFO outputs need most of the cycle.

The budget was derived again in ``doc/constraints.rst`` (Spine side). The first
rerun used 200 ps, before the spine wire had been measured; the derivation
then gave 280 ps, which is the committed value.

.. list-table::
   :header-rows: 1

   * - spine budget
     - WNS (ps)
     - TNS (ps)
     - endpoints below -45 ps
   * - 495
     - -285.1
     - -66,795
     - 478
   * - 200
     - -226.7
     - -29,758
     - 221

With 200 ps the reset, FIFO-output and configuration-response groups were
gone and the remaining misses were logic 19 to 26 levels deep (lane divider,
counter update, fence candidate search). Both runs used the first RTL that
compiled and the repair settings of that time (run 004), and the 280 ps value
was only placed with the later RTL.
