Tag loop order, ring copies and the scan_en window (runs 214 to 224)
====================================================================

Three faults of the laid-out levels were mended together, and every
partition was laid out again on the result. The bank's tag loop took
releases ahead of the ingress event and lost dispatch slots in the sustained
workload. The ring nodes cleared their register copies at a ring reset, so
reads right after ``ring_rst_n`` alone returned zero. And the flow timed
the change of ``scan_en`` from the mean clock arrival, an instant that no
document gives the tester.

Sustained workload (runs 214 to 218)
------------------------------------

``make check-workload-seeds WORKLOAD_SEEDS=1-100`` on the RTL as it was
(run 214, commit ``3ea9da2``):

.. code-block:: text

   FIGURE dispatch_per_kcycle_min 999
   WORKLOAD SEEDS FAIL: 23 of 100 seeds missed: 7, 9, 15, 18, 28, 31, 37, 41, 50, 55, 59, 61,
   72, 73, 74, 76, 80, 90, 91, 92, 96, 99, 100

The loop's selection put fill completion, release and replay arrival ahead
of the ingress event, and a merging release costs two loop cycles. Two or
three releases that come back close together therefore held a bank's next
event for up to six cycles while the other banks had no context waiting.
We moved the ingress event to second place, behind fill completion, and
bounded the wait of a release or replay to four events in a row
(``EVENT_PLACES``), so that neither starves behind a stream of events.

That first version also let a held event keep its place ahead of the
releases. The two-beat run then fell to 465 dispatches per 1,000 cycles
against its bound of 500 (run 215): with dispatch limited by credits, every
bank's head event waits for a context place, and the releases that would
free the credits got only every fifth loop cycle. The held event now waits
behind releases and replays until it has gone, as it did before. With that,
the twelve bench runs pass (run 217) and every seed from 1 to 100 gives
1,000 per 1,000 cycles with no bubble (run 218). The design review's case L6
then added turns between a release and a replay that wait together
(run 223).

================================  ============  ============  ============
Seeds 1 to 100                    run 214       run 216       run 223
================================  ============  ============  ============
loop                              before        first order   as built
seeds with a lost slot            23            0             0
least dispatches per 1,000        999           1,000         1,000
two-beat figure (bound 500)       500           465           500
================================  ============  ============  ============

The bank loop's Murphi model takes the same order, the four-event bound, the
held event's place and the turns. Its six runs give the verdicts that they
gave before (``bank_loop`` passes with 37,521 states against 33,239), and a
seventh run keeps the earlier order (runs 219 and 223).

Reads after a ring reset (runs 222 and 223)
-------------------------------------------

``test=reset_ring`` now reads every top register, every order partition
register and every register of one bank (banks 0 to 3 in turn) after a ring
reset alone, each with its bytes back to back and its first byte 0, 1, 3, 6,
10 or 20 ring cycles after the fourth edge, 114 reads in all. On the ring
node as it was, 37 of them returned zero (run 222):

.. code-block:: text

   node 0 register 0 reads 00000000 as the first access 0 ring cycles after the fourth edge of
   ring_rst_n alone, expected 00000001

The node cleared its eight copies at a ring reset, and the core refreshes
them one at a time, all eight in about 24 ring cycles. The ring reset now
leaves them alone, and a synchroniser of the core's reset on ``ring_clk``
loads each copy with its register's reset value while the core is in reset
(``FREE_ENTRIES`` 512, and ``REPLAY_THRESHOLD`` 1023 through ECO 2's patch),
so that no read after power-up returns an unknown or a value the core never
held. All 114 reads pass, and 120 in the ECO revision with
``REPLAY_THRESHOLD``. The four-state check passes after power-up (2,211 core
and 260 ring cycles, no unknown output, run 223).

The first try of the ECO revisions' bench in CI (run 221) failed
``test=reset_ring`` in ``acs_bank_eco`` and ``acs_eco``: the credit count
read right after a drain was 10, and every read after the ring reset
returned 12. The first read took a copy that the core had not yet
refreshed, within the 2 us that the interface allows, so the bench's
baseline was stale. The same runs passed on the bench with the new reads
(run 223), whose longer test moves the drain, but the baseline read is still
taken right after the drain. This is listed as a weakness of the bench.

The scan_en window
------------------

The flow had timed a change of ``scan_en`` from the mean clock arrival at
the registers, while the integration notes let the tester change it from
0 to 592 ps after the edge, which leaves the SE pins of the latest registers
short of hold. The tester's window is now 1.5 to 5 ns after a rising edge of
the shift clocks at the pins. The shift mode of every level times it into
both clocks, from each clock's own mean arrival (500 to 5,000 ps at the top,
300 to 5,800 ps at a partition, derived in the floorplan document), and the
flow's readings take the same earliest instant. A budget counted from the
pin, which would have been exact, moves the locked budgets, and sign-off's
lock check refused it (run 221). The scan shift procedure changes
``scan_en`` 3 ns after the edge, and its assertion now fails on a change at
1.4 ns or 5.1 ns.

A partition's shift mode first gave the cross-clock reading of ``scan_en``
a false path, which sign-off's crossing check refused on the order
partition's early run (a crossing needs a bound) together with an exception
that matched nothing before scan (run 224). The crossings' bounds now start
at the registers, so the change of ``scan_en`` keeps the shift cycle into
the other clock's registers, and the early runs of the order partition and
the top pass.

Layouts on the mended RTL (runs 241 to 249)
-------------------------------------------

``make -j2 handoff-bank handoff-order`` at commit ``813700d`` (run 241 for
the order partition, run 244 for the bank). The first start, at commit
``c398d0a`` (run 220), was stopped in its detailed route for the second set
of RTL changes. The global routes read:

==================  ==========  ===========  ===========  =========
Level               overflow    setup (ps)   hold (ps)    run
==================  ==========  ===========  ===========  =========
order partition     0           -9.7         +3.3         241
bank                0           +8.9         +5.0         244
==================  ==========  ===========  ===========  =========

The bank's detailed route cleared in 50.5 minutes, its hold ECO on the
routed database routed every signal net again to 0 violations (21,969,
2,246, 1,471, 71, 5, 0 by pass), and its final stage read +5.4 ps of setup
and +4.4 ps of hold in the flow's reading. Its whole ``signoff run
--record`` (run 245):

.. code-block:: text

   SIGNOFF PASS acs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns 0.014783 (func SS)   hold_slack_ns 0.004478 (FF, both modes)
   setup_slack_shift_SS_ns 0.478105    port_skew_ns 0.0394   clock_slew_ps 34.3
   ir_drop_pct 0.538   power_mw 41.40   cell_area_um2 6221.0   placed_cells 39417

Its own checks pass on the same layout (run 249): the scan shift through
8,710 and 313 flops, the layout targets (start utilisation 45.8%, SLVT 55
of 39,417 cells) and the reset assertion at every gated output.

The order partition's detailed route ended its ten passes with 128
violations, all in one corner of about 15 by 12 um by bank 3's list channel
pins at the north edge (run 241):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 128.
   Viol/Layer          M2     V2     M3     V3     M4     M5
   Short                5      3     16      0      4      1
   eolKeepOut           3      0     18      0     27      3

Ten more passes on the routed database changed nothing (398 markers in
each of three passes, run 242), since the router does not rip up the wires
that it reads in. Ripping up the 1,574 nets of the cells in the markers' box,
widened by 3 um, and routing them again fell from 2,949 to 137 violations in
seven passes and was stopped (run 243). Both trial scripts ran outside the
committed flow and were not kept. The first route's count had fallen by a
quarter or more a pass, so the order partition's own detailed route now
takes twenty passes (``flow/acs_order/droute.tcl``, run 247).

ECO 1 on the new bank (``make eco-bank``) stopped in its rectification
(run 246): the patched netlist changes 238 sinks of the base, and each of
the 40 points that ``cones.py`` allows set only one of them right:

.. code-block:: text

   cones: 10748 sinks, 238 changed, 237 of them found by proof, 0 undecided
   cones: FAIL, 40 rectification points leave sinks wrong in simulation

The ECO's change to the hit test reaches every user of the event's outcome,
and on this netlist no single net carries it. The bank's ECO may now take
280 points, as ECO 2 takes 120 (run 248).

CI on this landing and the bank's pins (runs 250 and 251)
---------------------------------------------------------

``env HOME= ./.ci/run`` in a fresh clone of commit ``1345f07`` (run 250)
failed two steps. The order partition's mutant draw caught 25 of 30, under
the bar of 85%: the new ring node and the bench's changes moved the draw
onto five expressions of the order lists and list channels that no run
reached (``acs_order_channel.sv`` line 53, ``acs_order_lists.sv`` lines 143,
220 and 293). And the floorplan check failed on the bank placed by CI:

.. code-block:: text

   FAIL  data pins over the channel: 3 pins: w_data[253] outside 18.88-66.96 um; w_data[254]
         outside 18.88-66.96 um; w_data[255] outside 18.88-66.96 um

The bank's settings give the east group of R and W data pins 0.514 to 0.780
of the south edge, which ends 0.26 um past the east column at 66.96 um
(0.777 of the width). The pin placer spreads the group by the netlist's
connections, and on the mended netlist the last three W pins landed at
67.02 to 67.16 um. The signed-off bank of run 244 has the same pins, as
the check on its database shows. The range now ends at 0.776, the check
passes on the new placement, and the bank is laid out again (run 251).
ECO 1's rectification on the first bank, which had set every changed sink
right with 101 points and was checking the nets that it reuses, was stopped
for it (run 248).

With the corrected pin range and the contention run's second round of busy
flows, which catches a fifth mutant of the order partition (26 of 30, run
252), CI in a fresh clone of commit ``aa59e7f`` passes every step (run 253):

.. code-block:: text

   ci: 10 passed, 0 failed
   CI PASS

Not ended at this landing: the order partition's route of twenty passes
(run 247, 325 violations after its eighth pass), the bank's layout with the
corrected pin range (run 251, in its detailed route), and from them the
partitions' whole sign-off, both ECO layouts and the top. The top was not
started on this RTL.

The order partition signed off (runs 247 and 254 to 257)
--------------------------------------------------------

With twenty passes the order partition's route fell to two violations after
its nineteenth and twentieth passes, and the router's final report came out
empty, so the stage that routes again around left markers
(``flow/scripts/droute_repair.tcl``) had nothing to do (run 247). Its whole
``signoff run --record`` failed on slew alone (run 254):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst u_replay.desc_q[50]$_DFF_P_/D 0.3442 ns (at most 0.32)
   SIGNOFF FAIL acs_order (not signed off): 26 passed; failed: electrical

The bank's slew stage after its hold ECO (``flow/eco/slew.tcl``) now follows
the order partition's route too. It took eight drivers of the replay unit's
descriptor and slot registers from RVT to LVT (run 255), and the whole run
then passes (run 256), as do the partition's own checks (run 257):

.. code-block:: text

   SIGNOFF PASS acs_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns 0.003919   hold_slack_ns 0.000696 (FF, both modes)   setup_slack_shift_SS_ns 0.494536
   port_skew_ns 0.0335   clock_slew_ps 52.6   ir_drop_pct 0.432   power_mw 23.06   mutants 26 of 30

===================  ===========  ===========  ============  ===========
Order partition      setup (ps)   hold (ps)    slew misses   verdict
===================  ===========  ===========  ============  ===========
run 254              +3.9         +0.7         6 pins        FAIL
run 256              +3.9         +0.7         0             PASS
===================  ===========  ===========  ============  ===========

ECO 2 on the order partition was started on run 247's database and stopped
in its rectification when the base took the slew stage. Neither ECO has a
layout on this RTL, and the top was not started.

CI in a fresh clone of commit ``b83d9ba``, with the order partition's new
route stages, passes every step again (run 258, ``ci: 10 passed, 0 failed``).
