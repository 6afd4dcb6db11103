005 Shard core size
===================

The shard's core is fixed at 205.20 by 205.20 um (``CORE_WIDTH`` and
``CORE_HEIGHT`` in ``flow/shard/config.mk``), so that the top can plan with a
stable abstract. The size comes from the first synthesis of the real RTL at
62%: 15,544 um2 of cells with the flops counted as scan flops, 10,297 um2 of
macros and 224 um2 of taps. The width must also hold the macro rows of
``macros.tcl`` (191.7 um: membership pair, channel, two bank pairs and the
spine-side strip), which 205.20 does. Each channel between facing macros is
18.36 um, so that the row pieces left after the 2 um row halo on both sides are
over the 14 um that gets a tap.

The RTL has shrunk since that synthesis, so the shard now starts at 57.0% and
ends placement at 59%:

.. code-block:: text

   core: cells 13512 um2, macros 10297 um2, taps 208 um2 -> 205.20 x 205.20 um (57.0%)
   Design area 24787 um^2 59% utilization.
   worst slack max -7.6
   tns max -7.6
   worst slack min 29.6

.. list-table::
   :header-rows: 1

   * - core (um)
     - WNS (ps)
     - TNS (ps)
     - cells
     - instances
     - SLVT share
   * - 197.64 x 195.48 (run 004)
     - -7.3
     - -14.1
     - 95,778
     - 101,879
     - 19.0%
   * - 205.20 x 205.20
     - -7.6
     - -7.6
     - 94,626
     - 101,140
     - 15.8%

Timing is with ideal clocks, scan flops, clock gates, derates and
uncertainty. The one failing endpoint is ``u_ingress.s0_fence[1]``, from
``fill_data[90]`` through the live fence read, 11 cells deep. These groups of
endpoints have under 50 ps of slack (132 endpoints) and will decide the
margin once the clock tree and the wires are real:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - slack (ps)
     - depth
   * - ``fill_data``
     - ``u_ingress`` (fence bits)
     - 4
     - -7.6
     - 11
   * - ``g_bank[*].u_class``
     - ``g_lane[*].u_result``
     - 4
     - 7.1
     - 21
   * - ``g_lane[*].u_lane``
     - ``g_lane[*].u_lane`` (delta product)
     - 48
     - 9.1
     - 19
   * - ``g_lane[*].u_lane``
     - ``g_lane[*].u_result``
     - 28
     - 9.7
     - 21
   * - ``u_ingress``
     - ``g_lane[*].u_lane`` (percentage)
     - 13
     - 21.2
     - 22
   * - ``g_bank[*].u_class`` SRAM
     - ``g_bank[*].u_class`` (forwarding)
     - 13
     - 25.3
     - 16

``signoff run --early`` on ``build/mmp_shard/repair.def`` ended in SIGNOFF
PARTIAL after 3 min 44 s, with lock, placement (taps on all 94,626 cells),
constrained, exceptions and sdc passed in the four modes. It ran from a
configuration written for the purpose, with the port entries of
``doc/constraints.rst``, because the shard's own configuration does not exist
yet.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 215 s
   PASS  constrained  33 of 33 items passed, 216 s
   PASS  sdc          38 of 38 items passed, 217 s

.. image:: img/005-shard-placed.png
   :width: 360

The picture shows the placement density over the macros: class tables in the
north-west with the fill pins under them, membership in the south-west with
the purge pins above it, the three rows of counter banks in the middle, and
the spine pins around the middle of the east edge. Hold at FF, the clock tree,
routing, IR drop and equivalence were not run.
