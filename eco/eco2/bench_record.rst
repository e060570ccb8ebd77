ECO 2 bench on the patched RTL
==============================

The bench patch was run on the ``eco2`` and ``eco`` revisions that
``make eco-sources`` builds from the base with the four RTL changes after
freeze. Each source copy was given the base's sign-off configuration and run
with ``signoff run signoff/acs.toml --only bench -j 2``, which builds the bench
with Verilator and runs the twelve base runs, each of which now reads
``REPLAY_THRESHOLD`` back. The new runs were then started from the same build
with ``+test=...`` and ``+period_ns=1.176``. The same bench was also run on the
base RTL, where every new run must fail.

====================================  ===============================  ===============================
Run                                   ``eco2`` and ``eco``             base RTL
====================================  ===============================  ===============================
twelve base runs                      pass                             all fail, REPLAY_THRESHOLD
                                                                       reads 0
``test=workload +threshold=64``       pass, 1,000/kcycle, no bubble,   fails, the threshold write is
                                      hit 9 cycles                     refused
``test=two_beat +threshold=64``       pass, 500/kcycle                 fails, as above
``test=threshold``                    pass                             fails, reads 0 after reset
``test=threshold_reset``              pass                             fails, write refused
``test=threshold_hot``                pass, 332/kcycle with the        fails, write refused
                                      threshold at 1023 (peak
                                      occupancy 227), 573 at 24 (peak
                                      27, ready low in 460 of every
                                      1,000 cycles)
====================================  ===============================  ===============================

On ``eco`` the workload with both changes (``+ordered_percent=25
+threshold=64``) gives 1,000 per kcycle and a 9-cycle hit. The base bench
without this patch passes all twelve runs on ``eco2``, as the reset value
leaves the block as in the base.

Every threshold swept (5, 37, 1, 0, 8 and 3) held ``ing_ready`` low from the
tenth edge after the event that went over it, took nine of the twelve events
offered right behind it, opened again at the eleventh edge after the release
that replayed one event, and dispatched that event at the eighteenth, as
"Deferred-event threshold (ECO 2)" of the interface gives. With the threshold
at 512 or 1023 only the free-list margin held ingress, at 433 deferred events,
with the same edges.

Extra seeds of ``test=random`` (3 to 30, and 1 to 20 with the threshold at 0,
4 and 16) pass on ``eco``. The base's ``test=directed`` and ``test=exhaust``
stop when run with a threshold of 0 or 4, because they defer more events
behind held locks than the threshold lets in, as intended.

Not checked
-----------

The first ring read after ``ring_rst_n`` can return 0 while the ring side's
copy of the register is refilled, so the bench accepts 0 or the threshold
there and then polls for the threshold. The later hold after a burst of
deferred events of one flow, and a threshold write in the cycle of an append
and a replay, are not tested. Coverage, mutants and gate-level simulation of
the ECO revisions were not run.
