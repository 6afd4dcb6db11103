012 Top scan enable budget
==========================

Run 011 left the top at -0.165 ns, every failing endpoint a shard's
``scan_en`` pin. The flow's constraints gave ``scan_en`` the scan ports'
at-speed budget of 360 ps, and the shard's view needs the enable at its pin
by about 450 ps, so 90 ps were left for a tree from the south edge to pins
up to 300 um away.

``scan_en`` changes only between shift and capture, with idle tester cycles
around the change, so outside shift it needs no more than a budget that keeps
the port constrained. The top's constraints now give it 100 ps in func,
capture and bist (``scan_enable_budget``), and 4 ns in shift as before. The
sign-off configuration states the same figure for ``scan_en`` in those modes.
``scan_in`` and ``scan_out`` keep 360 ps.

``make -f tools/top.mk top-place``, from the synthesis of run 011 onwards:

.. code-block:: text

   worst slack max 56.116
   worst slack min 18.189
   tns max 0.000

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS (ns)
     - TNS (ns)
     - worst hold, ideal clocks (ns)
   * - 011
     - -0.165
     - -0.481
     - 0.018
   * - 012
     - 0.056
     - 0.000
     - 0.018

.. image:: img/012-top-placed.png

Clock tree, routing and hold at FF were not run.
