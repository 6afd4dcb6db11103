Interface
=========

This document gives everything that is seen at the ports and registers of
``mmp_shard`` and ``mmp_top``. Bit fields are given LSB first as ``[msb:lsb]``.
All ``clk`` ports are sampled on the rising edge of ``clk``. A transfer takes
place on an edge where both valid and ready are high. A valid, once raised,
is held with its data stable until the transfer. Cycle counts are in ``clk``
cycles unless stated otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``clk``
     - both
     - core clock, 1.1 GHz (0.909 ns); 100 MHz in scan shift
   * - ``rst_n``
     - both
     - core reset, active low. At the top it is asserted asynchronously and
       released through a two-stage synchronizer. A shard sees it as a
       synchronous reset.
   * - ``aclk``
     - top
     - AXI clock, ``clk`` divided by two outside the block, rising edges
       aligned with ``clk``
   * - ``aresetn``
     - top
     - AXI reset, active low, asserted asynchronously and released through a
       two-stage synchronizer on ``aclk``
   * - ``tck``
     - top
     - TAP clock, 50 MHz, asynchronous to ``clk`` and ``aclk``

Fill link (per shard)
---------------------

``fill_valid``, ``fill_ready`` and ``fill_data[127:0]`` carry one fill per
transfer. ``fill_ready`` is a registered output. It is low while the core is
in reset, while BIST is requested or running, while either lane's firm
update FIFO holds more than eight updates (see `Firm path timing`_), and
while the input stage holds a second fill behind one that waits at issue.

.. list-table:: ``fill_data``
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[31:0]``
     - timestamp
     - fill time in ticks, unsigned, wraps
   * - ``[47:32]``
     - quantity
     - filled quantity, unsigned
   * - ``[48]``
     - party 0 present
     - the resting maker is protected by this fill
   * - ``[56:49]``
     - party 0 class slot
     - maker-class slot of the resting maker
   * - ``[72:57]``
     - party 0 quoted size
     - the resting maker's quoted size, unsigned
   * - ``[87:73]``
     - party 0 quoted delta
     - option delta of the resting quote, signed two's complement, scaled by
       2\ :sup:`14`
   * - ``[88]``
     - party 1 present
     - the aggressor is a quoting maker
   * - ``[96:89]``
     - party 1 class slot
     -
   * - ``[112:97]``
     - party 1 quoted size
     -
   * - ``[127:113]``
     - party 1 quoted delta
     -

Verdict link (per shard)
------------------------

Every accepted fill returns exactly one verdict, in fill order, on
``verdict_valid`` and ``verdict_data[15:0]``. There is no ready. The verdict
appears at most 6 cycles after the edge at which the fill was accepted when
the pipeline does not stall, and at most 8 in all cases without contention
from other fills (top port to top port, the top adds no register).

.. list-table:: ``verdict_data``
   :header-rows: 1

   * - bits
     - field
   * - ``[4:0]``
     - party 0 result
   * - ``[9:5]``
     - party 1 result
   * - ``[15:10]``
     - fill sequence number: the count of fills accepted since reset before
       this one, modulo 64 (the first fill after reset carries 0)

.. list-table:: party result
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - present
     - the party's present bit was set in the fill
   * - 1
     - protected
     - the class slot was enabled when the fill was counted
   * - 2
     - fenced
     - the fill was fenced (see `Fencing`_); nothing was counted
   * - 3
     - tripped
     - this fill's update tripped the class or the group level
   * - 4
     - unarmed
     - the fill was counted while the slot's class or group level was still
       tripped (purge accepted, no re-arm yet), so it could not trip that level

A result with present = 0 is all zeros. A present party whose slot is not
enabled returns 5'b00001. A fenced party has tripped and unarmed clear.

Purge link (per shard)
----------------------

``purge_valid``, ``purge_ready`` and ``purge_data[47:0]``. One purge message
names one maker-class slot. A slot has at most one purge pending. A purge
raised for a slot that already has one pending is merged into it. The order of
purges among pending slots is free.

.. list-table:: ``purge_data``
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - maker-class slot
   * - ``[16:8]``
     - firm slot of that class slot (class table, at the time of the purge)
   * - ``[18:17]``
     - level that raised the purge: 1 class, 2 group, 3 firm (the first
       cause, when causes merge)
   * - ``[47:19]``
     - purge sequence number: the count of purges accepted since reset
       before this one, modulo 2\ :sup:`29`

``purge_valid`` and ``verdict_valid`` are low while the core is in reset and
while the collars run (``bist_run``). Between the BIST request and the run
they go on, so that the pipelines and purges drain.

Firm streams (shard to top)
---------------------------

Each lane L (0 and 1) has ``firm_upd_valid[L]``, ``firm_upd_ready[L]`` and
``firm_upd_data[92*L+91:92*L]``. Lane 0 carries party 0 and lane 1 party 1,
at both values of ``LANES``. Every fill party that is counted at the group
level sends exactly one firm update, in fill order per lane.

.. list-table:: firm update
   :header-rows: 1

   * - bits
     - field
   * - ``[8:0]``
     - firm slot
   * - ``[12:9]``
     - profile
   * - ``[44:13]``
     - timestamp
   * - ``[60:45]``
     - quantity
   * - ``[91:61]``
     - delta contribution, quantity times quoted delta, signed

Firm purge (top to shard)
-------------------------

``firm_purge_valid``, ``firm_purge_ready`` and ``firm_purge_data[74:0]``. A
firm trip sends the firm's 256-bit group bitmap to every shard as four chunks,
0 to 3 in order.

.. list-table:: firm purge
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - group bitmap chunk, bit i names group slot 64 x chunk + i
   * - ``[65:64]``
     - chunk index
   * - ``[74:66]``
     - firm slot

Configuration bus (top to shard, on ``clk``)
--------------------------------------------

``cfg_req_valid``, ``cfg_req_ready``, ``cfg_req_write``,
``cfg_req_addr[15:0]`` (byte address, bits 1:0 ignored), ``cfg_req_wdata[31:0]``;
``cfg_rsp_valid``, ``cfg_rsp_rdata[31:0]``, ``cfg_rsp_error``. A shard takes
one request at a time and answers each request with exactly one response, a
one-cycle ``cfg_rsp_valid`` pulse, after at least one cycle. ``cfg_req_ready``
is low from the request until the response, in reset, and while BIST is
requested or running. ``cfg_rsp_rdata`` is zero for writes.

BIST and test ports (shard)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``bist_start``
     - in
     - BIST requested (level, from the top's controller)
   * - ``bist_idle``
     - out
     - the shard holds no fill, firm update, purge or configuration access
   * - ``bist_run``
     - in
     - all five controllers switch their collars and run March C-
   * - ``bist_done``
     - out
     - every collar of the shard has finished
   * - ``bist_fail``
     - out
     - some collar of the shard has failed
   * - ``bist_shift``, ``bist_sdi``, ``bist_sdo``
     - in, in, out
     - result chain, shifted one bit per ``clk`` while ``bist_shift`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - test mode and scan enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the shard's four scan segments

Top ports
---------

The top has the links of each shard N as ``sN_fill_*``, ``sN_verdict_*`` and
``sN_purge_*`` with the shard's formats, ``clk``, ``rst_n``, the AXI4-Lite
slave on ``aclk``/``aresetn``, the TAP (``tck``, ``tms``, ``tdi``, ``tdo``,
``tdo_en``) and ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``. There is no
``test_mode`` port: ``test_mode`` is bit 0 of the TAP's SCAN register.

Function
========

Counting
--------

Each present party is looked up by its class slot in the class table:

.. list-table:: class table entry
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - profile, 0 to 15
   * - ``[11:4]``
     - maker-group slot
   * - ``[20:12]``
     - firm slot
   * - ``[31:21]``
     - maker identifier, stored for software only

The party's contribution is: count 1; percentage
``p = size == 0 ? 256 : floor(min(quantity, size) * 256 / size)`` (0 to 256);
volume ``quantity``; delta ``quantity * quoted_delta`` (signed, 31 bits).

A party is counted when its slot is enabled and it is not fenced. It is then
counted at its class entry and its group entry, and sends one firm update.
At each level the entry is updated as follows, with t the fill's timestamp
and W the profile's window at that level:

- if the entry is invalid, or ``(t - start) mod 2^32 >= W``, a new window
  starts: ``start = t`` and each counter takes the contribution;
- otherwise each counter adds the contribution, saturating at its maximum
  (delta at its signed maximum and minimum).

A level trips when, after the update, count, percentage or volume is greater
than its limit, or the absolute value of delta is greater than its limit,
and the level's tripped flag is clear. A trip sets the flag. The fill that
trips is itself counted at every level and sends its firm update.

.. list-table:: counter entries
   :header-rows: 1

   * - level
     - fields and widths
   * - class (256 bits)
     - start 32, count 32, percentage 64, volume 64, delta 64 signed
   * - group (128 bits)
     - start 32, count 16, percentage 16, volume 32, delta 32 signed
   * - firm (64 bits)
     - start 24 (timestamp bits 31:8), volume 20, delta 20 signed

At the firm level the window is counted in units of 256 ticks:
``(t[31:8] - start) mod 2^24 >= W``.

At the class and group levels, two parties of one fill are applied in party
order: party 1 sees party 0's update when both name one entry. At the firm
level each party's update travels on its own lane's stream, so the two may
reach one firm entry in either order.

Every counter entry has a valid bit in flops. The core reset, a re-arm of the
slot at that level and the end of BIST clear it. An invalid entry reads as an
empty window.

Trips, purges and re-arm
------------------------

- A class trip raises a purge for its own class slot.
- A group trip raises a purge for every member class slot in the group's
  membership bitmap.
- A firm trip sends the firm's group bitmap to all four shards. A shard
  raises a purge for each member class slot of each named group whose firm
  slot in the class table equals the purge's firm slot. The firm's group
  trips do not set the group tripped flags.
- A class slot with a purge pending is fenced. The fence ends at the edge
  at which its purge is accepted on the purge link.
- After the purge is accepted and before a re-arm, fills naming the slot are
  counted again at every level, but a level whose tripped flag is set does
  not trip again (the verdict's unarmed bit).
- A re-arm (configuration write) clears the tripped flag of one slot at one
  level and invalidates its counter entry, together with any update of that
  entry still in flight, so counting restarts with the next fill that is
  updated after the re-arm. A re-arm while the slot's purge is pending leaves the purge pending
  and the fence in place.

Fencing
-------

A fenced party changes no counter, sends no firm update and returns
``fenced``. Party 0 of a fill counts as earlier than its party 1.

A class trip raises the purge of its slot at the trip. A group trip raises
the purges of its member slots at the edge of its membership read. A purge
raised while the slot has one pending merges into it and is accepted with
it. A purge raised at or after the edge at which the slot's pending purge is
accepted is a new purge.

For purges raised by the shard's own fills the rule is exact, in port
cycles: a fill F naming slot c is fenced when an earlier fill tripped c's
class level, or tripped the group level of a group that has c as a member,
and the purge that this trip raised for c was not accepted at an edge before
the edge at which F was accepted. In particular a fill accepted at the same
edge as the purge is fenced, and one accepted at the next edge is not,
unless a later purge of the slot is pending. A fill one position behind a
fill that trips its group sees the trip and is fenced, because the class and
group updates of a party are made in the same pipeline cycle.

For a firm purge the point at which the fence starts is free. A fill whose
verdict appeared before the firm purge's first chunk transfer is not fenced
by it. A fill accepted after the first cycle in which the slot's purge is
presented, and before that purge is accepted, is fenced. A fill between the
two may be either.

Software keeps the class table's group slot and the membership bitmaps in
agreement. Where they disagree, a fill behind a group trip can be fenced
with no purge of its slot, or a slot can be purged while a fill naming it
in flight is not fenced.

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - bound without contention
   * - fill accepted to its verdict, at the top's ports
     - 8 cycles
   * - firm update that trips to the last chunk of the group bitmap at all
       four shards' firm-purge ports
     - 16 cycles

Bank conflicts
--------------

Class entries lie in two banks by slot bit 0, group entries in two banks by
group slot bit 0, and firm entries in eight banks by firm slot bits 2:0. A
shard accepts one fill per cycle when its two parties fall in different
class banks and different group banks. Otherwise the fill's second party is
issued one cycle after its first, which costs the shard one fill cycle.
The firm banks take one update per cycle each, and the crossbar serves
streams that meet on one bank round-robin.

Firm path timing
----------------

Each lane of a shard has a firm update FIFO of 16 entries, and the update
presented on ``firm_upd_data`` is one of them. An update that enters an empty
FIFO is presented from the next cycle whether or not ``firm_upd_ready`` is
high, and the FIFO can transfer one update at every edge. The top holds a
buffer of two updates for each stream, numbered 2N + L for lane L of shard N.
``firm_upd_ready`` is high in every cycle in which that buffer holds fewer than
two updates, and low in reset and during BIST. Each firm bank takes at most one
update at an edge, from the older entry of a stream buffer, and never holds one
back. Where several streams wait for one bank, the bank serves the first of
them after the stream it served last, counting upward and from stream 7 on to
stream 0. After reset it starts at stream 0.

Edges are counted from the edge at which the fill is accepted, for a fill that
waits at no stage. A fill held at issue (behind a split, a group-bank conflict
or a class-table access by the configuration bus) is later by the cycles it
waits, and the second party of a split fill enters its FIFO one edge after the
first.

The front of a shard holds the fill at issue and at most one fill behind it.
A fill accepted at edge n issues in the cycle from n to n + 1 unless the front
is held in that cycle or a fill ahead of it still issues. The front is held
for one cycle in these cases:

.. list-table:: front held for one cycle
   :header-rows: 1

   * - cause
     - cycle held
   * - split of a fill F accepted at n on a class bank
     - n + 1 to n + 2, in which F issues its second party
   * - split of F on a group bank
     - n + 1 to n + 2, in which F's second party leaves the table lookup
   * - class table read or write by the configuration bus
     - one cycle after the request reaches the shard and before its
       response, not seen at the ports

A party whose slot is not enabled takes no group bank, so it makes no
group-bank conflict. Accesses to other registers never hold the front.
``fill_ready`` is low in every cycle that begins at an edge after which the
front holds a fill behind one that has not issued all its parties. A fill can
still be accepted at the edge at which it falls. After a split of F on a class
bank, a fill accepted at n + 1 keeps ``fill_ready`` low from n + 1 to n + 2.
After a split on a group bank, the next fill waits at issue from n + 1 to
n + 2, and a fill accepted behind it at n + 2 keeps ``fill_ready`` low from
n + 2 to n + 3. Together with the lane FIFOs, ``fill_ready`` is high exactly
where neither this rule nor the table below holds it low.

.. list-table:: firm update of a fill accepted at edge n
   :header-rows: 1

   * - event
     - edge
   * - each counted party's update enters its lane FIFO
     - n + 4
   * - transferred to the stream buffer, from an empty FIFO
     - n + 5 at the earliest
   * - taken by its firm bank, from an empty buffer
     - n + 6 at the earliest

``fill_ready`` follows the FIFO occupancy through two registers, as the table
below gives. A fill can still be accepted at the edge at which ``fill_ready``
falls. The fills accepted up to that edge add at most five updates to a lane,
so a lane never holds more than 14.

.. list-table:: ``fill_ready`` against the lane FIFOs
   :header-rows: 1

   * - event
     - edge
   * - either lane FIFO comes to hold nine updates
     - m
   * - ``fill_ready`` falls
     - m + 1
   * - both lane FIFOs hold eight or fewer again
     - k
   * - ``fill_ready`` rises
     - k + 1

A bank that K streams request without a break serves each of them once in K
edges. With all eight streams on one bank, each lane drains one update in
eight cycles, so a shard whose two parties both go to that bank takes one fill
in eight cycles on average once its FIFOs hold more than eight updates.

Order of requests that meet
---------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - both parties of one fill on one class or group bank or entry
     - party 0 first, then party 1, which sees party 0's result
   * - one entry updated in successive cycles from either lane
     - each update sees the previous one (forwarding), exactly as if the
       fills were applied one at a time in fill order
   * - firm updates that meet on one firm entry from different streams,
       the two parties of one fill included
     - the order is free, and the updates of each stream are applied in
       its fill order
   * - a configuration write of a table or profile and a fill in flight
     - free for fills accepted between the request and its response; fills
       accepted after the response see the new value
   * - a purge accepted and a fill for the same slot at the same edge
     - the fill is fenced
   * - re-arm against a new trip of the same slot
     - the trip made by a fill counted after the re-arm's response is kept;
       for a fill in flight during the re-arm the order is free
   * - a firm purge and a group purge of one group
     - purges merge per class slot; each member slot is purged once while
       its purge is pending, and the level field is the first cause's
   * - a configuration read of a table entry being written by another
       access
     - accesses are taken one at a time, so this cannot occur
   * - a read of an SRAM entry in the cycle it is written
     - does not occur at the SRAM pins; the pipeline forwards the new value

Resets
======

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - what the rest sees
   * - ``rst_n``
     - clears every ``clk`` register: pipelines, FIFOs, fences, tripped
       flags, slot enables, counter valid bits, profiles, BIST state, and
       ``test_mode`` and the TAP's BIST start bit (asynchronously). Update-DR
       then sets neither until the TAP has been in Test-Logic-Reset. SRAM
       contents are kept but every slot is unprotected until enabled again.
     - ``fill_ready``, ``purge_valid``, ``verdict_valid``,
       ``firm_upd_valid`` and ``cfg_req_ready`` are low. AXI accesses that
       are outstanding or arrive during the reset complete with SLVERR. The
       first access after the release is served normally.
   * - ``aresetn``
     - clears the AXI slave and its side of the bridge
     - AXI ready outputs are low. An access in progress when ``aresetn``
       falls (its address, and for a write its data, accepted while no
       other access was in progress) has passed to the ``clk`` side. It completes there and its response
       is dropped, because its tag no longer matches. Such a write changes
       its own table word and no other, and such a read changes nothing.
       An access offered from the first ``aclk`` cycle after the release is
       taken once the ready outputs rise, after any such access has
       completed, and is answered for its own address. Fills, verdicts and
       purges go on.
   * - Test-Logic-Reset (TMS high for five ``tck`` edges)
     - resets the TAP to IDCODE and clears ``test_mode`` and the BIST start
       bit
     - nothing else

AXI4-Lite slave
===============

32-bit data, 20-bit byte addresses, on ``aclk``. Only full-word writes are
taken: a write with ``axi_wstrb`` other than 4'b1111 writes nothing and
returns SLVERR. ``axi_awprot`` and ``axi_arprot`` are accepted and not used.
A write to a read-only register and a read of a write-only register return
SLVERR. An address that maps to nothing returns DECERR. While the core is in
reset or BIST is requested or running, every access returns SLVERR. One
access is in progress at a time; a write and a read that arrive together are
taken write first.

.. list-table:: address map
   :header-rows: 1

   * - address
     - target
   * - ``0x00000`` to ``0x3FFFF``
     - shard N = address bits 17:16, at shard address bits 15:0
   * - ``0x40000`` to ``0x4FFFF``
     - top registers
   * - others
     - DECERR

.. list-table:: shard registers
   :header-rows: 1

   * - offset
     - access
     - register
   * - ``0x0000 + 4*c``
     - RW
     - class table entry of slot c (0 to 255), written to both copies
   * - ``0x0400 + 4*w``
     - RW
     - slot enables, bit i of word w (0 to 7) is slot 32w + i
   * - ``0x0800 + 0x40*p + 4*k``
     - RW
     - profile p: k = 0 class window, 1 class count limit, 2 class percentage
       limit, 3 class volume limit, 4 class delta limit, 8 group window,
       9 group count limit (16 bits), 10 group percentage limit (16 bits),
       11 group volume limit, 12 group delta limit; other k are unmapped
   * - ``0x1000``
     - W
     - class re-arm, slot in bits 7:0
   * - ``0x1004``
     - W
     - group re-arm, group slot in bits 7:0
   * - ``0x1100 + 4*w``
     - R
     - purge pending (fence) bitmap, 8 words
   * - ``0x1120 + 4*w``
     - R
     - class tripped flags, 8 words
   * - ``0x1140 + 4*w``
     - R
     - group tripped flags, 8 words
   * - ``0x1200``
     - R
     - accepted fill count, 32 bits, wraps
   * - ``0x2000 + 0x20*g + 4*w``
     - RW
     - membership of group g, bit i of word w is class slot 32w + i

.. list-table:: top registers
   :header-rows: 1

   * - offset
     - access
     - register
   * - ``0x0000 + 0x10*p + 4*k``
     - RW
     - firm profile p: k = 0 window (16 bits, in units of 256 ticks),
       1 volume limit (20 bits), 2 delta limit (20 bits)
   * - ``0x1000``
     - W
     - firm re-arm, firm slot in bits 8:0
   * - ``0x1100 + 4*w``
     - R
     - firm tripped flags, 16 words
   * - ``0x8000 + 0x20*f + 4*w``
     - RW
     - group bitmap of firm f (0 to 511), bit i of word w is group slot
       32w + i

Unused high bits of a register read as zero and are ignored on write.
After the core reset every profile window and limit is zero, every slot is
disabled and the SRAM tables hold undefined data. Software writes the
profiles, the class table, the membership and the firm group bitmaps before
it enables a slot, because a counted party can trip its firm, and a firm trip
sends that firm's group bitmap as it stands.
After BIST the class tables, membership tables and firm group bitmaps hold
the March C- background and must be written again, and every slot enable is
clear.

Test access port
================

IEEE 1149.1 TAP with a 4-bit instruction register, reset by TMS only.
``tdo`` changes on the falling edge of ``tck``. ``tdo_en`` is high in
Shift-IR and Shift-DR. The instruction register captures 4'b0001.

.. list-table:: instructions
   :header-rows: 1

   * - code
     - name
     - data register
     - length
   * - ``4'b0001``
     - IDCODE (after Test-Logic-Reset)
     - ``32'h1D4D_0001``
     - 32
   * - ``4'b1000``
     - BIST
     - start, done, fail and the per-macro results
     - 758
   * - ``4'b1001``
     - SCAN
     - ``test_mode``
     - 1
   * - ``4'b1111`` and every other code
     - BYPASS
     - one bit, captures 0
     - 1

The BIST register captures ``{results[755:0], fail, done}`` (``done`` in bit
0, shifted out first). Update-DR loads bit 0 of the shifted value into the
start bit. A rising start bit starts BIST. The block returns to function
when the start bit is cleared. Each macro's result is 9 bits, ``{fail,
first failing address[7:0]}`` (address zero-extended), and the results are
ordered top macros first, then shard 0 to shard 3, each in the order of the
macro table below. The SCAN register's Update-DR loads ``test_mode``.

BIST
====

A rising start bit raises ``bist_start`` to all shards. Each shard stops
taking fills and configuration requests at once and lets its firm updates,
firm purges and purges drain. When every shard reports ``bist_idle`` and the
top holds no firm update, firm purge or configuration access, the top raises
``bist_run`` and all 84 collars run March C- together:
up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); down(r0). A collar
records whether any read mismatched and the first failing address. When
every collar is done the results are shifted into the top's result register
and ``done`` is set. The counter valid bits, tripped flags and slot enables
are then clear.

.. list-table:: macro order in the result register
   :header-rows: 1

   * - level
     - order
   * - top
     - firm banks 0 to 7, firm membership 0 to 3
   * - shard
     - class banks (bank 0 words 0 to 3, bank 1 words 0 to 3), group banks
       (bank 0 words 0 to 1, bank 1 words 0 to 1), class table copies 0 and
       1, membership 0 to 3

BIST timing
-----------

The start bit is loaded at the rising ``tck`` edge that leaves Update-DR and
crosses into ``clk`` through two flops. The times below count rising ``clk``
edges from that ``tck`` edge, for a block that is idle when the bit is loaded
(no fill offered, no purge presented, and no firm update or configuration
access in flight). On a busy block ``bist_run`` waits for the drain, and
``done`` follows it by the same 3,217 edges.

.. list-table:: BIST events on an idle block
   :header-rows: 1

   * - event
     - rising ``clk`` edge after the start bit is loaded
   * - ``bist_start`` at the shards
     - 3
   * - ``bist_run``
     - 7
   * - ``done`` set in the BIST register
     - 3,224

Of the 3,217 edges from ``bist_run`` to ``done``, 2,560 are the march on the
256-word macros (ten operations a word) and 648 shift the shards' result
chain into the top. ``done`` reaches the TAP through two ``tck`` flops, so a
capture shows ``done`` as it stood two rising ``tck`` edges before the edge
that leaves Capture-DR (from Run-Test/Idle, the edge that leaves it). Where a
``tck`` edge falls within a flop's resolution window of a ``clk`` edge, either
crossing can take one edge more. A new start or ``rst_n`` clears ``done``
while the two flops still hold the old value, so a capture reads ``done`` as
0 while ``rst_n`` is low and at the first two ``tck`` edges after the start
bit rises or ``rst_n`` is released.
