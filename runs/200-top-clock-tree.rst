200 Top clock trees built to the shard's insertion delay
========================================================

The top's ``clk`` tree is a trunk of five ``BUFx16f`` buffers on the spine's centre line, from the
clk pin on the south edge up to the height of the north shards' clock pins. Its nodes stand at the
pin, at the south shards' clock pins, at the mean height of the spine's registers, halfway north
and at the north shards' clock pins. Each shard's clock pin has a ``BUFx12`` tap 3 um from it, fed
from the node at its height, and the spine's registers and clock gates hang on one tap at the
third node, under which the tree builder makes the tree (``-max_skew 30 -max_slew 60`` in
``tools/top.mk``). The builder also makes the ``aclk`` and ``tck`` trees from their ports. The
twenty SRAM clock pins are taken off ``clk`` before the tree and given a ``BUFx12`` each, fed from
the net ahead of the nearest free-running leaf, so that they see the registers' edge (finding B3).

The shard's port registers sit one shard insertion delay behind its clock pin (finding B1). The
flow reads that delay from each corner's view, as the midpoint of the clock pin's minimum and
maximum tree paths at the pin's slew, and then lengthens chains of ``BUFx4`` buffers ahead of the
spine tap, ahead of each shard tap and ahead of the ``aclk`` root until each group's registers
meet the spine registers' mean arrival, taking the chain length that leaves the smaller of the two
corners' offsets. The same balance is made again on the global routes. ``aclk`` is timed as
synchronous to ``clk`` and is brought to the same mean.

Gated branches
--------------

The 48 nets behind the spine's clock gates were first given to the tree builder as trees of their
own. They were not balanced against the spine's tree, and their registers came up to 170 ps after
the spine's (log excerpts in ``tools/logs/200-top-clock-tree.txt``). Left to their gates, they are
balanced with the rest, and the spine tree's skew was 32.2 ps.

Views without a tree
--------------------

The shard's views of the placed shard have no insertion delay, and their clock pin carries the
shard's whole clock net (6.4 pF). Against them the taps came 2.5 ns late and there was nothing to
balance to, so the clock tree stage now stops with an error on such views. The runs below used
the routed shard's views of 03:25 (201.96 x 201.96 um, 242.4 ps of insertion at SS and 153.8 ps at
FF). A first pass on the views of 03:11 (207.36 um) gave the same picture to within 10 ps.

Offsets
-------

``make -f tools/top.mk top-gds``, then ``make -f tools/top.mk top-clock-report
CLOCK_REPORT_SOURCE=cts`` and ``CLOCK_REPORT_SOURCE=final``. The offset is the shard pin's arrival plus the view's insertion delay, less the spine
registers' mean.

.. list-table::
   :header-rows: 1

   * - group
     - trunk and taps alone, SS / FF (ps)
     - tree stage, SS / FF (ps)
     - routed, SS / FF (ps)
   * - ``u_shard0`` (north)
     - +145.4 / +99.0
     - -2.8 / +12.7
     - -9.4 / +8.4
   * - ``u_shard1`` (south)
     - +38.8 / +26.4
     - -10.7 / -2.7
     - +1.4 / +3.4
   * - ``u_shard2`` (north)
     - +144.8 / +98.6
     - -3.1 / +12.4
     - -9.8 / +8.0
   * - ``u_shard3`` (south)
     - +38.0 / +25.8
     - -11.6 / -3.2
     - -1.0 / +1.9
   * - ``aclk`` registers
     - -218.8 / -143.8
     - +20.7 / -3.9
     - +4.1 / -13.6

The north shards came late, so the spine tap was held back by 147.4 ps at SS (86.0 ps at FF) and
the south taps were then held back by four buffers each. The aclk root took seventeen. On the
global routes the spine's tree read about 40 ps later than on the extracted wires, and the
balance made there left the shards up to 47 ps late once routed. The balance is therefore made a
third time on the extracted wires, before the routed repair, and the changed chains are routed
again with every other cell locked. The north
shards still lie 15 ps later against the spine at FF than at SS, because more of their path is
wire, which does not scale with the corner. A single trunk span of 170 um to them gave 20 ps.

Report
------

From ``build/mmp_top/reports/clock_final.txt`` (extracted wires):

.. code-block:: text

   spine registers' mean arrival: 472.4 ps at SS, 289.0 ps at FF
   shard view insertion delay: 242.4 ps at SS, 153.7 ps at FF
   u_shard0      220.6     143.6     463.0     297.3      -9.4      +8.4
   u_shard1      231.4     138.6     473.8     292.4      +1.4      +3.4
   scan_en tree: 80 buffers in 9 levels, largest fanout 64
   PASS hold buffers 2514, 164.8 um2, 1.95% of cell area (limit under 7%)
   PASS SLVT cells 11783, 20.46% of cells (limit 28%)
   PASS clock report

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - routed
     - limit
   * - hold buffers, share of cell area
     - 414, 0.34%
     - 2514, 1.95%
     - under 7%
   * - SLVT cells, share of cells
     - 10.89%
     - 20.46%
     - 28%
   * - SRAM clock pins against the spine's mean at SS
     - -2.3 to +16.6 ps
     - +6.8 to +29.9 ps
     - none set

The SLVT share doubles in the repairs on the global routes, which swap thresholds on about 12,000
cells.

The report fails on a layout without a tree. ``make -f tools/top.mk top-clock-report-selftest``
runs it on the placed top and passes only if it fails there with ``FAIL clk has no tree``.

Open
----

The two corners' offsets of the north shards differ by about 15 ps, and those of the aclk
registers by about 18 ps, so a chain can't bring both corners to zero. The SRAM clock pins have no
limit of their own and were only read.
