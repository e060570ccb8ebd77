Bench runs from random start states, and a reset behind held misses (runs 336 to 345)
=====================================================================================

Two one-line faults passed every check of a landing: a bank's ``miss_seen``
left out of its reset (``acs_bank_registers``), and the top's
``return_port_valid``, the ring return register at the pins, left out of
its ring reset (``acs_top_registers``). Both matter only when the register
holds a 1 as its synchronised reset rises. The bench starts every run from
zeros, as sign-off's bench does, and the four-state check did not see them
either.

Why nothing failed
------------------

In the four-state check every flop starts unknown, so the synchronised
reset itself is unknown at the first edge with the pin low. Icarus takes
the else branch of an ``if`` whose condition is unknown, so both registers
load their data input at that edge. The last bank's ``ring_out_valid`` is
gated the moment ``ring_rst_n`` falls, so ``return_port_valid`` loads a
known 0 and the reset looks as if it had acted. The check reads control
outputs only, and no counter is read over the ring.

A reset of a running block cannot show the top's fault. The pin gates the
bank's output at once, and the synchronised reset rises two edges later, so
the register has loaded that 0 before its missing reset would matter. Only
a start state can leave a 1 in it with the reset high, and the ring port
gate then opens on that 1 at the fourth edge after the pin rises, which
puts a stray byte on ``ring_out_valid``.

The bank's fault needs a miss claimed at the second edge after ``rst_n``
falls. A bank takes no event at its pins while the pin is low, and an
arriving event is claimed one edge later, so only an event that already
waits in the bank's event buffer can be claimed there. No run of the bench
reset the block with one waiting. On a scratch copy of the bench with the
fault (run 339), ``rst_n`` falling 0 to 15 cycles after a lone miss's
ingress handshake left ``MISSES`` at 0 every time. With six misses sent to
bank 0, the fifth waits for one of the four fill entries and is claimed as
the first fill ends, and falls 3, 5 and 6 cycles after that fill's last R
beat left ``MISSES`` at 1 after the reset.

The checks
----------

``make check-starts`` builds the bench on the RTL with Verilator, with
every variable and memory bit set at time 0 by Verilator's run-time
option, and runs each of the twelve sign-off runs from all ones and from
random seeds 1 to 3. A run passes only when its last bench line is
``BENCH PASS``. Resets must also be tested from a random start state, and
the check gives the RTL the kinds of start that sign-off's gate-level
simulation gives the netlists (all ones and three random starts). It runs
in CI after the four-state check. ``make check-starts-selftest`` applies
each fault to a copy of the RTL (``tests/cases/starts_*.patch``) and must
see ``test=directed`` fail from all ones.

``test=reset_core`` now ends its resets in mid-traffic with eight more:
six misses to bank 0 with a fixed memory latency of 40 cycles, and
``rst_n`` falling 0 to 7 cycles after the first fill's last R beat. After
each, bank 0's counters, ``EVENTS_IN``, ``EVENTS_OUT``, ``RELEASES``,
``APPENDS`` and ``REPLAYS`` must read zero. That catches the bank's fault
from zeros, so sign-off's own bench sees it too:

.. code-block:: text

   BENCH FAIL reset_core: counters after rst_n 3 cycles behind a fill with a miss held in bank 0: address 12 reads 1

From all ones the bank's fault leaves ``miss_seen`` set through the reset,
so every bank counts one miss more than it sent fills for. The top's
fault gives a stray ring byte at the fourth edge, and the first read's
answer comes back shifted:

.. code-block:: text

   STARTS RUN FAIL: all ones, +test=directed: BENCH FAIL directed: registers after the directed tests: bank 0 MISSES 7,
   expected 6 fills; bank 1 MISSES 11, expected 10 fills; bank 2 MISSES 13, expected 12 fills; bank 3 MISSES 12, ...
   STARTS RUN FAIL: all ones, +test=directed: BENCH FAIL directed: ring packet to address 04 came back unanswered at cycle 347

Results
-------

Runs that fail out of the twelve, by start, with the bench before and
after the new part of ``test=reset_core``:

=============================================  ======  =========  ========  ======  ======  ======
RTL                                            Bench   All zeros  All ones  Seed 1  Seed 2  Seed 3
=============================================  ======  =========  ========  ======  ======  ======
This checkout (run 336)                        before  not run    0         0       0       0
This checkout (run 342)                        after   not run    0         0       0       0
``miss_seen`` without reset (run 338)          before  0          11        0       0       11
``miss_seen`` without reset (run 344)          after   1          12        1       1       12
``return_port_valid`` without reset (run 338)  before  0          12        12      0       0
``return_port_valid`` without reset (run 344)  after   0          12        12      0       0
=============================================  ======  =========  ========  ======  ======  ======

The all-zeros column is the start of the bench in sign-off and in CI.
Before the change both faults passed there. The top's fault
still passes every run from zeros, for the reason above, and is caught
from all ones and from seed 1. ``make check-starts-selftest`` failed on
both faults (runs 337 and 343). Run 336 took 128 s for its 48 runs on four
jobs after a 52 s build, and run 342 178 s beside run 343's builds.
``test=reset_core`` is the longest run, 42 s in run 336 and 49 to 83 s in
run 342 at ``-O0``. Runs 340, 341 and 345 are CI in fresh clones.

Not done
--------

The RTL is unchanged. The new part of ``test=reset_core`` sends only
misses, to bank 0 alone. A lost reset of the banks' other pulse
registers or of the top's release pulse therefore rests on the starts of
``make check-starts`` and on the random instants of the other resets in
mid-traffic, and no such fault was run. The ECO revisions' benches carry the
new part through their patches, which still apply without fuzz, but are
not run from these starts.
