ECO 1 on the mended bank, and the top's route on the mended RTL (runs 309 to 319)
==================================================================================

ECO 1 was laid out on the bank of run 302, the bank that run 307 signed
off. Its patch generator needed more attempts than it allowed, and the final
stage's fill did not return on its database; both are mended in the flow.
The top was started on the mended RTL; its hold ECO stage was killed by
the kernel for memory, and it was started again and had not finished when
these records were written.

ECO 1's patch (runs 310 and 311)
--------------------------------

``make eco-sources`` and ``make eco-bank`` at commit ``d07c7fb`` (run 310)
read 238 changed sinks, 237 of them found by proof, as run 299 had on run
284's bank. The attempts went as follows:

.. code-block:: text

   attempt 1   71 points, 136 nets reused, 30 of them not proved equal
   attempt 2   43 points,  96 nets reused, 13 not proved
   attempt 3  113 points, 299 nets reused, 42 not proved
   attempt 4   62 points, 249 nets reused,  2 not proved
   attempt 5   62 points, 250 nets reused,  2 not proved
   attempt 6   62 points, 248 nets reused,  0 not proved;
               10,784 sinks compared by proof after the patch, 469 not proved equal,
               445 sources left out of the next attempt
   attempt 7   10 points,  23 nets reused,  0 not proved; 14 sinks not proved equal,
               which take their eco cone whole in the next attempt
   attempt 8   24 points,  67 nets reused, 11 not proved
   cones: FAIL, sinks still differ after 8 attempts            59.8 min

Each attempt either proved every sink or narrowed the next one, so the
limit, not the search, ended the run. The generator now allows 16 attempts
(commit ``815847c``). With that, run 311 went on past the eighth:

.. code-block:: text

   attempt 9   24 points, 64 nets reused, 1 not proved
   attempt 10  24 points, 63 nets reused, 0 not proved;
               10,784 sinks compared by proof after the patch, 0 not proved equal
   the written patch on the database netlist: 10,784 sinks, 0 not proved equal
   new gates: 219 (208 copied from the new netlist, 11 over old values), 63 nets reused
   registers: 9,059 in the database, 9,029 in the new netlist, 9,026 matched, 3 new   59.9 min

The ECO stage copied in 219 gates and 3 flops, swept 26 dead cells and took
24 spares; the three new flops sit on spares, the pass stage
(``u_context.stage_passed``) among them. It reported 217 cells added, 4
moved, 27 resized and 26 removed, with 571 nets to route again.

ECO 1's layout (runs 311 and 313)
---------------------------------

Every signal net of the bank was routed again (its route stage for ECO 1):

.. code-block:: text

   16_route   violations after each pass: 23,137, 2,508, 1,523, 71, 17, 15, 15, 0    63.1 min
   16_slew    1 driver one flavour faster
   16_vt      849 cells swapped in three passes, 318 SLVT of 39,182
   16_hold    0 endpoints short of hold at FF
   17_final   stopped after 40 minutes in fill

The final stage's ``filler_placement`` did not return. ``gdb`` showed it
inside one ``dbInst::create``, in the lookup of the instance name table,
with no growth of memory. Scratch sessions gave the same on ``16_hold.odb``
and on ``16_vt.odb``, while the same call on the base bank's routed
database placed its fillers in 0.7 s, and a fresh database read from the
DEF of the same ``16_hold.odb`` placed 155,675 fillers in 0.6 s. Name
lookups of 400,000 names on the ECO databases all returned. The ECO
databases descend from the base's final database, whose 156,302 fillers the
ECO stage removes; the cause inside the database was not found. The bank's
ECO flow now writes the routed database as DEF and reads it into a fresh
database ahead of the final stage (``flow/eco/fresh.tcl``, commit
``c0806b0``). The stage fails where the counts of instances, nets or pins
differ from the routed database, or a net is left unrouted; run 315 gave it
the base's final database as the reference, and it failed with 198,775
instances against 42,665.

Run 313, ``make eco-bank`` with that stage, took the stages before it as
they stood:

.. code-block:: text

   16_fresh   instances 42,665, nets 39,383 and pins 1,729 before and after       0.1 min
   17_final   flow's reading: setup +10.19 ps, hold +3.11 ps, 12,233 um2          1.0 min
   18_gds, hand-off views (one corner a session)                                 3.1 min

The order partition's ECO flow does not take the stage; its stamps are
unchanged.

Sign-off of ECO 1 (runs 314 and 317)
------------------------------------

``signoff run signoff/acs_bank_eco.toml --record -j 5`` on run 313's layout
(run 314) failed its frozen check on one item alone: the exception for a
new pass-stage flop on the clock tree, ``u_context.stage_passed*``, named no
change. On this bank the patch's three new flops, the pass stage among
them, sit on spare flops that the tree already clocks, where on run 270's
bank the pass stage was a new flop. The run was stopped there. With the
exception taken out (commit ``179dd1a``), the whole run gave (run 317):

.. code-block:: text

   SIGNOFF PASS acs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack      setup/func/SS +12.0 ps (u_loop.enter_desc[20] to u_slots.outstanding[3][3])
              output_setup/func/SS +6.2 ps (spare_28_9, now ctx_unlocked's register, to ctx_unlocked)
              hold/func/FF and hold/shift/FF +3.8 ps (rls_data[40] to u_release.u_beats.port_data[40])
              setup/shift/SS +490.6 ps
   clocks     slew at TT 27.6 ps, 0 of 9,038 pins over 60; port skew 27.0 ps of 58.8
   goals      217 cells added, 4 moved: 221 of 782
   figures    31,764 synthesised cells, 39,296 placed, 6,236 um2, 41.4 mW, IR drop 1.09%

The run took 20 minutes on five cores beside the top's route.

The top on the mended RTL (run 309)
-----------------------------------

``make route-all``, started at commit ``9da267c``, found both partitions' layouts
and hand-off views up to date (runs 302 and 295) and laid out the top at
12 threads; its route stages started after commit ``d07c7fb``. Its stage for ECO edits named by run 163's route
(``flow/acs/clock_fix.tcl``) is now left out by default, as run 208 left
it out (commit ``d07c7fb``); ``CLOCK_FIX=flow/acs/clock_fix.tcl`` puts it
back, and it ran in the top's route at commit ``3c115de`` (run 170), on
the route whose names it holds.

.. code-block:: text

   1_synth           18,983 cells of the top's own logic                            0.5 min
   placement stages  floorplan to detailed placement                              11.0 min
   14_cts            flow's reading: setup +25.7 ps, hold -6.1 ps                  6.9 min
   15_global_route   0 overflow; setup +10.4 ps, hold -53.5 ps (flow's reading)     31.3 min
   16_detail_route   26,728 violations after the first pass, 0 after the last       93.3 min
   16_repeaters      24 two-pin nets over 95% of the slew limit, 16 buffers;
                     570 port registers take their clock one level up (run 208: 380),
                     5 clock leaves split, 126 clock nets lose their wires            2.3 min
   16_eco            2,429 new hold cells on 4,589 nets, 45,084 nets routed again;
                     killed by the kernel for memory after 18.1 min, at 80% of the
                     router's first pass (21,386 violations, 25.3 GB)

From 00:35 the top ran on 7 of the 15 cores, so that ECO 1's route on the
other 8 was not slowed; its thread count stayed at 12. The hold ECO
stage's route took 25.3 GB while ECO 1's route and CI's compiler (run 312)
ran beside it on the 47 GB machine, and the kernel ended it at 00:53. Its
log showed no sign of that; the stage's exit (-9) was seen two hours later.
Run 319 is ``make route-top`` again, alone on the machine, from that stage
on; it was running when these records were written. The figures of run
309 after the global route are in the table of runs; the detailed route's
setup and hold were not read.

What was not run
----------------

The top's hold ECO route, threshold swaps, closure stage, GDS and sign-off
on this RTL were not run to their end within the session (run 319 was
left running), so neither revision of the top has a result on it, and the top's own checks (flat
timing, reset assertion) stand as they were on the earlier RTL's layouts.
The ECO revision's top (``make eco-top``) and its 'tool:' row need the
routed top. The partitions' own checks were not run again on ECO 1's
layout.

CI passed in fresh clones of ``815847c`` (run 312), ``c0806b0`` (run 316)
and ``179dd1a`` (run 318).
