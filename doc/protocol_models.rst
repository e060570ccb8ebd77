Protocol models
===============

The ordering and replay rules of the block were model-checked before the bank
and order RTL was written. We use two Murphi models, run with Rumur. The
message model (``model/murphi/acs_messages.m``) follows one event at a time
through ingress, one bank, the order partition, the cluster and memory, with
every message as a separate step, so that all interleavings are explored. The
bank loop model (``model/murphi/acs_bank_loop.m``) advances one clock edge per
step and follows the tag regfile, its registered read, the bypass of the write
in flight and the bank's tables cycle by cycle, with the rest of the chip
reduced to free choices in each cycle.

``make model`` runs both, once with the rules of the specification and once for
each rule that we changed, and prints the states and the verdict of every run.
A run that keeps an old rule must report its counterexample, and the target
fails otherwise. It is not part of CI. The event-level reference model in
``model/acs_model.py`` follows the same rules, and ``model/test_acs_model.py``
checks it with pytest.

Properties
----------

Both models check the same four things.

==========  =====================================================================
Property    Check
==========  =====================================================================
Ownership   At most one event of a flow is in the context queue or with the
            cluster holding the lock. A release arrives only for the event that
            holds the line's lock.
Data        A context read into the context queue equals the flow's initial
            memory merged with every release that went through the loop before
            it. Failed fills are exempt.
Order       No event enters the context queue (bank loop model) or leaves at
            dispatch (message model) while an earlier event of its flow has not.
Deadlock    Rumur's deadlock detection in every state, and the liveness property
            that a state with every event gone can always be reached, which
            also catches cycles without progress. When every event has left,
            a restart rule checks that every slot, place, credit and fill entry
            is free and returns to the reset state.
==========  =====================================================================

A message that the receiving state does not expect stops the run with an
error, for example a replay without a reserved place, a pop of an empty list, a
release of a line that is not locked, a grant with an empty context queue or an
operation sent on a full channel.

Message model
-------------

The model has one bank, one set and one way, so two flows collide on every
miss. There are three or four events, each given a flow and an ordered-read
flag as it arrives, two fill entries, two list slots, a list channel of two
places, a context queue of two places and one dispatch credit. A context is two
halves of one value each, and a release writes its event number into the halves
that its mask selects.

Memory answers reads and writes in any order, so a read can overtake an
eviction of the same address. Fill errors can be switched on. The order
partition takes list operations in order, moves popped entries to the ready
list at once, and replays one entry per place that the bank reserves. The
cluster returns credits and releases events in any order and at any time.

The loop takes its operations in any order rather than by priority. That
covers more than the RTL does. Loop timing, the merge pipeline and the retry
of held events are left to the bank loop model.

Bank loop model
---------------

The model has one set with one way and two flows, three or four events, one
fill entry, two slots, a list channel of two places (one in a second run), an
event buffer of two places and a context queue of two places. In each clock
edge the loop decides the operation whose address the regfile took at the last
edge, chooses the next operation by the order of the specification (fill
completion, ingress event, then a release or a replay arrival in turns, with
the release or replay next once two events in a row, the event buffer's
places, have gone ahead of it, and a held event behind both) from the
registers as they stood at the start of the cycle, and writes the regfile.
The model has no beats, so in each cycle a waiting release may or may not
count as one of two beats, which goes ahead of the event and the replay. The
switch ``PAIRS_FIRST`` set to false leaves that rule out.
The switch ``EVENTS_FIRST`` set to false gives the earlier order, releases
and replays ahead of ingress events. The regfile returns
the old word when it is read and written at the same edge, and the loop takes
the write in flight instead.

The line RAMs are one port. A hit or replay reads at the edge that ends its
loop cycle, a fill completion writes there, and a release with a non-zero mask
reads one edge later and writes one edge after that. Two accesses at one edge
are an error. Outside the bank, each clock edge may bring a new event, a fill
return, a list credit, a replay, a dispatch grant and a release, in any
combination.

A held ingress event is tried again only after a loop operation, a fill
return or a grant, as the specification states, and optionally after a list
credit returns.

What the models leave out
-------------------------

These are not modelled: more than one bank and set, so no crossbar, AXI
arbitration or round-robin grant, the hash and the seed, the ring and the
resets, AXI bursts and release beats (one message each), the free entries of
the list RAMs and ``HOLD_MARGIN``, failed evictions, and ECO 2. The bank loop
model has no ordered reads and no fill errors, and a dirty victim reaches
memory at once, because the wait for its B response is checked in the message
model. Dispatch credits are only in the message model. The models were cut to
these sizes so that every run finishes well inside five minutes.

Decisions
---------

An ordered read of ECO 1 that is deferred takes the lock when it is replayed,
like any other event, and is dispatched with ``dsp_unlocked`` low. Only an
ordered read that finds the line filled with the waiter bit clear passes
without the lock.

The bank retries a held event in any cycle that may have changed its outcome.
An ingress event never passes a held event of the bank, whatever its flow.

Runs
----

Runs on the project machine with four threads. Run time includes the liveness
pass.

=================================  ======  ==========  ======  ==============================================
Run                                Events  States      Time    Verdict
=================================  ======  ==========  ======  ==============================================
messages_base                      4       254,851     4 s     pass
messages_eco1                      4       4,739,153   68 s    pass
messages_waiter_at_pop             3       906         0 s     order error, as expected
messages_replay_no_reservation     3       2,243       0 s     context queue overflow, as expected
messages_list_no_credits           3       204         0 s     list channel overflow, as expected
messages_read_before_b             3       4,773       0 s     context differs from memory, as expected
messages_want_level                3       11,313      0 s     places left reserved, or deadlock, as expected
messages_failed_way_claimed        3       537         0 s     waiter of another slot cleared, as expected
bank_loop                          4       37,649      17 s    pass
bank_loop_list_place               3       5,635       2 s     pass
bank_loop_no_bypass                3       19          0 s     stale tag word, as expected
bank_loop_one_merge_bubble         3       2,216       1 s     context differs from the line, as expected
bank_loop_no_cancel                3       1,795       0 s     order error, as expected
bank_loop_credit_no_retry          3       617         0 s     deadlock, as expected
bank_loop_release_first            3       7,737       2 s     pass, with the earlier order
=================================  ======  ==========  ======  ==============================================

The bank loop rows are from run 286, on the two-beat rule while layout runs
shared the machine. The message model has no such rule and was not run again
for it. The state counts of
the runs that stop at an error vary from run to run,
because the four threads reach the error in a different order. Generating and
compiling the verifiers takes about two minutes more for the whole target.

Findings
--------

Each finding below is a directed case in the protocol cases of the test
documents.

The three cases of the second review of the plan are excluded by the
specification's rules. With the plan's first rule, the pop that emptied a list
cleared the waiter bit. The model then let an ordered read of ECO 1 pass the
event that the pop had sent back (``messages_waiter_at_pop``). Keeping the
waiter bit until the replay arrives, as "List slots" states, removes it.
Without reserved places, the order partition judged room in the context queue
from ``ctx_ready`` pulses still on their way and sent a replay into a queue
that a hit had filled (``messages_replay_no_reservation``). Without list
channel credits, three appends of one flow overran a channel of two places
(``messages_list_no_credits``).

Two runs only confirm that a stated rule is needed. A read issued while the
eviction of the same line waits for its B response returned the old context
(``messages_read_before_b``), and without the bypass the loop decided on the
word from before the previous write (``bank_loop_no_bypass``).

Five counterexamples are faults of the specification. The models run with the
fix that we propose for each, and the runs named here keep the specification's
wording to show the fault.

``rpl_want`` as a level (``messages_want_level``). The bank sees the level
through two port flops, so after a replay it still sees ``rpl_want`` high and
reserves places for entries that have already gone. In the trace, A1 misses,
the fill completes and A1 is popped. The bank reserves two places, one replay
comes, and after A1's dispatch the bank reserves again. Both places end up
reserved with an empty ready list, and the next hit is held forever. We propose
that ``rpl_want`` pulses once for every entry put on the bank's ready list and
the bank counts the pulses and reserves at most that many places. The port
keeps its width.

A failed fill's way (``messages_failed_way_claimed``). A failed fill leaves the
way invalid while its events are still on their way back, and "Miss, a way
invalid" lets a new miss claim it with a new slot. The last failed replay then
clears the waiter bit of what is now another slot's line. In the trace, A1
misses and the fill returns DECERR. A2 misses, claims the same way with slot
1, and A1's replay arrives and clears the waiter of slot 1's line. We propose
that the failed fill leaves the waiter bit set, that a miss claims an invalid
way only while its waiter bit is clear, and that the arrival of the last failed
event clears it.

The gap after a merge (``bank_loop_one_merge_bubble``). A release's merge reads
the line one cycle after its loop cycle and writes it one cycle later. One
idle loop cycle is not enough: an event decided two cycles after the release
hits the free line and reads it at the edge at which the merge writes, so it
gets the line from before the merge (and the RAM sees two accesses). We
propose that the loop starts no operation that touches the line RAMs in the
two cycles after a loop cycle that merged.

An event behind a held event (``bank_loop_no_cancel``, list channel of one
place). The loop presents the next event's address while it decides the
current one. If the current event is held and the next one is decided in the
following cycle, the next one can pass it. In the trace A1 misses and takes the
only list credit, A2 is held for want of a credit, the credit returns in that
cycle, and A3 is appended ahead of A2. We propose that an ingress event whose
address was presented behind a held event is cancelled and presented again
after it.

No retry on a list credit (``bank_loop_credit_no_retry``). A held event is
tried again after a loop operation, a fill completion, a B response or a grant,
but not when a list credit returns. In the trace B1 is held for want of a free
way, A1's release frees the way but both list credits are in flight, and when
they return nothing else happens in the bank, so B1 is never tried again. We
propose adding the return of a list credit to the retry conditions.
