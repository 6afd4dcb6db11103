Constraints
===========

Every mode of both levels is timed at SS (0.63 V, 100 C) with maximum RC, and
hold is closed at FF as well. The SDC files are written in ps and fF. They lie
in ``constraints/mmp_shard`` and ``constraints/mmp_top``, one file for each
clock group and interface, and one file for each mode that sets the period and
the case analysis and then reads the others.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``clocks.sdc``
     - clocks, uncertainty, derates
   * - ``crossings.sdc``
     - ``tck`` crossings and asynchronous resets (top only)
   * - ``drivers.sdc``
     - driving cell on every input
   * - ``links.sdc``
     - fill, verdict and purge
   * - ``spine.sdc``
     - firm streams, firm purge, configuration, BIST and ``rst_n`` (shard only)
   * - ``axi.sdc``, ``tap.sdc``
     - AXI4-Lite slave and TAP (top only)
   * - ``test.sdc``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - the sign-off modes
   * - ``flow.sdc``
     - synthesis and layout
   * - ``views.sdc``
     - the shard's timing views (no driving cells)

Clocks and margins
------------------

``clk`` is 909 ps in the func, capture and bist modes and 10 ns in shift.
``aclk`` is ``clk`` divided by two outside the block with rising edges
aligned, so both are created on their own ports with a common origin and no
clock groups: paths between them are timed as synchronous. ``tck`` is 20 ns and
asynchronous. Every clock has 27 ps of setup and 8 ps of hold uncertainty.
Cells and nets are derated by 5% early and late. The SRAMs have a typical view
only, so their lib cells (``fakeregfile_*``, ``fakeram*``) get 10% on cell
delay.

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), which is the ideal clock
before the tree and a reference register after it. Minimum delays are 0.
Outputs carry 5 fF on the links and 10 fF elsewhere, and every input is driven
by ``BUFx2_ASAP7_75t_R``.

Modes
-----

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that shift paths
get hold repair during layout. The sign-off modes fix them by case analysis.
At the top ``test_mode`` is not a port: the case analysis is set on the output
of the TAP's buffer ``u_tap.u_test_mode_buf``, named as in the flat netlist.
The top's flow SDC gives the crossing from ``tck`` through that buffer two
``clk`` periods, because inside a shard ``test_mode`` selects the SRAM bypass
ahead of the counter update.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``aclk``
     - ``scan_en``
     - ``test_mode``
     - scan ports
   * - func
     - 909 ps
     - 1818 ps
     - 0
     - 0
     - at-speed share
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - 4 ns
   * - capture
     - 909 ps
     - 1818 ps
     - 0
     - 1
     - at-speed share
   * - bist
     - 909 ps
     - 1818 ps
     - 0
     - 0
     - at-speed share

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``s*_fill_*``, ``s*_verdict_*``, ``s*_purge_*``
     - ``clk``
     - 410 ps
   * - ``axi_*``
     - ``aclk``
     - 1000 ps
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 8000 ps
   * - ``scan_in``
     - ``clk``
     - 4000 ps in shift, 360 ps in the other modes
   * - ``scan_out``
     - ``clk``
     - 4000 ps in shift, 100 ps in the other modes
   * - ``scan_en``
     - ``clk``
     - 4000 ps in shift, 100 ps in the other modes

The top's exceptions are the asynchronous ones. Paths between ``tck`` and
``clk`` are bounded with ``set_max_delay -ignore_clock_latency`` at one
``clk`` period (909 ps) in each direction and have no hold check: the BIST
start bit enters ``clk`` through a two-flop synchronizer, ``test_mode`` is
static while ``clk`` runs, and the BIST results are static when the
synchronized done flag lets the TAP capture them. ``rst_n`` and ``aresetn``
are asserted asynchronously and released through synchronizers, so they are
bounded the same way from the port.

Shard budgets
-------------

A shard's port registers sit behind the shard's own clock insertion delay. The
top builds its tree to that delay, so that the shard's port registers lie
within 30 ps of the mean of the spine flops at SS and FF. The shard's budgets
are therefore the outside part of each path as seen from the shard's own mean
arrival, in the worst case of that 30 ps residual, which the flat timing of
the routed levels measures (:doc:`flat_timing`). The figures below were read
at SS from the RVT cells: ``BUFx2`` into 7.8 fF takes 48 ps, ``DFFHQNx1``
clock to output 65 ps, ``SDFHx1`` setup 53 ps, and two ``BUFx4`` stages, each
driving 80 um of M4 or M5 (14.4 fF), take about 140 ps, or 160 ps with the
wire resistance.

Links
~~~~~

The top adds no register on a link. Its port lies within one channel
(12 um or less) of the shard's pin, so the outside of a shard link is the
top's 410 ps, the residual and the channel:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - top budget
     - 410
   * - clock residual
     - 30
   * - channel: the top's port buffer into 12 um of wire and the pin
     - 45
   * - shard link budget (input and output delay)
     - 485
   * - left inside the shard (909 - 485 - 27)
     - 397

Spine side
~~~~~~~~~~

Every spine-side interface is registered at the top: the firm-stream input
buffers (``firm_upd_ready`` among them), the firm trip queue's shard ports,
the configuration bridge, the BIST controller and the reset distribution
register. The top's part of a path is therefore one register plus the spine
wire, about 160 um from the middle of the shard's east edge to the crossbar at
the die's mid-height. The shard takes the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - part
     - into the shard (ps)
     - out of the shard (ps)
   * - top register: clock to output, or input mux and setup
     - 65
     - 88
   * - spine wire, two ``BUFx4`` stages
     - 160
     - 160
   * - clock residual
     - 30
     - 30
   * - sum
     - 255
     - 278
   * - shard spine budget (input and output delay)
     - 280
     - 280
   * - left inside the shard (909 - 280 - 27)
     - 602
     - 602

``rst_n`` belongs to this group: it comes straight from the top's reset
distribution register, and the shard spends its share on the reset tree to
every flop. The shard's scan ports are on the spine edge too and take 280 ps
outside shift, and 4 ns of the 10 ns clock in shift. ``test_mode`` is a static
TAP bit that is set before any test and held by case analysis in every
sign-off mode, so its input delay is 0 and the flow spends no repair on it.

Budgets for sign-off
~~~~~~~~~~~~~~~~~~~~

The shard's limits file holds no port entries. These are the values that the
shard's sign-off configuration must state under ``[[timing.port]]``, all with
driver ``BUFx2_ASAP7_75t_R``:

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input and output (ns)
     - load (fF)
   * - ``*`` (``clk``, ``test_mode``)
     - all
     - 0, 0
     - 5
   * - ``fill_*``, ``verdict_*``, ``purge_*``
     - all
     - 0, 0.485
     - 5
   * - ``rst_n``, ``firm_upd_*``, ``firm_purge_*``, ``cfg_*``, ``bist_*``
     - all
     - 0, 0.28
     - 10
   * - ``scan_*``
     - shift
     - 0, 4.0
     - 10
   * - ``scan_*``
     - func, capture, bist
     - 0, 0.28
     - 10

The top's limits file gives budgets only in the modes where the
specification sets them. The top's sign-off configuration adds entries for
the other modes, which repeat the values of the SDC:

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input and output (ns)
     - load (fF)
   * - ``*`` (clocks, ``rst_n``, ``aresetn``)
     - all
     - 0, 0
     - 5
   * - ``s*_fill_*``, ``s*_verdict_*``, ``s*_purge_*``
     - shift
     - 0, 0.41
     - 5
   * - ``axi_*``
     - shift
     - 0, 1.0
     - 10
   * - ``scan_en``
     - func, capture, bist
     - 0, 0.1
     - 10
   * - ``scan_out*``
     - func, capture, bist
     - 0, 0.1
     - 10
   * - ``scan_in*``
     - func, capture, bist
     - 0, 0.36
     - 10

``scan_out`` has 100 ps outside shift. Each shard
drives it from a lockup latch that opens half a cycle after the clock edge,
about 330 ps late, and no at-speed transfer leaves on it, so the routed top
missed a 360 ps budget by up to 212 ps (run 201) on a path that carries no
data outside shift. ``scan_en`` changes only between shift and capture, with idle tester cycles
around the change. Outside shift its budget is therefore short: the top's
first placement missed by 165 ps on its paths into the shards at 360 ps (run
011), and 100 ps leaves the top's enable tree about 350 ps to reach the
shards' pins. The scan ports move data only in shift. In the at-speed modes their budgets
keep the ports constrained but stand for no transfer that is sampled.

Delivered files
---------------

The hand-off carries one plain file for each level, mode and corner in
``build/handoff/LEVEL/sdc`` (:doc:`integration`). ``make handoff`` writes them
from the mode files above on the delivered netlist, SPEF and Liberty of each
level, the top with the shard's delivered Liberty as its macro, at SS and FF.

``scripts/clock_arrivals.tcl`` reads a mode file in ``sta`` with the tree
built and the clocks propagated, one corner a session, and records the pin
that ``at_mean_arrival`` chose for each clock with the registers' arrivals and
their mean. ``scripts/plain_sdc.tcl`` then replays the mode file in a Tcl
interpreter of its own, in which every SDC command writes itself out with its
variables and object lists resolved and its comments kept, and
``at_mean_arrival`` gives ``-clock`` and ``-reference_pin`` on the chosen pin.
A command that it does not know stops it.

``handoff-sdc-check`` times each delivered file against the mode file that it
was written from, in fresh ``sta`` sessions of one corner each: the delivered
file alone on the delivered views, and the project's mode file on the same
views. The project's file times the design while it is read, so a load that it
sets later is timed wrongly until the SPEF is read again, and both sessions
read the SPEF once more after the constraints. A session fails on any of
these:

- a warning or error while the file is read, and in the delivered file any
  single pattern of an object list that matches nothing
- an input without an input delay, other than a clock's own port and an input
  whose paths a ``set_max_delay`` bounds (the top's ``rst_n`` and
  ``aresetn``)
- an output without an output delay
- a worst slack that cannot be read

The worst setup and hold slack of the two sessions must agree within 0.5 ps
at each level, mode and corner, and both must leave the same number of
endpoints unconstrained. The table goes to ``build/handoff/sdc_check.txt``.
``handoff-sdc-selftest`` shows the check failing on a shard file without the
budget of ``purge_ready`` and on one whose SRAM derate names a lib cell that
does not exist, and the table failing on a difference of 0.6 ps and on a
missing session.

In run 612 all 16 sessions agreed to the last digit (0.001 ps).

Clock gates in shift
--------------------

Each level has 32 clock gates (ICG cells) on its configuration registers.
In shift, the case analysis on ``scan_en`` holds their ``SE`` pins at 1, and
``sta`` then passes no clock edge through them. The registers behind the
gates are untimed there, which leaves 6,912 endpoints of the shard and 896 of
the top unconstrained in shift under the delivered and the project's files
alike. The sign-off's own timing traces the clock through these gates.

``handoff-sdc`` therefore also writes ``shift_gates.sdc`` for each level,
which sets case analysis 0 on the ``SE`` pin of every clock gate. That is not
the logic value in shift, and ``sta`` says so once for each pin (warning
1521), but with it the clock reaches the gated registers with the gates' own
delay. ``handoff-sdc-gates`` reads each level's shift file and then
``shift_gates.sdc`` at SS and FF, and fails if an endpoint stays
unconstrained, if a gate was not held by the shift file, or if the worst
slack is negative. ``handoff-sdc-selftest`` shows it failing on a shift file
without its clock, and the writer failing on a netlist without clock gates.

.. list-table:: shift mode with the clock gates opened (ps, run 617)
   :header-rows: 1

   * - level
     - corner
     - unconstrained, file alone
     - unconstrained, gates open
     - setup
     - hold
   * - mmp_shard
     - SS
     - 6,912
     - 0
     - 900.908
     - 45.762
   * - mmp_shard
     - FF
     - 6,912
     - 0
     - 935.278
     - 16.053
   * - mmp_top
     - SS
     - 896
     - 0
     - 622.465
     - 21.860
   * - mmp_top
     - FF
     - 896
     - 0
     - 773.517
     - 10.811

Only the shard's SS hold changes, from 46.148 to 45.762 ps, on a path from a
gated profile register into the class lookup.

.. list-table:: worst slack of the delivered files, equal to the project's (ps, run 612)
   :header-rows: 1

   * - level
     - modes
     - corner
     - setup
     - hold
   * - ``mmp_shard``
     - func, capture, bist
     - SS
     - 15.637
     - 45.762
   * - ``mmp_shard``
     - func, capture, bist
     - FF
     - 112.867
     - 16.053
   * - ``mmp_shard``
     - shift
     - SS
     - 900.908
     - 46.148
   * - ``mmp_shard``
     - shift
     - FF
     - 935.278
     - 16.053
   * - ``mmp_top``
     - func, capture, bist
     - SS
     - 2.657
     - 22.059
   * - ``mmp_top``
     - func, capture, bist
     - FF
     - 134.520
     - 7.274
   * - ``mmp_top``
     - shift
     - SS
     - 622.465
     - 21.860
   * - ``mmp_top``
     - shift
     - FF
     - 773.517
     - 10.811

These sessions read the SPEF of the hand-off and the top's shard as its
Liberty view, so their figures differ from the sign-off's, which extracts its
own parasitics (top setup +1.2 ps at SS in run 610).
