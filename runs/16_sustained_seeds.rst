Sustained dispatch over seeds
=============================

The bench's ``test=workload`` gives 1,000 dispatches per 1,000 cycles on its
own seed, and sign-off reads that figure (run 90, ``signoff run
signoff/acs.toml --only bench`` at commit ``98e2757``, all twelve runs
passing). We ran the same workload on seeds 1 to 30 with ``make
check-workload-seeds`` (run 91) and on seeds 31 to 100 (run 92). Every seed
puts the same 32 flows on each bank and sends each bank exactly one event in
every fourth cycle (specification, "Sustained workload"), so the seeds differ
only in tags, hash seed, context base, release delays, byte masks and the
order of due releases.

Results
-------

Seeds 1 to 6, 8, 10 to 14, 16, 17, 19 to 27, 29 and 30 gave 1,000 with no
bubble. The other five lost slots:

====  ==================  =======  =====================================
Seed  Per 1,000 cycles    Bubbles  Bubbles, cycles after the lead-in
====  ==================  =======  =====================================
7     1,000               1        1,417
9     999                 1        420
15    999                 1        222
18    1,000               2        1,284 and 1,351
28    999                 1        511
====  ==================  =======  =====================================

Seeds 7 and 18 keep 1,000 because their bubbles fall after the 1,200-cycle
window, in the part of the stream that is only checked for bubbles. Seeds 31 to
100 lost slots on 18 more seeds (31, 37, 41, 50, 55, 59, 61, 72, 73, 74, 76,
80, 90, 91, 92, 96, 99 and 100), 23 of 100 in all. The bench's own lines for
seed 9::

    dispatch bubble at 6011.1 ns, 420 cycles after the lead-in
    FIGURE dispatch_per_kcycle 999
    FIGURE workload_bubbles 1
    BENCH FAIL workload: figures: one-beat releases gave 999 dispatches per kcycle, not one per cycle;
      1 cycles without a dispatch in the 1987 cycles after the lead-in; at cycle 14038

and the check's last lines::

    FIGURE dispatch_per_kcycle_min 999
    WORKLOAD SEEDS FAIL: 5 of 30 seeds missed: 7, 9, 15, 18, 28

The list that the README gave before (7, 8, 9, 18 and 28) was not from a
recorded run. At ``98e2757`` seed 8 passes and seed 15 fails, with the
simulator's own seed at 1 and at 7 alike.

Diagnosis
---------

For run 93 we bound a monitor into a scratch build of the bench, which
printed in every cycle each bank's loop selection, its held hits, the events
in its buffer and the context places in use, the release places, and the
order partition's requests, grants and credits. It was not kept. In every
one of the five seeds the lost slot is a cycle in which the dispatch arbiter
had no request at all.

Nothing at the edges of the block stalled. The top's event queues were
empty and ``ing_ready`` stayed high, so ingress took an event in every cycle.
Dispatch credits stood at 54 or 55 of 64. ``rel_ready`` stayed high, with at
most two of a bank's eight release places in use. After the warm-up no
event missed or was appended (the 128 appends at the end are the warm-up's),
so fill entries, list slots and list credits played no part, and the
crossbar only follows the grant.

The stall is in the banks' tag loops. The loop takes a waiting release ahead
of the ingress event, and a release that merges leaves the next cycle idle,
so each release costs the bank two loop cycles. A bank's contexts sometimes
leave close together, because the arbiter grants whichever bank has one, and
their releases then come back close together about nine cycles later. In the
eleven cycles before each lost slot the late banks selected three or four
releases each, which with their gaps took six to eight of those loop cycles.
Meanwhile the design's backlog, which grew by one with each slot lost in the
lead-in, sat in one or two banks (two to four events in the buffer), whose
hits were held because both of their context places were taken. That bank can offer at most one context beyond the one
being popped, since a place is held from the hit until two cycles after its
grant. For seed 9 around the lost slot (bench cycle 5107, dispatch port
empty at 6011.1 ns):

=====  ===================================  ======================================  ==========
Cycle  Bank 1, carrying the backlog         Bank 3                                  Grant
=====  ===================================  ======================================  ==========
5099   event selected, 3 waiting            release selected                        bank 1
5100   event selected                       merge gap, event in its port register   bank 2
5101   event selected                       release selected                        bank 3
5102   hit held, both places taken          merge gap                               bank 0
5103   event selected                       release selected                        bank 1
5104   hit held, both places taken          merge gap                               bank 2
5105   release selected                     event selected                          bank 1
5106   merge gap, one place free            hit decided, release selected           bank 0
5107   event selected                       merge gap                               none
5108   hit decided                          context reaches the order partition     bank 3
=====  ===================================  ======================================  ==========

Bank 3's three releases follow its grants at cycles 5090, 5091 and 5094. Its
event waited five cycles behind them. Banks 0 and 2 receive one event every
fourth cycle and had none decided in time. The other four seeds show the same
picture, with the late banks and the banks whose hits were held for a place:
seed 7, banks 0 and 1 late, banks 2 and 3 held; seed 15, banks 0 and 1 late,
bank 3 held; seed 18, bank 2 late, bank 3 held; seed 28, banks 2 and 3 late,
bank 0 held.

The cause is in ``acs_bank_loop`` (selection by priority, where
``select_release`` comes before ``select_event``, and the merge gap of
``merge_next``) together with the two places of ``acs_bank_context``
(``CONTEXT_DEPTH``). The specification's budget of at most three loop cycles
per event holds on average, but releases reach a bank in bursts, and the
dispatch slot that a late context misses cannot be made up later at one
event per cycle.

Trials and proposed fix
-----------------------

Two changes were tried on scratch copies of the RTL:

- Four context places (run 94). Seeds 14, 16 and 23 of 1 to 30 still lost a
  slot (999 on seed 23). In seed 23, the one we traced, no hit was held for
  a place, and three banks' loops were busy with two releases each. A
  copy with three places failed the scoreboard at cycle 2,205 on every seed
  and was not looked into.
- The ingress event ahead of a waiting release (run 95). The loop takes the
  release first, as now, only when the event was held at its last decision
  or a replay waits. The held case must keep the release first, because a
  held event can be waiting for that very release (a miss with no free way).
  Seeds 1 to 100 gave 1,000 with no bubble, and the other eleven runs passed.

==============================  ==========  ===========  =============
Figure                          RTL         Four places  Event first
==============================  ==========  ===========  =============
Seeds 1 to 30 with a bubble     5           3            0
Seeds 1 to 100 with a bubble    23          not run      0
Worst rate, seeds 1 to 30       999         999          1,000
``hit_latency_cycles``          9           9            9
Two-beat workload (seed 1)      500         not run      499
Other eleven runs               pass        not run      pass
==============================  ==========  ===========  =============

We propose the second change. It is about ten lines in ``acs_bank_loop``
and one flop. Releases then wait longer in a busy bank, so the release
places in use (specification, "Releases") must be measured again. The
two-beat figure fell from 500 to 499, within the bench's tolerance of 8 per
1,000 cycles. The loop is also where ECO 1 changes the bank, so its patch
must be carried over. The change goes through design review before it enters
the RTL. The RTL is not changed now, because the bank is being laid out from
it. Until then ``make check-workload-seeds`` fails and stands in
``signoff/pending`` as ``workload_seeds``.

Not run
-------

The trial copies were not run on gates, for coverage or for mutants. The
two-beat workload and the ordered-read workload of ECO 1 were not run over
seeds, and no seed above 100 was run. Sign-off's bench still runs the
workload on its own seed only, since it allows twelve runs and has them.
