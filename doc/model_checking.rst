Model checking
==============

The counter pipeline of ``mmp_shard`` and the trip, fence and purge protocol
around it are held in two Murphi models in ``model/``. Each model advances one
``clk`` edge per rule, with the port inputs chosen freely at every edge, and
compares the design against a reference that applies the fills one at a time
in fill order. ``make model`` translates both with rumur, compiles
them with ``gcc -O2 -mcx16`` and runs them on four threads. It fails when a
model reports an error, stops in a state from which no input makes progress,
or runs longer than five minutes. Build products go to ``build/model/``.

``make -C model findings`` builds one variant per decision below, with the
decision undone by a single constant, and passes only if every variant
reports its expected error. It shows that each check can fail.

Pipeline model
--------------

``model/pipeline.m`` holds two lanes, the port register, the one-entry skid,
the registered ``fill_ready``, stages S0 to S5, the S4 result register and
the previous-S4 register of every class and group bank, the counter SRAMs,
the valid bits and the tripped flags. Three class slots give every kind of
meeting between the two parties of a fill:

.. list-table::
   :header-rows: 1

   * - slot
     - class bank
     - group slot
     - group bank
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - 1
     - 0
     - 0
   * - 2
     - 0
     - 1
     - 1

Slots 0 and 1 meet on a group bank, slots 0 and 2 on a class bank, slots 1
and 2 on neither, and a fill that names one slot twice meets on both. A
counter is a saturating value from 0 to 3 that trips above 1. The SRAMs
start undefined, and a read of the entry being written at the same edge
returns an undefined value. Any use of an undefined value is an error.

The model runs in two modes, chosen at reset.

.. list-table::
   :header-rows: 1

   * - mode
     - fills
     - firm update ready
     - configuration access
   * - data
     - 4 fills, each party absent or on any slot, then a reset
     - always high
     - one, at any edge
   * - flow
     - unlimited, slots 1 and 2 or slots 0 and 1 in both parties
     - free, the same for both lanes
     - none

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - the counter value computed in S3 equals the reference value of that
       party, for both levels
   * - order
     - each verdict carries its fill's sequence number and the expected
       tripped bits, and both lanes of a verdict belong to one fill
   * - ownership
     - at most one write per bank and cycle, S2 holds one fill, no
       undefined SRAM data reaches the adder, no verdict register is
       overwritten, no fill arrives at a full skid
   * - firm update FIFO
     - never more than 15 of 16 entries per lane
   * - deadlock
     - rumur's check that every state has an input that changes it

Protocol model
--------------

``model/protocol.m`` holds two class slots in different class banks, one
group slot whose membership holds both, and two firms, one per slot. Fills
pass the port register, S0, S1 (where a two-party fill is split, since both
parties meet on the group bank), S2 and S3, where the fence is decided and
the counters are read and updated. S4 is the result register of each entry.
Every stage up to S3 ORs the live fence bit into the party's carried fence
bit, and S2 and S3 also OR the live group-pending bit. The model further
holds the tripped flags, the fence bits, group-pending, the membership port
with its priority of group trips over firm purges, the purge register, the
firm purge link, the firm update FIFO, the top's input buffer and firm purge
queue, re-arms of either level and the BIST start with the top's switch
decision.

Each run allows 3 fills, 1 re-arm, 1 firm trip and 1 BIST start. The
``purge_ready`` input, the choice of the next pending purge and stalls of
the membership port are free at every edge.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - fence, own trips
     - a party is owed a fence if it is accepted while an earlier trip of
       its slot waits for its purge, or is behind the tripping party when
       the trip is made; an owed party that is not fenced is an error
   * - fence, firm purges
     - a party accepted while a purge of its slot with a firm cause is
       presented must be fenced; a party may be fenced by a firm purge only
       if the purge arrived before its fence decision
   * - no other fence
     - a fenced party that is neither owed nor covered by a firm purge is
       an error
   * - one purge per episode
     - a purge is presented only while its slot's fence is set, and the
       acknowledge clears the fence
   * - re-arm
     - counter values equal a reference in which each update is made at
       its S3 edge and the re-arm at its own edge, after an update of the
       same edge
   * - BIST drain
     - when the collars switch, the shard holds no fill, counter write,
       firm update, fence, group trip, firm purge or purge, and the top
       holds no firm update or firm purge
   * - deadlock
     - rumur's check that every state has an input that changes it

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time on 4 threads
     - result
   * - ``pipeline.m``
     - 10,141,221
     - 29,442,534
     - 148 s
     - no error
   * - ``protocol.m``
     - 2,887,861
     - 21,855,020
     - 50 s
     - no error

Decisions
---------

Each variant in the table below undoes one decision and fails with the given
error. The listed test case gives the stimulus for the testbench.

.. list-table::
   :header-rows: 1

   * - variant
     - failing case
     - error
     - resolution
     - test case
   * - ``FORWARD_PREVIOUS = false``
     - fills on one entry two cycles apart; the second reads the SRAM at
       the edge of the first one's write
     - class counter read undefined data
     - design as planned: the previous-S4 register forwards
     - ``murphi_forward_distance.txt``
   * - ``FIFO_THRESHOLD = 9``
     - the top refuses every firm update while fills arrive each cycle
     - FIFO keeps one entry free
     - design as planned: a threshold of 8 leaves one entry spare, 9
       leaves none
     - ``murphi_fifo_headroom.txt``
   * - ``FIRST_PARTY_IS_EARLIER = false``
     - party 0 trips the class of the slot that party 1 of the same fill
       names; party 1 is fenced, although the fence rule names only
       earlier fills
     - fill fenced without cause
     - specification: party 0 counts as earlier than party 1 of its fill
     - ``murphi_party_order_fence.txt``
   * - ``GROUP_PURGE_RAISED_AT_READ = false``
     - one party trips the class and the group of slot 0; the class purge
       is acknowledged before the membership read, and a fill accepted
       after the acknowledge is fenced through group-pending
     - fill fenced without cause
     - specification: a group trip raises its purges at the edge of the
       membership read; a purge raised for a slot with a pending purge
       merges into it, and one raised at or after the acknowledge is a new
       purge
     - ``murphi_group_purge_after_ack.txt``
   * - ``FIRM_FENCE_COVERS_FILLS_IN_FLIGHT = false``
     - a fill accepted one edge before the firm purge's first chunk is
       still before S3 when the membership read sets the fence, so it is
       fenced
     - fill fenced without cause
     - specification: the fence start of a firm purge is free for every
       fill whose verdict has not appeared by the first chunk transfer
     - ``murphi_firm_fence_in_flight.txt``
   * - ``REARM_KILLS_RESULTS = false``
     - a re-arm clears the valid bit while an update of the entry is
       between its read in S3 and its write at the end of S4; the result
       is written after the re-arm and forwarded to the next update
     - class counter differs from the reference
     - design change: a re-arm also drops the S3 and S4 results of its
       entry at the edge at which it clears the valid bit and the tripped
       flag
     - ``murphi_rearm_in_flight.txt``
   * - ``IDLE_FROM_NEXT_STATE = false``
     - a fill accepted at the edge at which ``bist_start`` rises is not yet
       in a stage when ``bist_idle`` is registered, so the collars switch
       one cycle later with the fill in the port register
     - collars switched with work in the shard
     - design change: ``bist_idle`` is registered from the shard's next
       state, so it is high only in cycles in which the shard holds
       nothing
     - ``murphi_bist_start_drain.txt``

Other decisions taken in the models:

- When a trip sets a fence bit at the edge at which the slot's purge is
  acknowledged, the set wins and a new purge follows.
- A two-party fill that meets on a bank leaves the lanes one cycle apart
  from S1 (group) or S0 (class) on. The verdict register holds party 0's
  result until party 1's arrives, and the lane 0 bubble behind party 0 keeps
  it from being overwritten.
- Forwarding takes precedence over the valid bit. The valid bit is read in
  S3, and a forwarded result is valid by definition.
- The result registers forward only in the cycle after their stage held an
  update, so a stale register never forwards.
- ``bist_idle`` and the top's own empty state are sampled in the same cycle
  by the top's controller.

The fence rule of the interface also needs the class table and the
membership to agree, which the models assume. A fill is fenced through the
group-pending bit of the group slot in its class table entry, while the
purges go to the members in the membership bitmap. If class slot c names
group g but is not in g's bitmap, a fill on c one position behind a trip of
g is fenced without a purge of c. If c is in g's bitmap but names another
group, such a fill is not fenced although c is purged. Software must keep
both tables consistent, and the outcome for fills in flight is free while
they differ.

What the models leave out
-------------------------

- Timestamps, windows, percentage, volume and delta. A counter is one
  saturating count with one limit per level.
- ``LANES = 1`` and the class-table copies.
- Latency bounds. The verdict latency is measured by the testbench.
- In the protocol model, the SRAM read timing and the previous-S4 register.
  S3 reads the entry directly and S4 forwards, which the pipeline model
  shows to be equivalent.
- The purge message fields other than the slot: the firm slot, the level
  and the purge sequence number.
- Slot enables, and configuration writes of the tables and profiles.
- More than one group, firm purge chunks (one chunk names the group), and
  the firm counters, whose trips are a free input at the top.
- The AXI bridge, resets other than the model's own reset after a run, and
  the TAP.
- Liveness in the sense of an eventually high ready. A rumur ``liveness``
  property on the protocol model did not finish within five minutes, so
  both models use rumur's deadlock check, which finds every state that no
  input can leave but no livelock.
