Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases, found by reading
the plan, followed. Each row below gives the failing case as it held for the
plan, how the specification now excludes it, and the test or run that covers
it. A test named here lives in the top-level testbench as a ``+test=`` run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Nine misses to distinct sets of one bank with eight fill entries. The
       ninth event waits for its own set to change, which never happens, so
       the bank and then ingress stop. Sixteen busy lines with waiters do the
       same with the list slots.
     - high
     - A held event is tried again after any loop operation, fill completion,
       B response or grant, so it also moves when an entry or slot frees.
     - ``test=exhaust``: nine misses in one bank, and 17 busy lines with
       waiters in one bank; both drain.
   * - R2
     - Eleven to twelve registers lie between the ingress and dispatch pins,
       against the limit of ten cycles.
     - high
     - The line is read on the hit into the bank's context queue and the
       grant only steers the crossbar. Nine cycles (specification, "Hit
       latency").
     - ``test=workload`` figure ``hit_latency_cycles``; uncontended hit in
       each bank in ``test=directed``.
   * - R3
     - Two release beats per event allow only 500 releases per 1,000 cycles,
       so sustained dispatch falls to about half.
     - high
     - A release is one or two beats, each naming its half. The two-beat
       bound is stated.
     - ``test=workload`` (one-beat releases, at least 1,000 per kcycle) and
       ``test=two_beat``.
   * - R4
     - A miss set lock and pending but not waiter, so its fill never
       replayed the event.
     - high
     - A miss sets waiter. The slot is freed only when its last event is back
       in the bank.
     - Lone miss in ``test=directed``; message model (no event left behind).
   * - R5
     - With no credits and a full context queue, a replay could not enter the
       bank, list processing stopped, releases stalled and no credit ever
       returned.
     - high
     - Pops are always taken into a ready list. Replays need a reserved
       context place. List processing never waits for replay or dispatch.
     - ``test=credits``; message model deadlock check.
   * - R6
     - ``rst_n`` alone in mid-traffic let old R beats, W beats and releases
       act on new state.
     - high
     - ``rst_n`` resets the whole cluster-side ``clk`` domain, and the
       integration notes require it to reach the queue manager, the cluster
       and the fabric stop. R and B ready are low in reset.
     - ``test=reset_core`` with the bench's neighbours reset together.
   * - R7
     - After ECO 1 an ordered read would share the writer's handle, and its
       release would clear the writer's lock.
     - high
     - ``dsp_unlocked`` exists from the start. An ordered read may pass only
       while the waiter bit is clear.
     - Failed fill in ``test=errors`` shows ``dsp_unlocked``. ECO 1 bench:
       not built yet.
   * - R8
     - A failed fill wrote undefined bytes as a valid clean line.
     - medium
     - A failed fill leaves the way invalid and dispatches its waiters with
       ``dsp_error`` and ``dsp_unlocked``. A failed eviction is counted and
       its line kept in a sticky register.
     - ``test=errors`` with SLVERR and DECERR on fills and evictions.
   * - R9
     - Plain two-flop reset synchronisers left ports handshaking for up to
       three cycles after the reset pin fell, and the ring lost its first
       byte after reset.
     - medium
     - Reset synchronisers assert at once and gate every port. The end of
       each reset is defined to the edge.
     - ``test=reset_core``, ``test=reset_ring`` check every port after the
       pin falls and an access in the first cycle after each reset.
   * - R10
     - With banks 0 and 1 unmirrored, the north strip's busiest cut needs
       about 1,470 wires for about 1,150 tracks.
     - medium
     - Banks 1 and 3 were to be mirrored so that each pair's context pins
       meet over their common channel, but the top's router could not reach
       a mirrored bank's off-grid M3 pins, so every bank stands upright. W is
       merged per pair.
     - Global route of the top, congestion map in the run records.
   * - R11
     - The cell ceiling with the default size ratio let through three times
       the estimate.
     - medium
     - The limits set a size ratio of 1.0.
     - The sign-off size check at every level.
   * - R12
     - The bank's registers alone take 64% of the area allowed for 22,000
       cells.
     - low
     - The outline is derived from the synthesised area with scan flops.
     - First synthesis record in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - After ECO 1, the pop that empties a list cleared the waiter bit while
       the popped event was still on its way back from the order partition.
       An ordered read of the same flow then passed the lock and left first.
     - high
     - The waiter bit and the slot stay until the last popped event has
       arrived back and taken its context place, and are cleared by a loop
       operation then.
     - Message model with the ordered-read rule switched on. ECO 1 bench:
       not built yet.
   * - S2
     - A ring write of the seed or context base after traffic started moved
       a flow to another bank and misdirected evictions.
     - high
     - ``ing_ready`` stays low until the enable write. Seed and base writes
       are ignored from then until ``rst_n``, and both stay in the ``clk``
       domain.
     - ``test=ring``: seed and base writes after enable answered with the
       error bit and without effect.
   * - S3
     - A hit and a replay could both take the last place of a bank's
       context queue, so one context was lost or the replay starved.
     - high
     - The bank reserves a place before a replay is sent, and alternates
       between waiting hits and replays.
     - ``test=contention``; bank loop model.
   * - S4
     - With nearly every event deferred, list RAM accesses exceeded the four
       RAM ports and the input buffers overflowed.
     - high
     - The list channels have credits and the bank's loop holds an operation
       while none is left. List processing never waits for replay or
       dispatch.
     - ``test=contention`` with 64 busy flows.
   * - S5
     - The asynchronous assertion of ``ring_rst_n`` reached a node's held
       data and request flops at different times, so the core could take a
       partly cleared write.
     - medium
     - The reset of the synchronous logic passes two further flops, so it
       asserts on the clock. The immediate reset only gates ports.
     - ``test=reset_ring`` asserts ``ring_rst_n`` in each cycle of a write
       crossing; the reset's crossing scheme at sign-off.

Protocol models and review of the changed plan
----------------------------------------------

The Murphi models found the first five cases below in the plan as first
specified. After the plan was changed for them and for the trial synthesis, the
changed sections were reviewed again by a reviewer who had no part in them and
read only the requirements, the specification and the interface. That review
gave the last six cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - With ``rpl_want`` counted as pulses of a level, the bank reserved two
       context places for one replay, and the next hit was held for good.
     - high
     - The bank reserves against its own count of popped entries;
       ``rpl_want`` is status only.
     - Bank loop model; ``test=directed`` and ``test=contention``.
   * - M2
     - The last arrival of a failed slot cleared the waiter bit of a way that
       a later miss had already claimed with a new slot.
     - high
     - Arrivals of a failed slot change no tag state.
     - Message model with fill errors; ``test=errors``.
   * - M3
     - A hit decided right after a merge read the line before the merged line
       was written.
     - high
     - No operation starts in the cycle after a merge.
     - Bank loop model; hit 0 to 9 cycles after a merge in
       ``test=directed``.
   * - M4
     - An event presented behind a held one entered the loop first when the
       held one's list credit came back in that cycle.
     - high
     - The event behind a held one is cancelled and presented again.
     - Bank loop model; ``test=contention``.
   * - M5
     - A held event whose only wake-up was a returned list credit was never
       tried again.
     - high
     - A held event is presented again in every idle loop cycle.
     - Bank loop model with one list place.
   * - T1
     - Either reset alone could replay a ring write that had already taken
       effect, or make one from reset values.
     - high
     - Already excluded by the ring node: its core side follows the request
       toggle in reset, and a ring reset clears the held valid bit with the
       toggle. The specification now says so.
     - ``test=reset_core``, ``test=reset_ring`` (registers read after each
       reset).
   * - T2
     - A held event whose B response arrived in its own decision cycle had no
       later wake-up, and the block deadlocked.
     - high
     - Already excluded: held events are presented again in every idle loop
       cycle. The specification now says so.
     - Dirty eviction followed by a miss of the evicted flow in
       ``test=directed``.
   * - T3
     - With two stages in the merge, each event would cost four loop cycles
       and one event per cycle over four banks would have no slack.
     - medium
     - The merge has one stage, and the specification states it.
     - ``test=workload`` (1,000 per kcycle).
   * - T4
     - The error bit of a seed or base write could disagree with what the core
       did in the first ring cycles after a reset.
     - medium
     - The core drops writes that its state does not allow, and the ring
       master waits eight ring cycles after a reset before configuring.
     - ``test=ring``; not tested inside the eight cycles.
   * - T5
     - ``HOLD_MARGIN`` of 64 did not cover the list channel places, so 65
       appends could arrive with 64 free entries.
     - medium
     - ``HOLD_MARGIN`` is 80, derived in the specification.
     - Not reached by a test: it needs about 440 deferred events at once.
   * - T6
     - A reset pin that rises inside the first stage's setup window ends the
       reset one edge later, and a byte sent at the fourth edge is lost.
     - low
     - The fourth edge holds for a pin timed on its own clock; other masters
       start at the fifth.
     - ``test=reset_core``, ``test=reset_ring`` with pins timed on their
       clocks.

Changes after netlist freeze
----------------------------

The cases below belong to the changes after netlist freeze that alter the
architecture. They were worked through by reading the changed specification
and RTL, and no review by someone outside the change has been held for them
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - With a port register at each ``evt_*`` pin and the buffer place written
       from it, the event reaches its place at edge 2 and the loop could
       present it only then. An uncontended hit takes ten cycles, the whole
       limit.
     - medium
     - The event counts as held from its port register, and the loop reads it
       from there in that cycle. The hit stays at nine cycles.
     - Uncontended hit per bank in ``test=directed`` and ``test=workload``
       (``hit_latency_cycles``).
   * - F2
     - An event arrives in the port register while the loop holds the event
       before it. The event behind is cancelled and presented again, and in
       that cycle it is still in the port register, not in its place.
     - high
     - The loop takes the event at the head or the one behind it from the
       port register whenever that position is the place the port register
       will write.
     - Back-to-back events and events around a release in
       ``test=directed``; ``test=contention``; ``test=random``.
   * - F3
     - A two-beat release whose last beat is in the port register: the loop
       would not see the release as complete, or would merge without the
       last beat's mask.
     - high
     - The release's way, set, last flag and mask test are read from the port
       register for a beat still there. The merge reads the places, which are
       written one cycle before the earliest merge.
     - ``test=two_beat``; hits around a merge in ``test=directed``.
   * - F4
     - Four events in flight to one bank with a port register in front of
       four places: a fifth place would be needed if the port register
       held a transfer that its credit had not paid for.
     - medium
     - The port register is not a place. The top sends only against a free
       place, and the transfer takes that place over at the next edge.
     - ``test=exhaust`` (a full event buffer in one bank); ``test=credits``.

Top ingress and W register
--------------------------

Three paths of the top missed setup by up to 246.6 ps on its global route
(run 119): the skid flag through the older-event select and the flow hash to
bank 3's event pins and to the queues' entry clock gates, and ``axi_wready``
to the W register's clock gate. The first version of the change moved the
hash ahead of the port register and took the W register's clock gate away.
It was worked through by reading the changed specification and RTL and by a
short simulation that compared the old and new ingress RTL, and the cases
below came from that. The second ingress version, with the older event kept
in the port register, followed from T1 and was checked with the bench,
coverage and mutants only.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - With the hash ahead of the register the skid flag still chose the
       older event for all 73 bits of descriptor and index, and run 119's
       path from the skid flag to ``u_bank3/evt_desc[55]``, with no hash on
       it, missed by 170.6 ps, about 390 ps of it in the flag's buffer tree.
     - high
     - The port register always holds the older event. A new event goes to
       the skid, and the skid moves to the port register when the older one
       leaves, so no select remains between the port register and the banks.
       The ready and the order of events are unchanged.
     - Bench (run 134); the top's global route (run 135).
   * - T2
     - The W register's load enable reaches 257 multiplexers over about
       86 um of the south edge, and the estimate from run 119's cells left
       it about 20 ps short at the mean clock arrival.
     - medium
     - None in the RTL. The top's global route now repairs setup on its
       wires, which run 119 did not do.
     - The top's global route (run 135).
   * - T3
     - The global route stage repaired setup after hold, and no later stage
       of the top repairs hold, so a setup pass that speeds up short paths
       would leave hold misses for sign-off.
     - medium
     - Hold is repaired again after the setup pass.
     - The top's global route log (run 135).
   * - T4
     - The seed register now reaches ``port_index`` through one XOR, a new
       hold path into a port register that takes its clock about 92 ps after
       the mean at FF.
     - low
     - Hold repair at global route, as for the other port registers.
     - The top's global route (run 135).
   * - T5
     - The stated reason why an event keeps its index held only while
       ``ing_ready`` is high. With the seed changed while an event waits,
       the old and new ingress RTL differ.
     - low
     - The seed is frozen from the enable write until ``rst_n``, which also
       empties both registers, and the comment and specification now say so.
     - None beyond the register block's write rule, read in
       ``acs_top_registers``.

Bank floorplan by line RAM column
---------------------------------

The bank's global route overflowed above and below the east column (runs 53
and 57), so its pins were planned again. The first plan moved RAMs 0 and 2
into the west column and split every bus by column. It was reviewed by
reading before it was built, and the cases below were worked through it with
the pin positions that its settings give and run 53's database. The plan in
the floorplan document ("Context bank", "Pins") is the one that followed. It
takes the fixes below and was not reviewed again before run 64.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The first plan put ``r_data[174:255]``, ``ar_*`` and ``aw_*`` in the
       south-east corner, so 150 port bits still stood east of the east
       column's edge (x = 66.96 um), against 169 W bits in run 53, and the
       east release pins moved in above RAM 3. The pins in run 53's two
       overflow boxes fell only from 324 to 290 (south) and 493 to 409
       (north).
     - medium
     - The R and W data take the south edge over the channel only
       (0.089 um a pin), and the columns' feet keep the control pins (84
       west, 71 east). The floorplan check holds beat data between the
       columns.
     - Bank global route, overflow by region (run 64).
   * - B2
     - With RAMs 0 and 2 in one column, beat bit k's two line bits (k and
       k+256) lie a RAM row apart (86.4 um, for example ``wd_in[5]`` at
       y = 57.94 and 144.34 um), so the fill and release slices add at least
       512 nets to the cut between the RAM rows, which has about 2,340
       vertical tracks in the channel.
     - medium
     - RAMs 0 and 1 stay in the west column, so each beat bit's slice stays
       in one RAM row across the channel. The context pins split by column
       instead. The document derives the cut between the rows (about 760
       nets against about 2,570 tracks).
     - Bank global route (run 64).
   * - B3
     - The check did not hold the release mask to its halves: with the mask
       halves swapped the settings check still passed.
     - low
     - The release data and mask now belong with R and W over the channel,
       and the check holds all four buses there, in the settings and on the
       database.
     - ``make check-selftest``, bank columns case.
   * - B4
     - No committed input showed the new rules failing. The bank's bad case
       already failed the same items through older rules, and its RAMs are
       not named ``g_line_ram``.
     - low
     - The rules report as items of their own (context pins by column, data
       pins over the channel, line RAM columns), and a DEF and settings
       file in which only they fail were added.
     - ``make check-selftest``, bank columns case (5 expected failures).
   * - B5
     - The 12 release control pins followed the east data to the far
       north-east corner, so ``rls_credit`` was 255.4 um from ``rst_n`` and
       the release set, way and last bits 67.8 um from the tag regfile's
       read address, which they reach in one cycle.
     - low
     - The release control pins stand beside ``ctx_valid`` over the
       regfile (0.667 to 0.750 of the north edge).
     - Bank global route setup on the release paths (run 64); reset
       assertion session on the routed bank.
   * - B6
     - The document put the list channel next to the order partition for
       banks 2 and 3, but bank 3 is 105 um from it.
     - low
     - The text was corrected.
     - None, text only.

Cases that held: every RTL mapping of line bits to RAMs (fill shift, victim
stage, W mux, release merge, ``ctx_data`` from ``line_data``), the macro
order, the pin counts (1,032 north, 695 south, each port once), the pin
pitch (at least 0.071 um a pin against 0.054 um), the band heights (16.20
and 22.92 um), the regfile's 2.44 um gap to RAM 3 (unchanged), the top's
connections by name on its M3 and M5 tracks, the list channel's length from
bank 0 (about 200 um), the port budgets, the scan chains, the clock pin
below the channel, the power grid and the ECO 1 patch.

Top outline and flow margins
----------------------------

The top was 2.16 um wider and taller than its locked outline once the banks
grew to 85.752 um (runs 148 and 149), so the west strip went from 24.0 to
21.84 um. The same change added margins that only the flow reads at the end
of the top's functional SDC, packed the tree's leaves tighter, raised the
slew margin of the tree and global route repairs, gave the top 12 threads and
gave the order partition's ECO patch 120 rectification points. It was
reviewed by reading the scripts, the SDC, the placed layout's logs of the
top build now running (floorplan, macros and pins), the bank's fast timing
view, and the previous build's logs and reports. No tool was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - The partitions' clock pins get ``set_clock_uncertainty -setup 110``
       with no hold value. OpenSTA carries a pin's uncertainty in place of
       the clock's along the clock path, so the hold checks at every
       partition input would then see no uncertainty instead of 8 ps, and
       hold repair at the tree and global route stages would stop 8 ps short
       on exactly the paths that flat timing judges.
     - medium
     - Set ``-hold 8`` on the same five pins in the same block, before the
       tree stage. If the timer does fall back to the clock's value, the
       line changes nothing.
     - Hold report of the tree stage, and ``make check-flat`` at FF on the
       routed levels.
   * - O2
     - An instance derate replaces the global early derate of 0.95, it does
       not multiply it. The bank's fast view gives ``ar_line`` a clock to
       output of 84 to 114 ps for loads up to 23 fF, so 0.90 takes about 4
       to 6 ps off, not the 15 ps that the comment states, and the 5.7 ps
       miss of run 151 may stay.
     - medium
     - Give those paths a margin that does not scale with the arc, for
       example a hold uncertainty of 23 ps (with the setup value of 35 ps
       set beside it) on the clock pins of the top's registers that the
       partitions' outputs reach, and drop the derate.
     - ``make check-flat`` at FF, path from bank 1's ``ar_line`` into the
       AXI unit.
   * - O3
     - The new ``set_max_delay`` bounds end at the gate flops' ``SETN``
       pins, whose only checks are recovery and removal on the rising edge.
       The previous build's report shows the path from ``rst_n`` to
       ``u_rel_ready_gate`` as a rise with a library recovery time. The
       bounds therefore time the release of ``rst_n``, and the assertion,
       which is what the budgets are for, is timed only because both edges
       share the same buffers.
     - medium
     - Keep the bounds as a stand-in for the assertion and say so in their
       comment. The reset assertion check stays the judge.
     - ``make check-reset-assertion LEVEL=acs`` on the routed top.
   * - O4
     - Run 142 also found five wires from a bank's gated outputs taking 434
       to 551 ps against 326, and ``rst_n`` reaching ``dsp_error`` and
       ``dsp_unlocked``, which have no gate flop. The change covers neither,
       so the reset assertion check will still fail. Its 386 ps to the
       ``rel_ready`` gate flop also means about 530 um from the west pin
       along the west and north strips, which no run has shown the repair
       can reach.
     - medium
     - Give the five bank output wires a bound of their own, and decide
       separately how ``dsp_error`` and ``dsp_unlocked`` meet their share.
       Read the ``rst_n`` endpoints' slack in the tree stage's report before
       relying on the 386 ps bound.
     - ``make check-reset-assertion LEVEL=acs``, and the setup report of
       the tree stage.
   * - O5
     - The hand-off rules of the base and ECO revisions copy the top's SDC
       as it stands, with the margin block. A reader that sets neither
       ``SIGNOFF_MODE`` nor ``timing_model_views``, such as chip
       integration, would time the top with the flow's margins and with the
       -15 ps input minimum, which is not the port budget.
     - medium
     - Move the margins to a flow file of their own, read by the stages
       after the SDC (also where the tree stage reads the SDC again), so
       that the SDC stays as sign-off and hand-off read it.
     - None until the next hand-off. The rule was read.
   * - O6
     - ``repair_clock_nets`` buffers the wire from a clock's source pin to
       its first buffer, which here is the 3 um from ``clk`` to
       ``clk_trunk_pin``. The previous build's tree log has no resizer
       message at all. Cutting its wire length from 60 to 40 um shortens no
       leaf, and the comment credits it with that.
     - low
     - None needed before the tree. Drop the option change or correct the
       comment. Only the clustering of 12 sinks over 30 um acts on the
       leaves.
     - Tree stage log, and the clock pin slew that sign-off's clock check
       reports.
   * - O7
     - The comment's own figures do not support a 30% slew margin. The link
       that reached 410.1 ps was under 85% of 320 ps (272 ps) in the
       estimate, a factor of at least 1.5. At 70% (224 ps) the same factor
       still gives about 338 ps. The margin also buffers every other net to
       reach the scan links between the strips.
     - low
     - Keep the margin for this build, and read the scan links in the
       routed top's slew report. If they are still over, buffer the links
       that cross the partition row where they enter the channels.
     - Electrical report of the routed top, and sign-off's electrical
       check.
   * - O8
     - The 110 ps setup uncertainty fits the one path measured (bank 3's
       event port, +46.4 ps in the top's reading against -29.7 ps flat), but
       it applies to every input of all five partitions. It includes the
       flop to flop paths between partitions of up to 250 um, and it leaves
       less room for hold buffers, since the global route's hold repair runs
       with no setup margin.
     - low
     - None before the tree. If the tree stage leaves partition inputs that
       repair cannot close, set the extra uncertainty on bank 3 only.
     - Setup report of the tree and global route stages, endpoints at
       partition pins.
   * - O9
     - The outline holds with 0.088 um to spare: 21.84 + 4 x 85.752 + 47.304
       + 5 x 10 + 2 x 1.08 = 464.312 um, rounded up to 215 steps of 2.16 um
       (464.40). The comment gives 464.27 um. The formula counts five
       channels, but the row has four, and the fifth is the 9.07 um gap east
       of bank 3. One more 0.432 um step in the bank's width makes the die
       466.56 um again. The floorplan document ("Outlines") still derives
       the die from a 24 um strip and an 84.89 um bank.
     - low
     - Derive the die from the locked outline and fail when the row does not
       fit, instead of rounding up from the row. Correct the comment and the
       floorplan document.
     - Floorplan log of this build (die 464.400 x 349.920 um), and the
       sign-off die limits.
   * - O10
     - The north strip drops from 64.80 to 62.64 um, so the band between the
       row (top at 276.20 um) and the keep-out (from 304.92 um) drops from
       30.88 to 28.72 um. Bank 3 is upright, so its context pins at 432.8 to
       453.8 um lie under the keep-out and leave west through that band on
       the low layers.
     - low
     - None. The previous global route had no overflow.
     - Congestion map of the top's global route.

Cases that held. The die height is 0.75 x 464.40 = 348.30 um, rounded up to
349.92 um, and the strips are 62.64 and 53.44 um, above their minima of 45 and
35 um. The south strip and the row's height are unchanged. The floorplan log
of this build agrees and gives the strips 6.1% of their area against the limit
of 50%. The row starts at 23.33 um, so the west strip's rows end at 22.25 um.
The ``clk`` trunk stands at 12.20 um and the ``ring_clk`` trunk at 16.20 um,
whose 0.972 um buffers end 5.07 um short of the rows' edge. The west pins keep
their fractions of the edge, which depend on the die height only. They stand
0.795 um (ingress), 3.110 um (clocks, resets and scan) and 1.361 um (ring)
apart, all beside the row. Only the floorplan and macro stages read the
strip's width, and the tree stage places the trunks from the placed row. In the
SDC, the -15 ps minimum replaces the earlier one at the same reference pin,
which the sign-off helper allows. A ``-from`` and ``-to`` maximum delay
overrides the ``-from`` one on ``rst_n``. Every named instance and pin exists
in the top's netlist. Sign-off sets ``SIGNOFF_MODE`` in every mode, and so do
the flat timing and reset assertion scripts. The hand-off Liberty sets
``timing_model_views``. The bank's and the top's patch command lines, and so
their stage keys, are unchanged, since an empty ``--points`` leaves only
blanks that the shell drops. Twelve threads fit the machine's 15 CPUs, because
the top is built after the partitions. Every stage key of the top changes with
them, so its results are not comparable with the runs on 8 threads.

Outcome. O1 was confirmed in an OpenSTA session on run 141's database, in
which the hold check at ``u_bank3/evt_valid`` had no uncertainty line. The
block now sets ``-hold 8`` on the five pins, and the same check then showed
8.0 ps. This was done before the tree stage of run 154. For O2, the routed
hand-off view that the top reads from its tree stage on gives ``ar_line[0]``
272.8 to 393.3 ps at FF, so the derate takes about 14 ps off, and its comment
now says so. The derate stays, and flat timing judges it. O3 stands as a
limit of the stand-in, and the reset assertion check stays the judge. For
O4, the check now holds ``dsp_unlocked`` and ``dsp_error`` to the share of
``dsp_valid``, whose gate flop closes them (floorplan, "Port budgets"). The
five bank output wires have no bound yet. For O5, the hand-off rules write
the top's SDC without the block instead, since a new file would have changed
every stage of the running build. O6 was wrong. With 40 um the tree stage put
a buffer into every 45 um segment of the trunks and legs, the top's registers
took ``clk`` at 1,162.1 ps at SS against 935.4 ps in run 141, and the outer
banks 140 ps after the inner ones (run 152, stopped in its tree stage). The
limit is back at 60 um for run 154. The bounds from ``rst_n`` to the gate flops' set
pins (O3, O4) pulled the ``dsp_valid`` and ``rel_ready`` gate flops away from
their pins in placement. The tree stage of run 154 brought ``rst_n`` to the
``dsp_valid`` gate flop in 489.1 ps (887.3 ps on run 141's routed wires, read
in the flow's setting) and to the ``rel_ready`` one in 530.4 ps, still 87.9 and
146.5 ps over the bound, but left ``dsp_unlocked``, ``dsp_error`` and
``dsp_valid`` 217.7 to 240.6 ps and ``rel_ready`` 88.5 ps short of their
output budgets, so run 154 was stopped and the bounds were removed for
run 155. The reset assertion at the top needs a reset distribution as fast as
the clock trunks, with the gate flops kept at their pins. O7 to O10 stand as written, and the
comment of O9 is corrected in the floorplan document, not yet in the
settings file, whose change would have restarted the build.

We did not check the following. How the clustering changes the tree's depth,
the chains' lengths and hold across the partition boundary, which the tree
stage will show. Whether the timer derates the partitions' clock tree path
values. Whether 120 rectification points stay within the ECO's limit of 2% of
the order partition's cells. The OpenSTA behaviour behind O1 and O2 is taken
from how we understand the timer, not from a session.

Tag loop order, register copies and scan enable window
------------------------------------------------------

Three changes after the partitions were laid out: the bank's tag loop takes
ingress events ahead of releases and replays, which had held the next dispatch
of a bank on some seeds of the sustained workload; a ring reset alone keeps the
nodes' register copies, which it had cleared; and the tester's window for a
change of ``scan_en`` is given and timed from the pins. The changed
specification, interface, floorplan and integration notes were read by a
reviewer who had no part in the changes and got only the requirements and
those documents. The cases below are the reviewer's, with what followed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The documents still said that ``ring_rst_n`` alone clears the ring
       side of every node, with nothing about the register copies, so a
       testbench written from them could not tell what the first read after
       a ring reset returns.
     - high
     - The specification ("Resets"), the interface ("Register ring") and the
       integration notes ("Resets") say that a ring reset alone keeps the
       copies and that the copies hold the reset values while the ring side
       sees the core in reset.
     - ``test=reset_ring``: 114 reads after ring resets alone, first bytes 0
       to 20 ring cycles after the fourth edge (run 222)
   * - L2
     - After ``rst_n`` alone, or at power-up once the copies were cleared to
       zero, a read could return a value that the core does not hold:
       ``REPLAY_THRESHOLD`` 64 after a reset to 1023, or ``FREE_ENTRIES`` 0
       where the core counts 512.
     - medium
     - The copies hold each register's reset value while the synchronised
       core reset is high (``RESET_VALUES`` of the ring node). A ``rst_n``
       shorter than a ring cycle can pass unseen, and the specification says
       so.
     - four-state check after power-up (run 223); ``test=reset_core`` and the
       ECO revision's ``test=threshold_reset``
   * - L3
     - The ECO 1 row "ordered read and the release of its line in one cycle"
       still gave the release first.
     - medium
     - The row gives both orders and their outcomes.
     - ECO bench, ``test=credits`` and ``test=directed`` (run 223)
   * - L4
     - By the interface's own edges, a read taken nine edges after a release
       that passes the lock now meets the replay in the loop and goes first,
       so it waits, which moves the table's boundary from the ninth to the
       tenth edge.
     - medium
     - The interface's row now gives the tenth edge, and the ECO bench
       expects it. The ECO bench had failed at the ninth edge, in a run that
       the ECO revision's sign-off does not start, since its bench list is
       the base's.
     - ``test=ordered`` of the ECO 1 bench (run 236 before, later runs
       after)
   * - L5
     - The protocol models document still gave the old order, so order and
       deadlock were unchecked under the new one.
     - medium
     - The bank loop model takes the new order, the turns and the held-event
       rule. Its six runs give their verdicts again, and a seventh keeps the
       earlier order.
     - ``make model`` (run 223)
   * - L6
     - With a stream of events into one bank and a release buffer that is
       never empty, a waiting replay would go only once an event is held,
       because every turn after four events went to a release.
     - low
     - Releases and replays take turns when both wait.
     - bank loop model; bench (run 223)
   * - L7
     - The release buffer's eight places were sized on the two-beat workload
       under the old order, with no margin, and a release that meets an event
       now waits a cycle.
     - medium
     - A release of two beats goes ahead of the ingress event, because under
       the new order the specification's two-beat workload gave 596 to 600
       dispatches in its window instead of 600. With that rule the places in
       use were measured again on a copy with 16 (specification, "Releases"),
       and eight still hold ``rel_ready`` steady.
     - ``test=two_beat`` on seeds 1 to 100 (run 283), places (run 285)
   * - L8
     - The first partition window (0.5 to 5.5 ns) was derived from the
       tester's window at the pin, while the top's shift mode counts from its
       own mean arrival, which left the top between 58 and 530 ps of wire to a
       partition pin at SS.
     - low
     - The partitions' window is 0.3 to 5.8 ns after their mean, which leaves
       the top up to about 800 ps (floorplan, "Port budgets").
     - partition sign-off, shift mode (runs 224 and later); flat timing not
       yet run
   * - L9
     - The integration notes gave the mean ``clk`` arrival at the top's
       registers as about 600 ps after the pin at SS, from run 49, while the
       hand-off sessions of run 191 give 785.7 ps.
     - medium
     - The sentence takes run 191's figures.
     - run 191

The reviewer also worked through these cases and found them sound: a fill
completion and a release cannot name one line; an event that meets its
holder's release is deferred and the release passes the lock to it, and its
replay reads the merged line; a held event with no credits, a full context
queue and lock-passing releases does not deadlock; list-channel credits,
failed fills and the ECO 2 hold keep order and make progress; one event per
cycle over four banks fits with one-beat releases (event, release, gap in
four cycles); the ``scan_en`` window clears the latest register clock by at
least 618 ps and leaves 5 ns to the next edge. Not checked: a copy torn by a
ring reset in the middle of a mirror transfer, the synchroniser's own crossing
check (sign-off's crossings check covers it on the layouts), and area, power
and sign-off results.
