Bench runs from random start states (runs 336 to 340)
=====================================================

Two one-line faults passed every check of a landing: a bank's ``miss_seen``
left out of its reset (``acs_bank_registers``), and the top's
``return_port_valid``, the ring return register at the pins, left out of
its ring reset (``acs_top_registers``). Both matter only when the register
holds a 1 as the reset begins. The bench starts every run from zeros, as
sign-off's bench does, and the four-state check did not see them either.

Why nothing failed
------------------

In the four-state check every flop starts unknown, so the synchronised
reset itself is unknown at the first edge with the pin low. Icarus takes
the else branch of an ``if`` whose condition is unknown, so both registers
load their data input at that edge. The last bank's ``ring_out_valid`` is
gated the moment ``ring_rst_n`` falls, so ``return_port_valid`` loads a
known 0 and the reset looks as if it had acted. The check reads control
outputs only, and no counter is read over the ring, so an unknown
``MISSES`` would not show there anyway.

A reset of a running block does not show the top's fault. The pin gates
the bank's output at once, and the synchronised reset rises two edges
later, so the register has loaded that 0 before its missing reset would
matter. Only a start state can leave a 1 in it with the reset high, and
the ring port gate then opens on that 1 at the fourth edge after the pin
rises, which puts a stray byte on ``ring_out_valid``.

The bank's fault can show after a ``rst_n`` alone, but only when a missing
event is taken from the bank's event buffer at the first edge after the pin
falls, so that its claim is counted at the second. A bank takes no event at
its pins while the pin is low, and an event that arrives is claimed one
edge later, so a backlog in the buffer is needed. On a scratch copy of the
bench with the fault, ``rst_n`` fell 0 to 15 cycles after a lone miss's
ingress handshake in turn, and ``MISSES`` read 0 after every reset (run
339). With the pin falling one cycle after the handshake the claim came at
the first edge after the fall, with a later fall before it, and with no
delay the event was never claimed. No run of the bench times a reset to a
backlog, so from zeros the bank's fault stays unseen too.

The check
---------

``make check-starts`` builds the bench on the RTL with Verilator, with
every variable and memory bit set at time 0 by Verilator's run-time
option, and runs each of the twelve sign-off runs from all ones and from
random seeds 1 to 3. A run passes only when its last bench line is
``BENCH PASS``. Resets must also be tested from a random start state, and
the check gives the RTL the kinds of start that sign-off's gate-level
simulation gives the netlists (all ones and three random starts). It runs
in CI after the four-state check.

From all ones the bank's fault leaves ``miss_seen`` set through the reset,
so every bank counts one miss more than it sent fills for. The top's
fault gives a stray ring byte at the fourth edge, and the first read's
answer comes back shifted:

.. code-block:: text

   STARTS RUN FAIL: all ones, +test=directed: BENCH FAIL directed: registers after the directed tests: bank 0 MISSES 7,
   expected 6 fills; bank 1 MISSES 11, expected 10 fills; bank 2 MISSES 13, expected 12 fills; bank 3 MISSES 12, ...
   STARTS RUN FAIL: all ones, +test=directed: BENCH FAIL directed: ring packet to address 04 came back unanswered at cycle 347

``make check-starts-selftest`` applies each fault to a copy of the RTL
(``tests/cases/starts_*.patch``) and must see ``test=directed`` fail from
all ones. It does for both (run 337).

Results
-------

=======================================  ==========  =========  ===============  ===============  ===============
RTL                                      All zeros   All ones   Random seed 1    Random seed 2    Random seed 3
=======================================  ==========  =========  ===============  ===============  ===============
This checkout (run 336)                  not run     12 pass    12 pass          12 pass          12 pass
``miss_seen`` without reset (run 338)    12 pass     11 fail    12 pass          12 pass          11 fail
``return_port_valid`` without reset      12 pass     12 fail    12 fail          12 pass          12 pass
(run 338)
=======================================  ==========  =========  ===============  ===============  ===============

The one run that passes from all ones with the bank's fault is
``test=reset_core``, which resets the block again before it reads the
counters. The all-zeros column is the start of the bench in sign-off and
in CI, where both faults pass, as reported. Run 336 took 128 s for its 48
runs on four jobs, after a 52 s build; ``test=reset_core`` is the longest
at 42 s. Run 340 is CI in a fresh clone with the check.

Not done
--------

The bench has no ``rst_n`` timed to a backlog in a bank's event buffer, so
a lost reset of the bank's pulse registers is still caught only from a
start state. The RTL is unchanged. The ECO revisions' benches are not run
from these starts.
