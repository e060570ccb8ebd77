Reads torn by rst_n and the two-beat rate (runs 282 to 308)
===========================================================

Two faults came from the mends of run record 28. A register read that met
``rst_n`` alone could return bytes of two values, and the two-beat workload
fell below its bound of 500 dispatches per 1,000 cycles. Both are mended in
the RTL, the bench now fails on each before its mend, and the bank and the
order partition were laid out again with both mends, the order partition in
both revisions.

Reads that meet rst_n
---------------------

While ``core_reset_sync`` was high, the ring node loaded the reset value into
every register copy at the same edge, the copy that a read was sending byte by
byte included. An ordinary mirror update already waits for such a read
(``mirror_stall``), and the reset load now waits the same way. The copy takes
its reset value at the first edge after the read, if the core is still in
reset, or with the next mirror update otherwise.

The bench's ``reset_core`` run ends with 60 such reads (run 288): each starts
from a power-up, writes 0x99A77340 to ``CONTEXT_BASE_LOW``, and drops
``rst_n`` alone for 4 to 27 core cycles from 1 to 6 ring cycles after the
read's command byte. Each answer must be 0x99A77340 or zero.

=====================  =========  ====================================================
Ring node              Torn       Answers
=====================  =========  ====================================================
before the mend        31 of 60   0x00000040 (7), 0x00007340 (13), 0x00A77340 (11)
after the mend         0 of 60    0x99A77340 on all 60
=====================  =========  ====================================================

Tears only showed with ``rst_n`` falling up to about 3.8 ring cycles after
the command byte, so the run starts its window at one ring cycle.

The two-beat workload
---------------------

With ingress events ahead of releases in the tag loop, a two-beat release
waited behind up to four events while its two beats held two of the bank's
eight release places. The top lowers ``rel_ready`` while any bank has fewer
than two free places, so the release port lost beats. The specification's
workload with every release of two beats gave 592 to 600 dispatches in its
1,200-cycle window, 600 on only 22 of seeds 1 to 100 (run 289).

We tried three rules on a copy of the bench with that workload (run 283).
A rule on the places in use either brought back the one-beat bubbles or kept
the two-beat misses. A rule on the release itself did neither:

===============================================  ===========================  ==========================
Release goes ahead of the event when             One-beat seeds, no bubble    Two-beat seeds at 600
===============================================  ===========================  ==========================
never (the loop before this change)              100 of 100 (run 223)         4 of 12
two or more beats are in the bank's places       34 of 100                    100 of 100
four or more beats are in the bank's places      not run                      3 of 12
it has two beats                                 100 of 100                   100 of 100
===============================================  ===========================  ==========================

The last rule is kept: a release of two beats goes ahead of the ingress event
and of a waiting replay arrival. Such releases reach a bank at most every
other cycle, so they cannot hold its next event the way a burst of one-beat
releases could. The release buffer tells the loop whether its next release
has two beats (``candidate_pair``).

The places in use were measured again on a copy with 16 places, from the
lead-in to the end of the measured stretch (run 285, seeds 1 to 20): at
most 3 in any bank with one-beat releases (3 with the beat passed on) and 5
with two-beat releases (6 with the beat passed on), so eight places still
hold ``rel_ready`` steady. The bank loop model lets a waiting release count
as one of two beats in any cycle, and its seven runs give their verdicts
again (run 286). ``make check-workload-seeds`` now runs both workloads on
seeds 1 to 100, and every seed of both passes (run 287). CI passed in a
fresh clone of ``7eac2fc`` (run 290), and again in one of ``385f57c``
with the flow changes below (run 305). ECO 1's patch of the tag loop applies
to the mended loop unchanged, with new line numbers.

Layouts on the mended RTL
-------------------------

Both partitions were laid out again: the order partition on the ring node's
mend (run 282) and the bank on both mends (run 284). The bank's global route
had no overflow and +2.8 ps of setup, and its final stage read +11.6 ps and
hold +4.5 ps in the flow's reading.

The order partition's first whole run failed on three port budgets and four
hold endpoints (run 291):

.. code-block:: text

   fail output_setup/func/SS: -0.011979 ns, u_replay.desc_q[54]$_DFF_P_/QN to rpl_desc[54]; 3 of 97 endpoints miss
   fail hold/func/FF: -0.003114 ns, u_lists.execute_desc[32]$_DFFE_PP_/QN to g_channel[3].u_channel.read_pointer[0]$_SDFFE_PP0P_/SI

Sign-off counts the output budgets from the register nearest the mean
clock arrival at SS on routed parasitics, whose clock came at 268.2 ps,
while the flow's reading took one at 282.7 ps, so the flow read +2.5 ps
where sign-off read -12.0 ps. The flow has no hold stage after the route for
this partition. Two changes went into ``route-order`` (run 293): the
threshold swap keeps 25 ps of setup in the flow's reading
(``VT_SWAP_TARGET_PS``), which took 72 cells one flavour faster, and the ECO
flow's hold stage runs after it. The next whole run passed setup but failed
hold on three macro write-data pins by up to 2.2 ps (run 294), whose drivers
are RVT hold buffers with no slower flavour. The hold stage now moves the
nearest cell on the short path that has a slower flavour and keeps its
setup, here the launching flop (run 295, 23 endpoints, none short after).

======================  ==========  ==========  ==========  ==========
Order partition         Setup (ps)  Hold (ps)   Run         Verdict
======================  ==========  ==========  ==========  ==========
first layout            -12.0       -3.1        291         FAIL
25 ps swap, hold stage  +12.1       -2.2        294         FAIL
hold along the path     +12.1       +3.4        297         PASS
======================  ==========  ==========  ==========  ==========

Run 297 gave **SIGNOFF PASS**, 27 checks: shift setup +514.1 ps, port skew
16.5 ps, clock pins 57.6 ps at TT, IR drop 0.37%, 23.1 mW. Its own checks
passed (run 300): 4,469 and 321 flops shifted, start utilisation 49.6%, 60
SLVT cells, reset assertion met.

The bank's whole run failed on one clock pin alone (run 298):

.. code-block:: text

   fail slew/func/TT: 84.461 ps (at most 60), u_context.g_entry[1].g_last.data[460]$_DFF_P_/CLK; 1 of 9038 pins over

The tree left that register on a branch net that drives twelve leaf
buffers, so its pin sees the slew of the whole branch. The clock slew stage
took its driver to SLVT, which gained only 1.2 ps. A stage after the tree
(``flow/scripts/clock_sinks.tcl``) now moves every register pin on such a
net to the nearest leaf net of the branch, six pins on run 284's tree (run
303, outside make), and the bank was laid out again with it (run 302): global route with no overflow,
+5.0 ps setup and +5.0 ps hold in the flow's reading. Its worst clock pin
fell to 27.0 ps, and the whole run gave **SIGNOFF PASS**, 27 checks (run 307):

==========================  ==============  ==============
Bank                        Run 298         Run 307
==========================  ==============  ==============
setup at SS                 +14.4 ps        +11.4 ps
hold at FF                  +4.6 ps         +3.9 ps
shift setup at SS           +488.6 ps       +485.3 ps
worst clock pin at TT       84.5 ps         27.0 ps
port skew                   26.2 ps         26.2 ps
IR drop                     1.09%           1.08%
verdict                     FAIL            PASS
==========================  ==============  ==============

Its own checks passed (run 308): 8,710 and 313 flops shifted, start
utilisation 45.8%, 84 SLVT cells of 39,104, reset assertion met.

ECO revisions
-------------

ECO 2's patch generator read 2,021 changed sinks on the new order base
(run 292), where the RTL change explains 84. Two twin registers (same cell,
clock and inputs) kept different names in the two synthesis runs
(``execute_list[5]`` in the base, ``execute_bank[1]`` in the ECO netlist),
and colour refinement cannot split twins, so neither pair matched and every
cone that reads them looked changed. A class that holds one group of twins
on each side is now paired off, and a self-test case of twins under other
names fails on the earlier generator. ECO 2 then read 84 changed sinks and
took 73 points, all 5,309 sinks proved, and its layout added 279 gates and
26 flops, 40 of them on spares, and routed clean (run 296). Its numbered new
flops now carry numbers that this synthesis gave (``eco2_39510_``), so the
frozen check's exception names the prefix. Its whole run gave **SIGNOFF PASS**, 29 checks,
with 288 cells added and none moved against 487 allowed, setup +13.4 ps and
hold +3.8 ps (run 304).

ECO 1 on run 284's bank read 238 changed sinks, as before, but took four
attempts of 43 to 113 points with sinks left unproved, and was stopped
after 55 minutes when the bank was laid out again (run 299). The generator
before its twin change gave the same first attempt on those netlists, 71
points with 30 not proved (run 306), so the new bank netlist, not that
change, asks for the extra points. Run 280's
frozen failure on its new pass-stage flop is answered by an exception in
the ECO configuration, which no run has yet used.

What was not run
----------------

The top was not laid out on this RTL: the partitions' layouts and
sign-off took the session, and the top's detailed route and hold route take
about 135 minutes each on 12 threads. ECO 1 has no layout on the bank of run
302.
The message model was not run again, because the two-beat rule is inside the
bank loop.
