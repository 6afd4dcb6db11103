004 Shard repair settings at placement
======================================

The shard was taken from synthesis through timing repair at placement
(``make -f tools/flow.mk place``) with the RTL of run 002 (83,944 cells at
``LANES = 2``) and the committed constraints. With the stock repair settings
the setup repair stopped at once, having judged the target out of reach, and
left the design far short:

.. code-block:: text

   worst slack max -331.4
   tns max -19723.4
   worst slack min 26.7

The repair settings in ``tools/`` raise the effort, put a higher price on
period against area and have the repair go on to the endpoints that are
within reach (log excerpts in ``tools/logs/004-repair-effort.txt``). On the same
netlist:

.. code-block:: text

   Design area 24878 um^2 64% utilization.
   worst slack max -7.3
   tns max -14.1
   worst slack min 26.0

.. list-table::
   :header-rows: 1

   * - repair settings
     - WNS (ps)
     - TNS (ps)
     - cells
     - instances
     - area (um2)
     - time
   * - stock
     - -331.4
     - -19,723
     - 94,790
     - 100,891
     - 24,756
     - 29 s
   * - ``tools/layout_settings.tcl``
     - -7.3
     - -14.1
     - 95,778
     - 101,879
     - 24,878
     - 90 s

The two failing endpoints are ``u_ingress.s0_fence[1]`` and
``u_ingress.skid_fence[1]``. Their path runs from ``fill_data`` (the class slot
of party 1) through the 256-way read of the live fence bits, 12 cells deep,
and is the shard's limit at 485 ps of link budget. The timing is with ideal
clocks, scan flops (17,552 ``SDFHx1_ASAP7_75t_R``), the 416 instantiated clock
gates, derates and uncertainty. SLVT cells are 19% of the cells (18,166 of
95,778). The core was 197.64 by 195.48 um, sized from this netlist at 62%, and
placement brought it to 64%. Run 005 fixed the core size.

``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL: lock,
placement (taps), constrained, exceptions and sdc passed in every mode, with
the shard's port budgets stated as in ``doc/constraints.rst``. That run used a
configuration written for the purpose, since the shard's own sign-off
configuration does not exist yet. Hold at FF, the clock tree, routing and
equivalence were not run.
