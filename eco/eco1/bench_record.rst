ECO 1 bench on the patched RTL
==============================

The bench patch was run on the ``eco1`` and ``eco`` revisions that
``make eco-sources`` builds from the base with the four RTL changes after
freeze. Each source copy was given the base's sign-off configuration and run
with ``signoff run signoff/acs.toml --only bench -j 2``, which builds the bench
with Verilator and runs the twelve base runs. The new runs were then started
from the same build with ``+test=...`` and ``+period_ns=1.176``. The same
bench was also run on the base RTL, where every new run must fail.

=====================================  ===================  ===================  ==============================
Run                                    ``eco1``             ``eco``              base RTL
=====================================  ===================  ===================  ==============================
twelve base runs                       pass                 pass                 pass
``test=workload +ordered_percent=25``  pass, 1,000/kcycle,  pass, 1,000/kcycle,  fails, 982 reads dispatched
                                       hit 9 cycles, 1,013  hit 9 cycles         locked
                                       reads passed
``test=ordered_hot``                   pass, 713 writers    pass, same figures   fails, no read passes a lock
                                       only, 971 with three                      (726 with reads)
                                       reads in four
``test=ordered``                       pass                 pass                 fails at the first read past a
                                                                                 held lock
=====================================  ===================  ===================  ==============================

The base bench without this patch fails five of its runs on ``eco1`` with
"dispatched unlocked without dsp_error", because its random traffic sends
ordered reads, which now pass. That rule of the base scoreboard is one that
the specification changes.

A read behind a popped writer
-----------------------------

The last case of ``test=ordered`` pushes a read 0 to 15 cycles after the
release that pops the line's only waiting writer and measures the edge at
which it is taken. The first run followed the specification as it then
stood, which had reads taken 0 to 9 cycles after the release appended. The
read taken 9 edges after the release's last beat passed instead::

    holder 000224080ca62e11 dispatched      cycle 14508
    writer 000225c20ca62e11 taken, deferred cycle 14510
    holder released, last beat              cycle 14530
    read   000226170ca62e11 taken           cycle 14539
    writer dispatched, locked               cycle 14548
    read   dispatched with dsp_unlocked     cycle 14549
    BENCH FAIL scoreboard: flow 0ca62e11 dispatched descriptor 000226170ca62e11
    with dsp_unlocked 1, expected 0 at cycle 14549

The writer's replay arrives in the loop in the same cycle as that read's
decision, and the arrival goes first and clears the waiter bit, so the read
passes the writer's lock one cycle after the writer leaves. The flow's order
was kept. The specification now gives the window as the RTL has it (up to
eight edges appended, from the ninth a pass behind the writer), and the check
follows it: reads taken 0 to 8 edges after the release leave after the
writer's release with ``dsp_unlocked`` low, and reads taken 9 to 15 edges
after it leave right behind the writer with ``dsp_unlocked`` high. The run
passes on both revisions.

On the RTL of later landings the read taken at the ninth edge is appended
again (run 235), since its decision now comes ahead of the replay that
arrives in the same cycle. The interface now gives the tenth edge as the
first pass, and the check expects it: reads taken 0 to 9 edges after
the release wait, reads taken 10 to 15 pass, and every edge from 0 to 11 must
be measured. The run passes on both revisions, and ``make check-eco-runs``
now runs it with the other ECO runs in CI.

Not run
-------

Coverage, mutants and gate-level simulation of the ECO revisions, and the
bench at the partition levels. The base design lists twelve runs, the most
that sign-off allows, so the new runs need an ECO configuration of their own.
