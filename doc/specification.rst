Sandalwood-ACS specification
============================

Sandalwood-ACS is the ordered atomic-context scheduler of the DPU event
engine. It takes atomic events from the queue manager, finds the 64-byte
context of each event's flow in one of four context banks, and dispatches the
event together with its locked context to the cluster. Events of one flow leave
in arrival order, and a context stays locked from dispatch until the cluster
releases it. The release merges the bytes that the cluster wrote back. Contexts
live in memory behind an AXI4 master, and each bank caches 256 of them.

The block has three levels. The top (``acs``) holds the ingress register and
flow hash, the bank event queues, the dispatch crossbar, the release fan-out,
the AXI4 master and the head of the register ring. The context bank
(``acs_bank``) is hardened once and placed four times as ``u_bank0`` to
``u_bank3``. The order partition (``acs_order``) holds the deferred events and
the dispatch arbiter. The top-level ports and the ring registers are listed in
:doc:`interface`. This document covers the function, the partition interfaces
and the timing that the partitions agree on.

Events, flows and handles
-------------------------

A descriptor is 64 bits. Bits 31:0 carry the flow ID and bit 32 marks an
ordered-read event. The base revision does not act on bit 32, but it reaches
every bank's tag loop. Bits 63:33 are payload and pass through unchanged.

The flow hash splits the flow ID into a 23-bit tag (``flow[31:9]``) and a 9-bit
index::

    fold(tag) = tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]}
    index     = flow[8:0] ^ fold(tag) ^ seed[8:0]
    bank      = index[8:7]
    set       = index[6:0]

Because the fold only depends on the tag, the bank recovers the flow ID of a
line from its tag and index as ``{tag, index ^ fold(tag) ^ seed}``. The context
of flow ``F`` lives at ``base + F * 64`` in the 40-bit AXI address space, where
``base`` is the context base register with its low six bits taken as zero. The
sum wraps at 40 bits.

Each bank has 128 sets of two ways. A line is named by its handle, ``{bank[1:0],
way, set[6:0]}``, which the dispatch carries out and the release carries back.

Normal operation
----------------

An event that hits an unlocked, filled line sets the line's lock and its context
is read into the bank's context queue. The order partition grants one bank per
cycle round-robin while dispatch credits are left, the crossbar steers that
bank's queue head to the dispatch port, and the cluster receives the event with
its context and handle. The cluster works on the context and then releases the
handle with one or two 256-bit beats. The bank merges the written bytes into
the line, marks it dirty if any mask bit was set, and clears the lock.

An event that finds its line locked, or still being filled, is appended to the
line's deferred list in the order partition. When the lock holder releases, the
bank keeps the lock set and pops the list's head, which the order partition
replays to the bank. The replayed event reads the line into the context queue
and is dispatched like a hit. Events of one flow therefore leave in arrival
order, and each holds the lock from its dispatch to its release.

A miss claims a way, starts a fill from memory and appends the event to the new
line's list. The fill's completion pops the head in the same way as a release.
A dirty victim is written back before the fill is issued.

Bank tag loop
-------------

Every change of tag state goes through one read, compare and write loop on the
bank's tag regfile, one operation per cycle. The regfile word of a set holds
both ways, way 0 in bits 31:0 and way 1 in bits 63:32:

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
31       valid       the way holds a line
30       lock        an event holds the context, or the line is claimed
29       waiter      the line owns a list slot with events not yet back
28       pending     a fill is outstanding
27       dirty       the line differs from memory
26:4     tag         ``flow[31:9]``
3:0      slot        list slot, meaningful while waiter is set
=======  ==========  ===================================================

In one cycle the loop reads the set, compares both ways with the tag, takes the
write of the previous cycle instead of the regfile's data when that write went
to the same set, decides, and writes the new word. The regfile read is
registered in the macro, so the loop's address is presented one cycle before
the decision, and a read in the same cycle as a write to the same word returns
the old word. The bypass covers exactly that case. Two back-to-back events of
one flow therefore never both see the line free.

A line counts as free when it is valid with lock, waiter and pending all clear.
The outcomes for an ingress event are:

=====================================================  ==================================================================
Loop outcome                                           Action
=====================================================  ==================================================================
Hit, free                                              set lock, read the line into the context queue
Hit, lock, waiter or pending set                       set waiter, append the event to the line's list
Miss, a way invalid                                    claim it (valid, lock, pending, waiter, new slot), start a fill, append the event
Miss, a free and clean way                             as above
Miss, the only free way dirty                          as above, and evict the old line first
Miss, no free way                                      hold the event
Miss on a line whose eviction has no B response yet    hold the event
Hit needs a context place and none is left             hold the event
No fill entry, list slot or list credit when needed    hold the event
=====================================================  ==================================================================

When both ways qualify for a claim, an invalid way goes before a clean one, a
clean one before a dirty one, and way 0 before way 1. A held event stays at the
head of the bank's event buffer while the loop serves other operations, and is
presented again in every cycle in which the loop has no fill completion,
release or replay arrival to start. It therefore moves on in the first such
cycle after a fill entry, slot, credit, context place or B response frees its
way, even when that happens in the cycle of its own decision (design review
R1). Because the regfile takes the address a cycle ahead, the next event may already be presented when
the one before it is held. That event is cancelled and presented again after
the held one, so events of a bank enter the loop in arrival order.

The other loop operations are:

===================  ===================================================================================
Operation            Action
===================  ===================================================================================
Fill completion      line RAMs written with the fetched line; pending cleared; the list's head popped
Failed fill          way left invalid; every event in the list popped and marked failed
Release              merge by byte mask, dirty set if any mask bit; pop the head if the list holds
                     events, else clear lock
Replay arrival       line read into the context queue; when it was the slot's last event, waiter
                     cleared and the slot freed. An arrival of a failed slot changes no tag state,
                     because its way may already have been claimed again by a later miss
===================  ===================================================================================

The loop takes at most one operation per cycle. A fill completion goes first,
then an ingress event, then a release or a replay arrival, which take turns
when both wait. Releases and
replay arrivals keep their order in their own buffers, and nothing at the ports
waits for them while those buffers have room, so the ingress event goes ahead
of them and a few releases that come back together do not hold the bank's next
dispatch. Two rules keep them from waiting without end. Once four events in a
row (``EVENT_PLACES``) have gone ahead of a waiting release or replay arrival,
the release or replay goes next. A held event waits behind both until it has
gone. A release of two beats is the exception and goes ahead of the ingress
event and of a waiting replay arrival. It holds two of the bank's release
places, and ``rel_ready`` falls while a bank has fewer than two free (see
"Releases"), so each cycle that it waits can cost the release port a beat.
Two-beat releases reach a bank at most every other cycle, so they cannot hold
its next event the way a burst of one-beat releases can. For example, an event and the release of its flow's holder that reach
the loop together are taken event first, so the event finds the lock and is
deferred, and the release then passes the lock to it. An operation decided in
cycle N puts its line RAM address at edge N+1. A release with a non-zero mask
reads the line at edge N+1 and writes the merged line at edge N+2, with one
register stage between the read data and the write data. The loop starts no
operation at all in cycle N+1, events included, because it cannot tell before
the tag read whether an event will read the line. Line RAM accesses therefore
never collide, and a reader never sees half a merge. In a bank each event then
costs at most three loop cycles (its own, its release and the gap), which
leaves room for one event per cycle over four banks.

A release names a line that the cluster holds. A release of a line that is not
locked, or not valid, changes no tag state and is counted as an error in the
bank's status.

List slots
----------

Each bank owns 16 list slots, numbered 0 to 15 within the bank. A slot is taken
when a line first needs a list, either by a miss or by the first event that
finds the line locked. The bank keeps for each slot the line it belongs to, the
number of events appended whose replay has not yet arrived (``outstanding``),
the number still in the list (``queued``) and a failed flag.

The waiter bit stays set, and the slot stays owned, until the last popped event
has arrived back at the bank and taken its context place. Clearing it at the pop
instead would let an ordered-read event of ECO 1 pass an event that is on its
way back from the order partition. The replay arrival clears the waiter bit with
a loop operation when ``outstanding`` reaches zero.

Fills and evictions
-------------------

Each bank has ``FILL_ENTRIES`` fill entries (4 in this revision, chosen from the first synthesis, see :doc:`floorplan`). An entry holds
a 64-byte line buffer and the line's tag and set. For a dirty victim the entry
first reads the victim line from the line RAMs into its buffer, issues the write
address and the two W beats, and only then issues the fill read. A fill is one
two-beat INCR read burst of 32-byte beats with ID ``{bank, entry}``. The
returned beats go into the buffer, and the completion writes all four line RAMs
in one cycle.

A fill that returns SLVERR or DECERR on either beat leaves the way invalid.
Every event in its list leaves with ``dsp_error`` and ``dsp_unlocked`` set and
an all-zero context, in arrival order, and the slot is freed when the last of
them has arrived back. An eviction whose B response is an error is counted,
and the line of the first such error is kept in a sticky bank register. A miss
on a line whose eviction has not yet had its B response is held until it has,
because AXI does not order a read after a write. The entry is free again once
its fill has completed and its B response, if any, has arrived.

R and B are always ready outside reset.

Releases
--------

A release is one or two 256-bit beats. Each beat names its half of the line with
``rel_half`` and carries a 32-bit byte mask. The last beat has ``rel_last`` set.
The bank collects the beats of one release and then merges them in one loop
operation. A release whose masks are all zero only unlocks and does not touch
the line RAMs. A release takes one loop operation however many beats it has, so
releases of one beat sustain one event per cycle over the four banks. Releases
of two beats take two cycles at the release port, and bound the sustained rate
to one event every two cycles.

Each bank has ``RELEASE_PLACES`` (eight) release beat places. The number comes
from the places in use that the top counts for a bank, which are the beats
passed on whose ``rls_credit`` has not come back. The sustained workload (see
"Sustained workload") with one-beat and with two-beat releases was run on a
copy of the RTL with 16 places, so that the count never held ``rel_ready``
low, and the most places in use in any bank from the lead-in to the end of
the measured stretch were:

====================================  ======  ==============  ===================
Workload                              In use  With the beat   Places for a steady
                                              passed on in    ``rel_ready``
                                              that cycle
====================================  ======  ==============  ===================
one-beat releases, seeds 1 to 20      3       3               5
two-beat releases, seeds 1 to 20      5       6               8
====================================  ======  ==============  ===================

``rel_ready`` is high only while every bank keeps two free places after the beat
passed on in the current cycle (see "Top"), so the places needed are two more
than the third column, and the two-beat workload sets eight. The two-beat
workload needs eight only because its releases go ahead of ingress events in
the tag loop. While they waited behind events like one-beat releases, eight
places gave 596 to 600 dispatches in the 1,200-cycle window instead of 600,
and with seven places under the earlier order (releases always first) the
two-beat workload gave 490 and 491 events per 1,000 cycles. The tests that
stall one bank on purpose fill more of its places (up to 13 of 16 in
``test=contention`` and 15 in ``test=credits``). There ``rel_ready`` falls and
the cluster waits, as the release handshake allows.

Order partition
---------------

The order partition keeps the deferred events of all four banks. Its four
256x64 RAMs hold 512 entries of two 64-bit words, the descriptor and the link.
The free entries are chained through the same link words. For each of the 64
slots (16 per bank) it keeps a head and a tail, and for each bank a ready list.

Each bank sends appends and pops on its own list channel, in the order of its
loop. A pop moves the head of the slot's list to the end of the bank's ready
list. A pop-all moves the whole list there in one step. List operations never
wait for replay or dispatch, so every release completes in bounded time. The
channel has credits, and the bank's loop holds an operation that needs the
channel while it has none.

An entry on a ready list is replayed to its bank only after the bank has
reserved a place in its context queue for it. The bank knows how many entries
it has sent to its ready list, because it issues every pop and knows how many
events a pop-all moves. It keeps the number of those entries that have no
place reserved yet, reserves places only against that number, and sends one
``rpl_grant`` pulse per place. The order partition holds up to
``CONTEXT_DEPTH`` grants per bank and sends one replay per grant once the entry
is on the ready list, so a grant may arrive before its entry does. It sends at
most one replay per cycle, round-robin over the banks that hold both a grant
and a ready entry, starting after the bank served last. A bank that
reserved against the ``rpl_want`` level instead would see it two cycles late
and reserve places for entries already replayed, which can leave every place
reserved with an empty ready list. ``rpl_want`` is therefore only a status
level (ready list not empty). When hits and replays both wait for a place, the
bank alternates between them. The replayed entry returns to the free list.

The dispatch arbiter counts each bank's contexts from the ``ctx_ready`` pulses
and grants one per cycle, round-robin, while a dispatch credit is left. One bank
can be granted in consecutive cycles. Dispatch credits start at zero after reset,
are added by the ``CREDIT_ADD`` ring register and return one at a time on
``dsp_credit``. The order partition holds ingress at the top while its free
entries are fewer than ``HOLD_MARGIN`` (80). That exceeds the appends that can
still arrive once the hold is raised: the ingress register and its skid place
(2), the top queues (16), the bank event buffers (16), one event in each
bank's loop (4), the list channel places (32) and the events taken during the
hold's own latency of about four cycles (4), 74 in all.

Top
---

The flow hash is taken from the ingress pins, and the port register keeps the
event with its index. The port register always holds the older of at most two
waiting events. A new event that arrives while it waits goes to the skid
register, and the skid's event moves to the port register when the older one
leaves, so the ready, the order and the cycle of every event at the banks are
as if the hash followed the register. The path from the port register across
the die to bank 3 thus holds no select and no hash, only the queue's bypass.
With the hash after the register and the older event chosen between the two,
that path missed by 246.6 ps on the global route of run 119. The seed is
frozen from the enable write until ``rst_n``, which also empties both
registers, so an event's index does not change by where it is hashed.
An event goes straight to its bank's
event buffer when that bank's top queue is empty and the bank has a credit, and
otherwise waits in the bank's four-entry queue at the top. Ingress stalls when
the target queue is full, when the order partition holds ingress, before the
memories are initialised and before the ring's enable write.

The dispatch crossbar is a registered two-level multiplexer. Level 1 has one
register set per bank pair (banks 0 and 1, banks 2 and 3) at the pair's common
channel. Level 2 is the dispatch port register. Both take their select from the
order partition's grant, registered at the top in the same cycle in which the
bank registers it, so the crossbar captures the head of the bank's context
queue in the same edge at which the bank pops it.

The crossbar also counts the dispatches for the ring's ``EVENTS_OUT``
register, beside the dispatch port, and the top's ring node copies the count
from there like its other registers. Counted at the ring node, the path from
the dispatch valid to the count crossed the partition row twice within one
cycle, on nets that no row can buffer. The count adds a registered copy of
``dsp_valid``, one edge after the dispatch, so that the adder's placement
stays off the dispatch outputs' paths. ``RELEASES`` is counted at the ring node
from a copy of the last-beat pulse registered beside the adder, because the
pulse comes from the release port across the partition row. It therefore counts
one cycle after the last beat leaves the port register, which no ring read can
show.

The release fan-out registers the beats at the pins and passes each one on to
the bank named by the handle's bank bits in the next cycle, so no beat waits at
the top. The top counts each bank's free release beat places. ``rel_ready`` is
a register and is decided before the banks of the beats that it admits are
known, so it is high only while every bank keeps at least two free places after
the beat passed on in the current cycle.

The AXI unit arbitrates AR and AW round-robin over the banks, forms the address
from the line's tag and set, the bank, the seed and the context base, and
routes R and B by the top two ID bits.

W beats are pulled from the banks into one shared queue of ``BEAT_PLACES``
(four) beat places, which hold two bursts. The AXI unit notes the bank of each
write address as it is granted, and sends ``w_credit`` pulses, one per beat,
only to the bank of the oldest write address whose beats have not all been
credited, and only while the queue has a place that no outstanding credit has
claimed. Each credit claims the next place, and the first beat of a burst
claims both places of its burst slot, because a slot takes its input from one
bank at a time. A beat lands in the place that its credit claimed. The beats
therefore leave in the order of the write addresses even when two banks answer
their credits out of order, for example when one bank's beat waits behind a
fill completion on its buffer read port. A bank sends its next write address
only after both beats of the last one, so at most one write address per bank
waits for credits, and the eviction's fill read still follows its own beats.

The W output register is loaded whenever it is empty or ``axi_wready`` is
high, also when no beat waits at the head, and ``axi_wvalid`` is then low with
unused data. That keeps ``axi_wready`` to one OR gate before the register's
load enable within the 530 ps input budget. The register takes the enable
through a multiplexer in front of each flop and has no clock gate. A gate for
its 257 flops took its clock 244 ps ahead of them and has 69.5 ps of setup at
SS, so the enable missed by 171.5 ps on the global route of run 119.

The second place of a slot always holds the burst's last beat, so the top
leaves the bank's ``w_last`` unread. A slot can be claimed again seven cycles
after its first credit when the bank answers at once and ``axi_wready`` stays
high, so the two slots carry four beats in seven cycles.

Partition interfaces
--------------------

Every partition port is a flop next to its pin, so a path between a partition
and the top, or between two partitions, starts at one flop and ends at another.
The top's own logic may lie between its flops and a partition's pin. Flow
control across a partition boundary uses credits: the sender starts with as
many credits as the receiver has buffer places, spends one per transfer, and
the receiver returns one pulse per freed place. W beats are the exception. The
bank starts with no W credit, and the top requests each beat with one pulse.

The bank's event inputs (``evt_*``) and release inputs (``rls_*``) have one
port register per pin bit, which takes the pins in every cycle, so each pin
drives one flop and the fan-out to the buffer places starts behind it. A valid
event or beat counts as held from the cycle in which it is in the port register,
and moves into the next free place of its buffer at the following edge. In that
first cycle the loop reads it from the port register, so the register adds no
cycle to a hit or to a release. The port register is not a place of its own:
the top sends only against a free place, and the transfer takes that place over
at the next edge. The credits therefore count the same places as before, and
``evt_credit`` and ``rls_credit`` leave at the same edges.

Bank ports (``acs_bank``), seen from the bank:

=====================================  ====  ===========================================================
Port                                   Dir   Function
=====================================  ====  ===========================================================
``clk``, ``rst_n``                     in    core clock and its raw reset
``ring_clk``, ``ring_rst_n``           in    ring clock and its raw reset
``scan_en``, ``scan_in[1:0]``          in    scan enable; chain 0 on ``clk``, chain 1 on ``ring_clk``
``scan_out[1:0]``                      out   scan chain outputs (tied low in RTL)
``ring_in_valid``, ``ring_in_data``    in    ring byte from the previous node
``ring_out_valid``, ``ring_out_data``  out   ring byte to the next node
``init_done``                          out   tag regfile initialised after reset
``evt_valid``, ``evt_desc[63:0]``,     in    event from the top, with its set from the hash
``evt_set[6:0]``
``evt_credit``                         out   one event buffer place freed (4 places)
``rls_valid``, ``rls_way``,            in    release beat from the fan-out
``rls_set[6:0]``, ``rls_half``,
``rls_data[255:0]``,
``rls_mask[31:0]``, ``rls_last``
``rls_credit``                         out   one release beat place freed (8 places)
``ctx_valid``, ``ctx_desc[63:0]``,     out   head of the context queue
``ctx_data[511:0]``, ``ctx_way``,
``ctx_set[6:0]``, ``ctx_unlocked``,
``ctx_error``
``ctx_pop``                            in    grant from the order partition: pop the head
``ctx_ready``                          out   one context has entered the queue
``lst_valid``, ``lst_pop``,            out   list operation: append (``lst_pop`` low), pop, or pop-all
``lst_all``, ``lst_slot[3:0]``,
``lst_desc[63:0]``
``lst_credit``                         in    one list channel place freed
``rpl_want``                           in    the bank's ready list is not empty (status only)
``rpl_grant``                          out   one context place reserved for a replay
``rpl_valid``, ``rpl_slot[3:0]``,      in    replayed event
``rpl_desc[63:0]``
``ar_valid``, ``ar_entry[1:0]``,       out   fill read request for line ``{tag, set}``
``ar_line[29:0]``
``ar_credit``                          in    one read request place freed (2 places)
``aw_valid``, ``aw_entry[1:0]``,       out   eviction write request
``aw_line[29:0]``
``aw_credit``                          in    one write request place freed (2 places)
``w_valid``, ``w_data[255:0]``,        out   eviction write beat
``w_last``
``w_credit``                           in    one write beat requested (none after reset)
``r_valid``, ``r_entry[1:0]``,         in    fill read beat, never back-pressured
``r_data[255:0]``, ``r_resp[1:0]``,
``r_last``
``b_valid``, ``b_entry[1:0]``,         in    eviction write response, never back-pressured
``b_resp[1:0]``
=====================================  ====  ===========================================================

A line in ``ar_line`` and ``aw_line`` is ``{tag[22:0], set[6:0]}``; the top
adds the bank and forms the address. The bank keeps no seed and no base. The
entry fields are ``ENTRY_BITS`` wide, the bits needed to number
``FILL_ENTRIES`` entries (two for four), so no entry bit of a port is constant.

Order partition ports (``acs_order``), seen from the order partition. Buses
marked "per bank" are four copies concatenated, bank 0 in the low bits:

=======================================  ====  =====================================================
Port                                     Dir   Function
=======================================  ====  =====================================================
``clk``, ``rst_n``, ``ring_clk``,        in    as for the bank
``ring_rst_n``, ``scan_en``,
``scan_in[1:0]``
``scan_out[1:0]``, ``ring_out_*``        out   as for the bank
``ring_in_*``                            in    as for the bank
``init_done``                            out   free list built after reset
``lst_valid[3:0]``, ``lst_pop[3:0]``,    in    list operations, per bank
``lst_all[3:0]``, ``lst_slot[15:0]``,
``lst_desc[255:0]``
``lst_credit[3:0]``                      out   list channel credits, per bank (8 places each)
``ctx_ready[3:0]``                       in    context entered a bank's queue, per bank
``ctx_pop[3:0]``                         out   dispatch grant, at most one bit set
``rpl_want[3:0]``                        out   ready list not empty, per bank
``rpl_grant[3:0]``                       in    replay place reserved, per bank
``rpl_valid[3:0]``                       out   replay to one bank, at most one bit set
``rpl_slot[3:0]``, ``rpl_desc[63:0]``    out   replayed event, shared by the banks
``dsp_credit``                           in    one dispatch credit returned, from the top's register
``ing_hold``                             out   hold ingress at the top
=======================================  ====  =====================================================

The top connects each partition's raw resets and clocks, the ring in the order
top, bank 0, bank 1, order partition, bank 2, bank 3 and back to the top, and
the scan chains in the order bank 0, bank 1, order partition, bank 2, bank 3
and the top's own flops.

Hit latency
-----------

The uncontended hit passes these edges, counted from the edge at which the
queue manager's transfer is taken at the ingress port:

====  ===========================================================================
Edge  Register
====  ===========================================================================
0     ingress port register at the top
1     bank event port register (the top queue is bypassed when empty)
2     tag regfile read address (inside the macro); the event's buffer place
3     line RAM read address, tag write, ``ctx_ready`` output register
4     context queue head; ``ctx_ready`` at the order partition's input
5     grant register in the order partition
6     grant at the bank (``ctx_pop``) and at the top's crossbar select
7     crossbar level 1; the bank pops the head
8     crossbar level 2, the dispatch port
====  ===========================================================================

The cluster takes the dispatch at edge 9, so an uncontended hit leaves nine
cycles after ingress against the limit of ten. The loop reads the event from
the bank's port register at edge 1 and not from its buffer place, which is
written at edge 2 (see "Partition interfaces"). One more stage on this path
would use the last cycle of the limit.

Sustained workload
------------------

One event must be accepted and one dispatched in every cycle while the flows
are spread over the banks and hit unlocked lines. The testbench measures this
with the workload below. The flows are placed by set, so every bank receives
exactly one event in every fourth cycle whatever the seed. A seed changes the
flows' tags, the hash seed, the context base, the release delays, the byte
masks and the order in which due releases are sent, but never the spread of
flows over the banks.

=====================  ==================================================================
Item                   Setting
=====================  ==================================================================
Flows                  128, flow ``i`` in bank ``i mod 4`` and set ``4 * (i div 4) + 1``
Event order            flows 0 to 127 in turn, one event per cycle offered at ingress
Warm-up                two rounds over the flows, then drained, so every later event
                       hits an unlocked, filled line
Cluster                64 dispatch credits; each context released with one beat, 1 or
                       2 cycles after its dispatch; among the due releases one is picked
                       at random; random byte masks, one in five all ones; each credit
                       returned at the edge after its release's last beat is taken
Memory                 10 to 40 cycles (fills of the warm-up only)
Lead-in                2,000 dispatches
Rate                   dispatches in the 1,200 cycles after the lead-in, per 1,000 cycles
                       (``dispatch_per_kcycle``)
Bubbles                cycles without a dispatch from the end of the lead-in until the
                       offered events run out, about 2,000 cycles (``workload_bubbles``)
Seeds                  1 to 100
=====================  ==================================================================

The rate is met when every seed gives 1,000 dispatches per 1,000 cycles with no
bubble and ingress takes an event in every cycle of the window. The figure of a
single seed does not show it, because a lost slot depends on how the releases
of the seed fall on the banks.

The same workload with every release of two beats is bound by the release
port to one event every two cycles. It must give exactly 600 dispatches in the
window (500 per 1,000 cycles, ``two_beat_dispatch_per_kcycle``) on every seed
from 1 to 100, because a beat that the port refuses is never made up later.

Resets
------

``rst_n`` resets the whole ``clk`` domain and ``ring_rst_n`` the ring nodes'
``ring_clk`` side. Both are active low and asynchronous at the pins. Each
partition synchronises each reset into its own domain with two
``DFFASRHQNx1`` stages, which assert at once and release on the clock. That
immediate reset gates every port's valid and ready. Each output valid, ready
or credit has a gate flop of its own beside its pin, a ``DFFASRHQNx1`` that the
reset pin sets at once and that opens at the same edge as the synchronous
reset releases. A single gate signal would have to cross the whole partition,
which does not fit in the port budget. Every ring node's ``ring_out_valid``
has one too, on ``ring_clk`` and set by ``ring_rst_n``, so the byte valid that
a partition passes to the next node is gated like its other outputs. The
reset used by the synchronous logic passes through two further plain flops, so
it asserts on the clock as well, and no ring or core register sees a reset
edge with no timed relation to its clock. A port stays gated until the
synchronous reset has released.

A reset ends at the fourth rising edge of its own clock after the pin rises,
when the pin rises with the setup time of its clock before the next edge, as a
reset made on that clock does. A pin that rises without that relation can end
the reset one edge later, so a master that is not on the reset's clock sends
its first transfer at the fifth edge.
That edge is the first at which a port can take a transfer, so a credit pulse
or ring byte sampled there counts, and one sampled at the third edge does not.
The gated outputs rise at the fourth edge, so an output ready is first sampled
high at the fifth.
Counting from the pin, the two synchronising stages release at the second edge
and the two plain flops at the fourth. The minimum reset length is four cycles
of its own clock, which lets the immediate reset reach every port and the
synchronous reset reach every register before the pin rises again. When both
resets are low together, as at power-up, ``rst_n`` must stay low until the
fourth ``ring_clk`` edge after ``ring_rst_n`` fell. Otherwise the core can leave
reset while the ring side's request toggle and held write still hold their
power-up values, and take them as a write. ``rst_n`` must also
be applied together with the queue manager's ingress port, the cluster's
dispatch and release logic and the fabric stop's ``ARESETn``.

``rst_n`` alone clears every core register, including the ring registers kept
in the ``clk`` domain (enable, seed, context base and credits). The ring side
keeps running. A ring write that is crossing into the core when ``rst_n``
asserts is lost. After ``rst_n`` the tag regfiles are cleared and the free list
is rebuilt, and ``ing_ready`` and ``rel_ready`` stay low until then and until
the enable write.

``ring_rst_n`` alone clears the ring side of every node and drops packets in
flight. The core keeps running, with its enable, seed, context base and
credits unchanged. The ring side keeps its copies of the registers, so a read
right after the ring reset returns the core's values. Each node passes the
core's synchronous reset to ``ring_clk`` through a two-flop synchroniser, and
while that copy is high the register copies hold their reset values (zero,
but ``FREE_ENTRIES`` 512 and, in the ECO revision, ``REPLAY_THRESHOLD``
1023), except the copy that a read is sending, which keeps its value until
the read ends, so that the read returns one value whole. At power-up the rule
above keeps ``rst_n`` low long enough for that. A ``rst_n`` alone that is
shorter than a ring cycle can pass unseen. After such a reset, or after one
that ends while a read is sending a copy, the copies show values from before
the reset until the core has refreshed each register, about 24 ring cycles
after the reset ends.

Neither reset alone can make a ring write that nobody sent. The core side of
each node follows the ring side's synchronised request toggle while the core is
in reset, so it never sees an old toggle as new after ``rst_n``. When
``ring_rst_n`` clears the toggle, it clears the held request's valid bit at the
same edge, so the core only acknowledges. A write whose request the core has
already taken when ``ring_rst_n`` asserts completes in the core. The ring side
learns the write permissions through synchronisers of its own, two ring cycles
behind the core, and the core drops any write that its state does not allow when
the write arrives. A ring master therefore waits eight ring cycles after either
reset ends before it writes configuration, so that the answer's error bit
agrees with what the core does.

Configuration
-------------

After ``rst_n`` the seed and the context base can be written, then ``CONTROL``
is written with the enable bit. From the enable write until the next
``rst_n``, writes to the seed and the base are ignored and answered with the
error bit, so a flow's bank and address cannot change while lines are cached.
The seed and base are kept in the ``clk`` domain and ``ring_rst_n`` does not
touch them.

Die outline
-----------

The outline is fixed at RTL freeze at 464.40 x 349.92 um, long side east to
west. The partitions stand in one row of 211.68 um, and their widths follow
from the frozen netlists at the starting utilisation (46% in a bank, 50% in
the order partition, cells outside the macros, every flop counted at its scan
twin's size). The row is a 24 um west strip for the west pins' logic, four
banks, the order partition and five channels of 10 um, one of them at the
east edge. With the 1.08 um margin between die and core on both sides, that
is 463.02 um, and both die sides are rounded up to the 2.16 um grid of the
top's straps.

=======================  ==================  ===============================
Item                     Size (um)           From
=======================  ==================  ===============================
Bank                     84.888 x 211.68     5,239 um2 of cells, 5,899 um2 of RAMs
Order partition          47.304 x 211.68     3,313 um2 of cells, 2,809 um2 of RAMs
Row with strips          463.02              24 + 4 x 84.888 + 47.304 + 5 x 10 + 2 x 1.08
Die width                464.40              rounded up to 2.16 um
Die height               349.92              0.75 x 464.40, rounded up to 2.16 um
South strip              53.44               at least 35 um for the AXI4 fan-out
North strip              62.64               at least 45 um for the keep-out
=======================  ==================  ===============================

The strips share what the row, a 10 um channel on each side of it and the
margins leave, 55% to the north. The partitions' origins are then put on a
0.432 um grid, which leaves the channels 10.152 um wide. With the frozen bank of 31,182 cells a row of 224.64
um would also fit and give a die about 5% smaller, but every partition is
placed and routed at 211.68 um, so the row and the outline stay as they are.

ECO revision
------------

Two functional changes come after the netlist freeze. The frozen RTL stays as
it is, and each change is a patch that the build applies to a copy of the
sources. Three revisions are built from such copies: ``eco1`` with ECO 1 alone,
``eco2`` with ECO 2 alone, and ``eco`` with both. The last is the ECO revision
that is handed over beside the base. ECO 1 changes only the bank and ECO 2
only the order partition. Neither adds a port to a partition or to the top,
and the top's RTL is the same in every revision.

Ordered reads (ECO 1)
~~~~~~~~~~~~~~~~~~~~~

An event with descriptor bit 32 set is an ordered read. The cluster only reads
its context, so it must leave in arrival order but does not need the lock. An
ordered read that hits a way with valid set and pending and waiter clear is
taken like a hit whether the lock is set or not. Its line is read into the
context queue, the tag word is written back unchanged, and the event is
dispatched with ``dsp_unlocked`` high and ``dsp_error`` low. The cluster must
not release it.

The ordered read carries the line as the loop read it. While a lock is held
nothing can be merged into the line, so an ordered read that passes a held lock
carries exactly the context that the lock holder was dispatched with, without
the bytes that the holder will write back. For example, events W1, R2 and W3 of
one flow arrive on consecutive cycles at a free, filled line, and R2 is an
ordered read. W1 sets the lock. R2 sees the lock through the bypass but no
waiter, so it passes with W1's context. W3 finds the lock set and is deferred.
The events leave in the order W1, R2, W3, and the cluster releases W1 and W3.

Every other ordered read is handled like any other event. On a miss it claims a
way, and on a line with pending or waiter set it is appended to the line's
list. When its turn comes the lock passes to it as to any deferred event, so a
replayed ordered read is dispatched with ``dsp_unlocked`` low and the cluster
releases it, with an all-zero mask when it wrote nothing. The waiter bit stays
set until the last popped event of the line is back in the bank (see "List
slots"), so an ordered read never passes an event that is deferred or that is
on its way back from the order partition (design review S1).

================================================  =============================================================
Loop outcome for an ordered read                  Action
================================================  =============================================================
Hit, pending and waiter clear, lock set or clear  read the line into the context queue, tag word unchanged,
                                                  dispatch with ``dsp_unlocked``
Hit, pending or waiter set                        set waiter, append the event to the line's list
Miss                                              as for any event
Replay arrival                                    as for any event; the lock passed to it stays set
================================================  =============================================================

A pass needs a free context place like any hit and counts in the bank's
``HITS``. The mark that the event holds no lock travels with it through the
context queue's stage register and both of its places, so ``ctx_unlocked`` is
still driven by a flop at the bank's pin. That takes three flops, where the
estimate had one, because the mark must stay with its context in every place
of the queue. The hit test in the tag loop gains one AND and one OR after the
compare, and the write-back of a pass leaves the lock bit alone. In the bank's
synthesised netlist, timed at SS before placement, the loop's path from the
regfile back to the regfile keeps 304.6 ps of slack, against 293.3 ps in the
base, so the difference is within the variation of synthesis. The placed and
routed loop is timed by the ECO's own layout run.

Where an ordered read meets other requests:

========================================================  ====================================================================
Case                                                      Outcome
========================================================  ====================================================================
Ordered read in the cycle after an event of its flow      the bypass shows it the lock and no waiter, so it passes and
that sets the lock                                        leaves after that event with the same context
Event in the cycle after an ordered read that passed      the event finds the lock as the ordered read left it
Ordered read and the release of its line in one cycle     the order in the loop is free. Taken first, as it is unless four
                                                          events have just gone ahead of the release, the read passes
                                                          with the holder's context. Taken after the release, it is
                                                          appended when the release passes the lock on, and passes with
                                                          the merged line otherwise
Ordered read decided two cycles after a merging release   the loop starts nothing in the cycle between, so the read gets the
                                                          merged line
Ordered read while the line's popped event is on its way  appended, and leaves after that event
Ordered read on a free line, then a miss in its set       the read's line RAM access comes at the edge after its decision,
                                                          before any eviction, and the way may then be taken by the miss
========================================================  ====================================================================

Seen from the ports, the order between a passing ordered read and a release of
its flow is free while the release's last beat is taken between the lock
holder's dispatch and the read's dispatch. The read then carries either the
holder's context or the context after the release. The holder's context stands
until the release takes effect in the bank, which other work of the bank's loop
can delay (a release waits for a list channel credit, for example). A passing
read may therefore carry the holder's context however long after the release's
last beat it was taken. An event of the flow that
was taken at ingress before the read is always dispatched before it, and one
taken after it always after it.

The tests of ECO 1 are:

=================================  ==========================================================================
Test                               What it shows
=================================  ==========================================================================
Pass over a held lock              with the holder's release withheld, an ordered read of the flow is
                                   dispatched with ``dsp_unlocked`` high, ``dsp_error`` low and the holder's
                                   context, and is not released; the holder's later release merges as in
                                   the base, and the bank's ``RELEASE_ERRORS`` stays zero
Deferred writer waiting            behind a held lock with one event deferred, an ordered read is appended,
                                   leaves after that event with ``dsp_unlocked`` low, and is released
Fill pending and miss              an ordered read that misses, and one that arrives while its line is
                                   filling, leave after the fill with ``dsp_unlocked`` low, in arrival order
Back to back in one flow           every sequence of two and three events of one flow on consecutive cycles,
                                   ordered reads and other events mixed, leaves in arrival order with the
                                   context and ``dsp_unlocked`` given above
Read behind a replay on its way    a release passes the lock to the line's only deferred event, and an
                                   ordered read of the flow is taken 0 to 9 edges after the release's last
                                   beat; the read leaves after that event, appended while the event is on
                                   its way back and passing once it has arrived (see :doc:`interface`)
Sustained workload                 the workload with one event in four an ordered read keeps
                                   ``dispatch_per_kcycle`` at least 1,000 and ``hit_latency_cycles`` at
                                   most 10. ``hit_latency_cycles`` is the longest latency of an
                                   uncontended hit, measured twice on each bank after the workload
=================================  ==========================================================================

Replay threshold (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~

The deferred occupancy is the number of list entries that hold an event, 512
minus ``FREE_ENTRIES``. An entry is counted from its append until its replay
leaves the list RAM. ECO 2 adds a ring register, ``REPLAY_THRESHOLD``, to the
order partition. While the occupancy exceeds it, the order partition raises
``ing_hold``, the same output that guards the free entries, and the top keeps
``ing_ready`` low. New events then stay with the queue manager, and the
replays no longer share the banks' loops and context queues with them, so the
lists drain. Once the occupancy is back at the threshold or below, the hold
falls, unless the free-entry hold still stands. For example, with the
threshold at 100 and 101 events deferred behind held locks, ``ing_ready`` is
low. The release that replays one of them brings the occupancy to 100 and
opens ingress again.

Inside the order partition list operations keep their priority over replays
on the list RAMs, because a list operation must never wait for replay or
dispatch (see "Order partition"). The threshold acts on ingress alone.

=====  ======================  ====  =====  ===========  ==============================================
Index  Register                Type  Bits   Reset        Function
=====  ======================  ====  =====  ===========  ==============================================
4      ``REPLAY_THRESHOLD``    RW    9:0    1023         ingress is held while the deferred occupancy
                                                         exceeds this value
=====  ======================  ====  =====  ===========  ==============================================

The register is at index 4 of node 3, ring address byte ``0x34``. Bits 31:10 of
a write are ignored and read as zero. It can be written at any time, before or
after ``CONTROL.enable``. The occupancy never exceeds 512, so every value from
512 to 1023 leaves the block as in the base revision, and so does the reset
value. A threshold of 0 holds ingress whenever any event is deferred. The
register is kept in the ``clk`` domain, so ``rst_n`` sets it to 1023 and
``ring_rst_n`` leaves it as it is.

The order partition compares the occupancy with the threshold in every cycle
and registers the result with the free-entry test in its ``ing_hold`` flop.
The top's ready register follows at the next edge, so ``ing_ready`` changes
two edges after the count. A threshold write acts from the core edge at which
it arrives. The delays seen at the ports are given in :doc:`interface`.

========================================================  ====================================================================
Case                                                      Outcome
========================================================  ====================================================================
Threshold write while the occupancy is above the new      ingress is held from two edges after the write reaches the core,
value                                                     and events already past the ingress port still enter the lists
Append and replay in the same cycle as a threshold write  the compare takes both counts and the new value from the next edge
Threshold hold and free-entry hold together               either one holds ingress
``ring_rst_n`` alone while the threshold holds ingress    the threshold and the hold stay; a read after the ring reset
                                                          returns the threshold
``rst_n`` alone                                           the threshold returns to 1023, and ingress reopens after the free
                                                          list is built and the enable write, as in the base
========================================================  ====================================================================

The tests of ECO 2 are:

=================================  ==========================================================================
Test                               What it shows
=================================  ==========================================================================
Write and read back                ``REPLAY_THRESHOLD`` reads 1023 after reset, a write over the ring is
                                   answered without the error bit and reads back, bits 31:10 read zero, and
                                   writes after ``CONTROL.enable`` are taken
Below, at and above                with the threshold at N and events of one flow deferred behind a held
                                   lock, ``ing_ready`` stays high with N - 1 and N events deferred and falls
                                   with N + 1; releasing one event reopens ingress
Thresholds 0 and 1023              at 0 the first deferral holds ingress until its replay; at 1023 the
                                   ``exhaust`` and ``contention`` runs behave as in the base
Ring reset in mid-traffic          ``ring_rst_n`` alone while the threshold holds ingress leaves the hold
                                   and the threshold, and the lists drain when the locks are released
Core reset                         ``rst_n`` alone returns the threshold to 1023 and leaves no hold after
                                   the enable write
Queue manager back-pressure        with ``ing_valid`` kept high while ``ing_ready`` is low, no descriptor
                                   is lost or duplicated, and the events leave in order per flow
Sustained workload                 with the threshold written to 64, the workload keeps
                                   ``dispatch_per_kcycle`` at least 1,000 and ``hit_latency_cycles`` at most
                                   10 (measured as for ECO 1), and the two-beat run its bound of 500
=================================  ==========================================================================

The change adds the 10 flops of the register, a 10-bit adder and compare on
``FREE_ENTRIES`` and the threshold, a term in the hold flop's input and the
register's read path in the ring node. The ring node already mirrors all eight
indices, so the read-back adds no ring flop. The write path does gain four
flops, because no register of the base used write data bits 9:8 and synthesis
dropped them on both sides of the crossing (``held_data`` and
``write_data``). That makes 14 flops against the 11 of the estimate.
