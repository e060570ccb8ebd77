ECO runs in CI and the ninth edge behind a popped writer (runs 237 to 240)
=========================================================================

The ECO levels' sign-off configurations list the twelve base runs, so the
runs that the ECO bench patches add were only ever started by hand, and
``test=ordered`` had been failing on ``eco1`` and ``eco`` since commit
``0754d3c`` (run 236) without any check noticing.

The ninth edge
--------------

The interface now gives the boundary of an ordered read behind the release
that pops the flow's only waiting writer at the tenth edge. A read taken at
the ninth meets the writer's replay in the bank's loop and is decided ahead
of it, so it still sees the writer waiting. The bench still expected a pass
from the ninth edge, and run 237 on ``eco1`` failed there as run 235 had:

.. code-block:: text

   ordered read taken 9 edges after the release that popped a writer, pushed 9 cycles after it was asked for
   BENCH FAIL ordered: the popped writer and an ordered read behind it: 549 of 550 dispatches after
   200 cycles, 1 events waiting, 1 locks held, 0 reads and 0 writes open, 15 credits left at cycle 14722

The last case of ``test=ordered`` in the ECO 1 bench patch now expects the
read to wait up to the ninth edge and to pass from the tenth, and every edge
from 0 to 11 must be measured, so that both sides of the boundary are seen.
The patch was regenerated against this landing's bench and applies without
fuzz on ``eco1`` and ``eco``. The RTL is unchanged.

A check of the ECO runs
-----------------------

``make check-eco-runs`` builds each revision's bench from its patched
sources with Verilator and runs every entry of the runs lists of that
revision's ECOs (``eco1`` the three of ECO 1, ``eco2`` the five of ECO 2,
``eco`` all eight). A run passes only when its last bench line is
``BENCH PASS`` and no ``BENCH FAIL`` was printed. A run that times out, a
test that the bench lacks and a missing or empty runs list fail the check.
``ci-eco-function`` starts it beside the ECO levels' sign-off runs.

The first build used ``-O1`` as ``workload_seeds.py`` does, and took 10 min
20 s on three jobs (run 238) on a shared machine.
The runs take under a second each at ``-O1`` and about three at ``-O0``, but
the compile at ``-O0`` is about seven times shorter, so the check compiles at
``-O0`` (run 239). Its self-test (run 240) runs a list from ``tests/cases``
on the ``eco1`` bench, with one run that passes, ``test=exhaust`` with half
its events ordered reads, and a test that the bench lacks:

.. code-block:: text

   ECO RUN PASS: eco1 +test=ordered
   ECO RUN FAIL: eco1 +test=exhaust +ordered_percent=50: BENCH FAIL exhaust: an event left while its
   flow was locked at cycle 3370
   ECO RUN FAIL: eco1 +test=ordered_cold: missing from the bench
   ECO RUNS FAIL: eco1: 2 of 3 runs failed

Results
-------

======================================  ===============  ===============  ===============
Run                                     ``eco1``         ``eco2``         ``eco``
======================================  ===============  ===============  ===============
``test=workload +ordered_percent=25``   pass             not listed       pass
``test=ordered``, run 237               fails, edge 9    not listed       not run
``test=ordered``, run 239               pass             not listed       pass
``test=ordered_hot``                    pass             not listed       pass
``test=workload +threshold=64``         not listed       pass             pass
``test=two_beat +threshold=64``         not listed       pass             pass
``test=threshold``                      not listed       pass             pass
``test=threshold_reset``                not listed       pass             pass
``test=threshold_hot``                  not listed       pass             pass
bench build, run 239                    83 s             89 s             99 s
======================================  ===============  ===============  ===============

Run 239 took 1 min 56 s in all on three jobs, on the same shared machine. The figures of ``eco1`` and ``eco`` agree: 1,000 dispatches per
kcycle with 1,013 reads passed in the workload, and 697 per kcycle with
writers alone against 963 with reads in ``ordered_hot`` (83 passes). Run 231
had 713 and 971 there. The ``eco2`` figures are the same on ``eco``.

Coverage, mutants and the ECO runs on netlists were not run.
