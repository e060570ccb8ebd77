Ring copy baselines and the shortest write gap (runs 225 to 236)
================================================================

Two weak spots of the bench's ring accesses were mended. Values that later
checks start from were read while the ring copy could still be older than
the traffic or write before them, and the ring master never sent a write
exactly eight idle cycles behind another one, the figure that the interface
gives as enough. The RTL is unchanged.

Baselines read from a lagging copy
----------------------------------

``test=reset_ring`` read ``CREDIT_ADD`` right after the drain and took the
answer as the count for its twelve ring resets. A read returns the node's
copy, which may be about 2 us old, so on the quiet core the copy can still
lack the last credit returns. The ECO revision failed this way once, with a
baseline of 10 and every later read 12. We added ``settled_read``, which
waits 220 ring cycles before it reads, and run 227 printed both reads next to
each other on the base RTL:

.. code-block:: text

   PROBE baseline right after drain 11, settled 12
   PROBE seed offset 1 first 000000ab settled 0000002a old 000000ab new 0000002a
   PROBE credit offset 10 first 12 settled 15 old 12
   PROBE credit offset 11 first 15 settled 18 old 15

The first line is the same fault, masked in run 225 only by its timing. The
write loops had a second one. The first read after a ring reset showed the
old seed at eleven of the twelve offsets, and the old credits at the two
offsets where the write reached the order partition, although the write had
landed. The loops kept that value as the next baseline, and the next write's
value then passed as the old one, so nothing failed until the final read.
Every offset now reads its value again 220 ring cycles later. That value
must be the old or the new one, and it must stay new once a read has shown
new. ECO 2's bench patch takes the same step in its threshold loop.

These reads in the bench were checked:

==========================================================  ==========================================
Read                                                        Outcome
==========================================================  ==========================================
``reset_ring``, ``CREDIT_ADD`` after the drain              read at once, now ``settled_read``
``reset_ring``, seed and credits after each ring reset      read again with ``settled_read``
``threshold_reset`` (ECO 2), threshold after each reset     read again with ``settled_read``
``ring``, bank ``HITS`` ahead of each stream                waited 250 cycles, now ``settled_read``
``check_reset_credits``                                     waits 250 ring cycles, kept
reference of the reads after ``ring_rst_n``                 3,000 idle cycles first, kept
``check_registers`` and ``poll``                            repeat until the value matches, kept
counters read while counting                                checked against bounds, kept
==========================================================  ==========================================

The watchdog went from 120,000 to 200,000 cycles, because ``reset_ring`` now
runs 151 us of simulated time.

Writes eight idle cycles apart
------------------------------

The ring master always left nine idle cycles behind a write, and the bench
posted writes one at a time, waiting for each answer, except in the case
without any gap. It now leaves eight and counts each write that it sends
exactly that many cycles behind another write. ``test=ring`` posts sixteen
writes at once into every node (``CONTROL``, ``EVICT_ERROR_LINE`` of each
bank and ``CREDIT_ADD``). Every answer must come back without the error bit
and with its own data, 15 writes of each stream must count as sent at the
gap, and the credits must add up. The ``CONTROL`` write after the enable is
now also checked for the error bit, which the interface says it is answered
without.

Runs 232 to 234 ran the bench on a scratch copy whose ring master left two,
no and one idle cycle. With two every run passes, so the node's margin over
the stated eight is wide. With one or none, ``test=ring`` fails at the second
write of the first stream (run 233):

.. code-block:: text

   BENCH FAIL ring: write 1 of a stream to node 0 register 0 answered with error bit 1 and
   data 55404e08, sent 55404e08 at cycle 12643

Results
-------

==========================================  ============  ============
Figure                                      run 225/226   run 230/231
==========================================  ============  ============
base runs passing                           12 of 12      12 of 12
ECO levels' bench groups passing            3 of 3        3 of 3
``reset_ring`` simulated time               95 us         151 us
simulation time of the twelve runs          8.9 s         9.8 s
writes sent eight idle cycles behind one    0             90
==========================================  ============  ============

The runs added by the ECO bench patches are not in the sign-off lists, so we
started them by hand on run 231's builds (run 235). All pass except
``test=ordered`` on ``eco1`` and ``eco``, which fails in its last case:

.. code-block:: text

   ordered read taken 9 edges after the release that popped a writer, pushed 9 cycles after it was asked for
   BENCH FAIL ordered: the popped writer and an ordered read behind it: 549 of 550 dispatches after
   200 cycles, 1 events waiting, 1 locks held, 0 reads and 0 writes open, 15 credits left at cycle 14722

It fails the same way on the ``eco1`` build of commit ``0754d3c`` (run 236),
so it is older than this change. A read taken at the ninth edge is now
appended behind the writer instead of passing it, so the specification's
window of eight edges no longer matches the RTL. The tag loop's new order
is the likely cause, but we did not trace it, and the failure is left open.
Coverage and mutants were not run.
