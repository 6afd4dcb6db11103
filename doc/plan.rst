Prudhoe-MMP design plan
=======================

Prudhoe-MMP is the market-maker protection cascade of the options matching
chip, with production test: full scan in 16 placement-ordered chains with
lockup latches, March C- BIST on all 84 SRAMs and an IEEE 1149.1 TAP. It is
built in ASAP7 for 1.1 GHz as two levels. The partition ``mmp_shard`` holds
the maker-class and maker-group levels of one matching-engine shard and is
hardened once and placed four times. The top ``mmp_top`` holds the firm
level, the AXI4-Lite slave, the TAP, the top BIST controller and the four
shard instances. What is seen at the ports and registers is specified in
:doc:`interface`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - signal layers
     - supply layers
   * - partition
     - ``mmp_shard``
     - ``u_shard0`` to ``u_shard3``
     - M1 to M6
     - to M6, pins on M6
   * - top
     - ``mmp_top``
     - one
     - M1 to M7
     - M7 to M9, bumps at 50 um

Shards 0 and 1 form the west column (north, south) in R0, shards 2 and 3 the
east column (north, south) in MY. The sizing parameter is ``LANES`` on
``mmp_shard`` (party lanes, 1 or 2). ``LANES = 2`` is kept whenever its
synthesized cell count fits the sign-off capacity of about 110,000 cells in
one level, because the requirement of one two-party fill per cycle needs two
lanes. ``LANES = 1`` is used only if two lanes do not fit. Ports do not
depend on ``LANES``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 0.909 ns (func, capture, bist), 10 ns (shift)
     - core
   * - ``aclk``
     - 1.818 ns, 10 ns in shift
     - synchronous to ``clk``, ratio 2, rising edges aligned
   * - ``tck``
     - 20 ns
     - asynchronous

Uncertainty is 27 ps for setup and 8 ps for hold, with 5% OCV on cells and
nets and 10% on the SRAMs, whose only view is typical. Timing closes at SS
(0.63 V, 100 C) with maximum RC and hold closes at FF too.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer (``reset_sync``) on ``clk`` at the top. Its output goes through
the reset distribution registers, which are scan flops, to the top's ``clk``
logic and to each shard's ``rst_n``. Every other flop uses a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. In scan modes the
tester holds ``rst_n`` high and the distribution registers, loaded through
the chains, give ATPG control of the core reset. ``aresetn`` has its own
synchronizer and distribution register on ``aclk``.

The TAP is reset by TMS only. ``test_mode`` (the SCAN register) and the BIST
start bit are the TAP flops that control core logic, and both are cleared
asynchronously by the raw ``rst_n`` as well as by Test-Logic-Reset, so the
block is functional after a system reset with TCK stopped. The ``tdo_en``
flop is cleared the same way, so the TDO driver is off until TCK runs. ``test_mode``
leaves the TAP through ``u_tap/u_test_mode_buf``, on whose output the
test-mode constraints put case analysis.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST
   * - ``func``
     - 0
     - 0
     - idle
   * - ``shift``
     - 1
     - 1
     - idle
   * - ``capture``
     - 1
     - 0
     - idle
   * - ``bist``
     - 0
     - 0
     - collars select BIST

Clock-gate test enables take ``scan_en`` alone. The flow's constraints leave
``scan_en`` and ``test_mode`` free, and the sign-off modes set them by case
analysis.

Shard pipeline
--------------

Each lane carries one party. Cycle 0 is the cycle in which the fill sits in
the input register.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - P
     - before 0
     - port register and one-entry skid buffer; the party's fence bit is
       taken from the live fence state of its class slot at the accepting
       edge
   * - S0
     - 0
     - input register; class-bank conflict check; class-table read address
       (lane 0 reads copy 0, lane 1 copy 1)
   * - S1
     - 1
     - class-table data: profile, group slot, firm slot; group-bank conflict
       check; percentage (division steps begin in S0) and delta
   * - S2
     - 2
     - class and group counter read addresses through the lane-to-bank
       switch; last percentage steps
   * - S3
     - 3
     - counter data (SRAM or forwarded), window, add, saturate, trip
       compare, fence decision
   * - S4
     - 4
     - bank result registers write both banks; firm update into the lane's
       FIFO; party result; tripped flags, fence and group-pending bits are
       set at the end of the cycle
   * - S5
     - 5
     - verdict register

In every stage from P to S3 the party's carried fence bit is ORed with the
live fence bit of its class slot, and from S2 on also with the live
group-pending bit of its group slot. A group trip sets group-pending, and the
membership read turns it into class fence bits in the same edge at which it
clears it. A fence bit is set at least one cycle before its purge can be
accepted, so a fill in flight sees every fence that covers it.

The counter loop is S3 to S4 to S3. A read issued in S2 returns in S3. A
result in S4 is written at the end of S4. Each bank therefore forwards from
its S4 result register (an update one cycle ahead) and from a second result
register holding the previous S4 (two cycles ahead, whose write falls in the
cycle of the read), newest first. The loop from a bank's result register
through the forwarding multiplexer, the adder and the saturation back to the
result register is one cycle, and the BIST collar multiplexers sit on the
SRAM pins outside it. The SRAM models return X on a read of the entry being
written, so a missing forward fails the testbench. Tripped flags are flops
set at the end of S4, and S2 and S3 also compare against the update in S4,
so the next two updates see a trip as if it were live. A re-arm clears the
entry's valid bit and, at the same edge, marks the entry's results in S4 and
in the previous-S4 register as not forwardable, so an update that read before
the re-arm cannot pass its old count to the next one.

When both parties of one fill meet on a class bank (seen in S0) or a group
bank (seen in S1), the front (S0 and S1) holds for one cycle. Party 0 is
issued first and party 1 one cycle later, and the next fill waits in the
input register while the skid keeps ``fill_ready`` registered. Stages behind
S1 never stall. A configuration access to the class table also holds the
front for one cycle. Each lane's firm updates pass through a 16-entry FIFO,
and ``fill_ready`` falls while either FIFO holds more than 8 entries, which
leaves room for every party in flight. With ``LANES = 1`` the one lane
issues the two parties in successive cycles.

Purges
------

The fence bits of the 256 class slots are the purge queue. A trip at any
level sets the fence bit of each affected slot, and the purge engine
presents one pending slot at a time on the purge link, from a registered
output. The fence bit is cleared at the edge of acceptance. The firm slot of
every class slot is held in flops beside the class table, so neither the
purge message nor the firm-purge check reads the class table. Group trips,
firm purges and configuration accesses share the membership macros, in that
order of priority. The firm purge's chunks are taken in turn, and each
named group costs one membership read.

Top pipeline
------------

Each of the eight firm streams enters a two-entry input buffer, so
``firm_upd_ready`` is registered. The crossbar gives each firm bank at most
one update a cycle, round-robin among the streams at their heads. A firm
bank reads, updates with the same forwarding scheme as the shard banks and
writes, and a trip sets the firm's tripped flag and queues the firm. The
queue reads the firm's group bitmap from the membership pair and sends it to
every shard as four chunks, each shard's port with its own handshake.

Configuration bridge
--------------------

The AXI slave on ``aclk`` takes one access at a time and passes it, with a
tag, through a request register that holds it until the ``clk`` side takes
it. The ``clk`` side makes exactly one configuration handshake per access
and holds the response in a register until the ``aclk`` side takes it.
``aresetn`` marks an access owed on the ``clk`` side as orphaned, and its
response is dropped. While the core is in reset the ``aclk`` side answers
SLVERR at once, including for an access whose response can no longer come.

BIST
----

A start from the TAP reaches the top's controller through a synchronizer.
The controller raises ``bist_start`` to the shards, which stop taking fills
and configuration requests but keep firm updates, firm purges and purges
flowing. ``fill_ready`` and ``cfg_req_ready`` are registered, so they fall
one edge after ``bist_start`` rises, and a fill accepted at that edge drains
normally. ``bist_idle`` is registered and also requires both readies to be
low and no firm purge to be offered. It is defined only while
``bist_start`` is high, and free otherwise. The top can still send a firm
purge after a shard's ``bist_idle`` rises, so the controller also waits
for the top to be empty. When all four shards report ``bist_idle`` and the
top is empty, the controller raises ``bist_run``, and every collar switches in the same
cycle and runs March C-. Each wrapper holds its macro and a collar with its
own address counter, so macros of different depths run together. The
results are collected over the ``bist_sdi`` and ``bist_sdo`` chain into the
top's result register, which the TAP captures as static data behind the
synchronized done flag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - wrapper
   * - maker-class counters
     - ``fakeregfile_128x64``
     - 8 per shard
     - ``sram_1r1w_128x64``
   * - maker-group counters
     - ``fakeregfile_128x64``
     - 4 per shard
     - ``sram_1r1w_128x64``
   * - class table
     - ``fakeram7_256x32``
     - 2 per shard
     - ``sram_1rw_256x32``
   * - group-to-class membership
     - ``fakeram7_64x256``
     - 4 per shard
     - ``sram_1rw_64x256``
   * - firm counters
     - ``fakeregfile_64x64``
     - 8 at the top
     - ``sram_1r1w_64x64``
   * - firm-to-group membership
     - ``fakeram_256x128``
     - 4 at the top
     - ``sram_1rw_256x128``

The SRAMs without a write mask (membership) take 32-bit configuration writes
as a read, a merge and a write.

Sizes and margins
-----------------

The figures below come from the runs named, each of which has its record in
runs/.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - shard, synthesized cells
     - 93,856 at ``LANES = 2``, of which about 18,000 registers; 74,876 at
       ``LANES = 1`` on the RTL of run 002
     - both fit the sign-off capacity of about 110,000 cells in one level,
       so two lanes are kept (runs 002 and 104)
   * - shard macros
     - 18, 10,297 um2
     - the memory table above
   * - shard core
     - 199.8 x 199.8 um, 63.7% placed (target 62%, check window 59 to 65)
     - sized from the cell and macro area at 62% (run 103)
   * - shard pins
     - 197 link pins on the outer (west) edge, 370 on the spine (east) edge
     - fill 130, verdict 17, purge 50 on the outer edge; streams, firm
       purge, configuration, BIST and test on the spine edge
   * - shard port budgets
     - links 485 ps, spine interfaces 280 ps
     - the top's 410 ps plus the 30 ps clock residual and the 45 ps channel;
       one top register and the spine wire (see :doc:`constraints`)
   * - top die
     - two shard columns, a 63 um spine and channels of at most 12 um
     - see :doc:`floorplan`
   * - IR split
     - 0.5% in the shard, 2.0% at the top
     - the levels' drops add, so 2.5% in sum at the workloads' power and
       3.0% at 1.2 times; the shard reads 0.24% on VDD and 0.25% on VSS
       (run 104)
   * - verdict latency
     - 5 cycles from acceptance to ``verdict_valid`` without a stall
     - P, S0 to S5; a bank conflict or a configuration hold adds one cycle
       each; the bound is 8
   * - firm purge latency
     - 13 cycles from the firm bank's trip to the last chunk at all four
       shards without contention
     - trip decision, queue, membership read and four chunks; the bound is
       16

RTL freeze
----------

The RTL is frozen at commit ``adba4df``, the last change under ``rtl/``. Both
levels were laid out, routed and taken through the whole sign-off from it,
and the changes that those runs called for lay in the testbench, the
constraints and the layout scripts. From here on, a change under ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test,
given in its commit message, and the coverage and mutation checks of both
levels run in CI (``make function``).
