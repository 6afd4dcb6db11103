101 Shard clock tree and hold
=============================

The ``cts`` stage builds the shard's clock tree from the placed database, reads
the constraints again with ``::clock_tree_built`` set, so that the port budgets
count from the registers' mean arrival, and then repairs setup and hold with
SS and FF loaded in one session. The tree is bounded to 30 ps of skew, its
wires are estimated on M5, and hold repair may use the HB delay cells.

SRAM clocks
-----------

Finding B3 expected about 50 ps of hold at every SRAM input, because the
macros' hold time is 50 ps at every corner. The SRAM clock pins are therefore
taken off ``clk`` before the tree is built. Hanging them straight on the leaf
that clocks their collar's registers was tried first. Each fakeram clock pin
is 25 fF, so a leaf that picked up a register file 51 um away had a 165 ps edge
at the macro and clocked it 72 ps after the leaf's own registers (at FF).
Hold at the SRAM inputs then missed by up to 67 ps, and the repair did not move
the worst input.

Each SRAM now gets its own buffer (``BUFx12``, 3 um outside the pin edge),
fed from the tree one or two levels above that leaf. Two levels
(``SRAM_CLOCK_LEVELS_UP``) clock the SRAMs about one buffer stage ahead of the
registers around them, which is what hold at their inputs wants, and setup
into the SRAMs still passed at every later stage. The figures
below are from the placed database of the RTL at the start of this work, FF
alone for the slack before repair, and hold repair alone with both corners
loaded:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - hold WNS before repair (ps)
     - hold TNS before repair (ps)
     - hold buffers after repair
   * - left on ``clk`` for the tree builder
     - -30.5
     - -1,918
     - 841 (56.6 um2)
   * - straight on the collar's leaf
     - -67.2
     - -34,085
     - 188, worst input not repaired
   * - own buffer, one level above the leaf
     - -27.8
     - -5,477
     - not run
   * - own buffer, two levels above the leaf (flow)
     - -17.7
     - -936
     - 615 (39.8 um2)

The tree builder, left to itself, placed the SRAMs better than B3 assumed,
and all rows but the second keep well under the 7% budget. The chosen way
still needs a quarter fewer hold buffers and half the negative slack. Log
excerpts are in ``tools/logs/101-clock-tree.txt``.

First tree
----------

The cell report (``make -f tools/flow.mk cell_report``) reads ``cts.odb`` in
one session a corner, with wires estimated from the placement:

.. code-block:: text

   corner SS
   clock clk registers: 18048, latency 255.2 to 297.9 ps, mean 278.4 ps, spread 42.7 ps
   setup slack 18.6 ps, tns 0.0 ps
   hold slack 32.0 ps, tns 0.0 ps
   hold buffers 188, area 12.9 um2, 0.09% of cell area (limit under 7%)
   SLVT cells 12276, 13.13% of cells (limit 28%)
   PASS cell report at SS
   corner FF
   clock clk registers: 18048, latency 151.9 to 185.5 ps, mean 170.1 ps, spread 33.7 ps
   setup slack 171.4 ps, tns 0.0 ps
   hold slack 11.2 ps, tns 0.0 ps
   PASS cell report at FF

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register clock latency (ps)
     - 255.2 to 297.9
     - 151.9 to 185.5
   * - mean insertion delay (ps)
     - 278.4
     - 170.1
   * - spread of the register latencies (ps)
     - 42.7
     - 33.7
   * - setup slack (ps)
     - 18.6
     - 171.4
   * - hold slack (ps)
     - 32.0
     - 11.2
   * - hold buffers
     - 188 cells, 12.9 um2, 0.09% of cell area
     - same
   * - SLVT cells
     - 12,276 of 93,469, 13.1%
     - same

Latencies are midway between the early and late arrival with derates, for
registers only, as the port budgets take them. The tree builder's own figure
is 29.5 ps of skew at SS. The spread is wider because it counts both derates
and the branches behind the 416 clock gates.

Before routing the insertion delay is only an estimate, and the timers
disagree on it. The same script run by OpenROAD on ``cts.def`` gave a mean of
99.3 ps at FF, against 170.1 ps here. Routed, the mean is 163.1 ps at FF,
and the register clock arrivals in sign-off's hold paths lie between 151 and
169 ps, so the top's tree must be built to the routed figures of run 102
(finding B1), not to these.

The check was seen to fail with limits set below the measured values, and make
stopped with an error:

.. code-block:: text

   make -f tools/flow.mk cell_report MAX_HOLD_BUFFER_PCT=0.05 MAX_SLVT_PCT=10 REPORT_CORNERS=FF
   hold buffers 188, area 12.9 um2, 0.09% of cell area (limit under 0.05%)
   SLVT cells 12276, 13.13% of cells (limit 10%)
   FAIL hold-buffer area 0.09% is not under 0.05%
   FAIL SLVT share 13.13% is over 10%

It also fails when the layout is missing (``REPORT_SOURCE=missing``).

``scan_en`` is buffered by the repair at the ``resize`` stage. On the routed
shard its tree has 969 buffers in 15 levels, with at most 64 loads a net,
and reaches all 18,464 ``SE`` pins (18,048 scan flops and 416 clock gates).

Not checked
-----------

The sign-off ``clocks`` check, which holds the registers on port paths near
the mean arrival, was not run. The RTL changed several times
during this work, and each run started again from synthesis. The tables above
mix two RTL versions, as stated.
