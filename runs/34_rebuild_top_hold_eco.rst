The partitions rebuilt twice, and the top laid out on the mended RTL (runs 320 to 334)
======================================================================================

The machine was replaced twice, each time with an empty build folder.
Both times the partitions were laid out again from the checkout with
``make -j2 handoff-bank handoff-order``, and both times the global route,
the detailed route's passes, the bank's hold ECO and the final stage gave
the figures of the signed-off layouts (runs 302 and 295) to the last
digit. The top was started after them each time.

The partitions (runs 320, 323, 325 and 327)
-------------------------------------------

Run 320 is ``make -j2 handoff-bank handoff-order`` at commit ``6e910a0``
and run 327 the same target at ``569e539``, each from an empty build
folder, the bank on 8 threads and the order partition on 4 beside it. The
two runs gave the same counts and readings, and both equal runs 302 and
295:

.. code-block:: text

   order partition   16_detail_route  violations after each pass: 12,050, 2,201, 1,913, 353, 81, 32, 9, 2, 0
                     17_final         flow's reading: setup +26.60 ps, hold +2.99 ps
   bank              16_detail_route  violations after each pass: 21,076, 3,851, 3,160, 207, 19, 1, 0
                     16_eco           702 cells swapped, 152 new cells on 304 nets, 37,797 nets routed again;
                                      violations after each pass: 22,569, 2,574, 1,572, 132, 10, 2, 2, 0
                     17_final         flow's reading: setup +15.44 ps, hold +2.00 ps, 12,215 um2

Run 320 took 130 minutes (the order partition's detailed route 65.8, the
bank's 47.1 and its hold ECO 52.6), run 327 117 minutes (57.9, 41.5 and
53.1).

``signoff run --record`` of the order partition (run 323, 4 jobs) and of
the bank (run 325, 3 jobs) on run 320's layouts gave
SIGNOFF PASS with every figure of runs 297 and 307, and the figures file
did not change:

.. code-block:: text

   SIGNOFF PASS acs_order: 27 checks; setup +12.1 ps, hold +3.4 ps, shift setup +514.1 ps,
                3,626 um2, 24,539 placed cells, 22,571 synthesised, 23.1 mW, IR drop 0.37%
   SIGNOFF PASS acs_bank:  27 checks; setup +11.4 ps, hold +3.9 ps, shift setup +485.3 ps,
                6,218 um2, 39,104 placed cells, 31,504 synthesised, 41.4 mW, IR drop 1.08%,
                clock pins 27.0 ps at TT

Run 330 is ``signoff run signoff/acs_order.toml -j 2 --out
build/signoff_work/signoff/acs_order`` and run 331 the same for the bank,
both on run 327's layouts beside the top's route, so that the top's levels
check has the partitions' whole runs on these GDS files: SIGNOFF PASS for
the order partition, with its record check passing on every figure of
``runs/signoff.csv``, and the same for the bank.

ECO partitions (runs 326 and 329)
---------------------------------

Run 326 (``make eco-sources``, ``make eco-order`` and ``make eco-bank``
on run 320's partitions) ended with the machine in ECO 2's route. Run 329
is the same targets on run 327's partitions, at the lowest priority beside
the top. Both patches repeated runs 296 and 313: ECO 2 took 73
rectification points in its fourth attempt, routed with 2,495, 400, 332, 4,
2, 2 and 0 violations and read setup +25.69 ps and hold +3.06 ps in its
final stage; ECO 1 took 24 points with every sink proved equal in its
tenth attempt (68 minutes on one core), routed with 23,137, 2,508, 1,523,
71, 17, 15, 15 and 0 violations (75.0 minutes) and read setup +10.19 ps,
hold +3.11 ps and 12,233 um2.

The top (runs 324 and 328)
--------------------------

Run 324, ``make route-all`` at ``569e539``, was in the top's detailed route
when the machine was replaced. Run 328 is the same target after run 327,
on 12 threads, with the machine to itself but for the runs at the lowest
priority named above:

.. code-block:: text

   1_synth           18,983 cells of the top's own logic                            0.3 min
   placement stages  floorplan to detailed placement                              10.0 min
   14_cts            flow's reading: setup +25.71 ps, hold -6.10 ps                 7.2 min
   15_global_route   0 overflow; setup +6.14 ps, hold -53.45 ps (flow's reading)   40.9 min
   16_detail_route   violations after each pass: 26,537, 6,443, 4,715, 491, 125,
                     35, 25, 21, 21, 0                                             97.6 min
   16_repeaters      30 two-pin nets over 95% of the slew limit, 19 buffers;
                     382 port registers take their clock one level up,
                     5 clock leaves split, 88 clock nets lose their wires            2.0 min
   16_eco            7 cells swapped for 15 ps of setup margin;
                     2,499 new hold cells on 4,710 nets, 45,085 nets routed again;
                     violations after each pass: 29,820, 4,849, 3,192, 892, 377, 230,
                     87, 49, 21, 20, 10, 10, 1, 1, 0                              122.7 min
   16_slew           70 drivers swapped                                             1.1 min
   16_vt             before: setup -45.23 ps, hold -26.56 ps (flow's reading);
                     102 cells swapped, 605 SLVT of 42,136; setup +8.82 ps           1.1 min
   16_close          in sign-off's reading: hold at FF -26.6 ps at 70 endpoints
                     before any swap; 13 clock buffers and 678 data cells swapped,
                     then 83 cells one flavour slower in three rounds;
                     after: hold at FF -16.1 ps at 17 endpoints, 1,278 SLVT of 42,136,
                     5 input pins over the slew limit at SS (_20026_/B1, _20023_/B1,
                     _20032_/B1 and place_request[28] of two AXI read places),
                     127 clock pins over 60 ps at TT                                 8.9 min
   17_final          flow's reading: setup +34.40 ps, hold -16.38 ps                 1.4 min
   18_gds                                                                            0.7 min

The run ended at 13:11 after 294 minutes, with the top's GDS on this RTL.
The top's global route read +6.14 ps of setup where run 309's read +10.4
from a tree stage with the same reading, so that stage does not repeat.
The hold ECO stage took 26.3 GB in its second pass, with the runs beside
it at the highest out-of-memory score, and its route needed 15 of its 30
passes. Its detailed route ended its tenth and last pass with no violation
left, as run 309's did.

The closure stage left the top short of hold at FF, of the data slew limit
at five pins and of the clock slew limit at 127 clock pins, the same kinds
of miss as run 211 on run 208's layout, where the named ECO stage
(``flow/acs/clock_fix.tcl``) had mended them on run 163's route.

The ECO revision's top (runs 333 and 334)
-----------------------------------------

``make eco-top`` on run 328's top and run 329's partitions (run 333)
found 6,392 registers in the base database and 6,369 in the ECO netlist,
all matched, with 0 changed sinks and 0 rectification points, so the ECO
top is the base top's database copied with a GDS that merges the ECO
partitions. ``make check-eco-top-unchanged`` passed (the two databases and
DEF equal byte for byte). ``signoff run signoff/acs_eco.toml --only
frozen`` (run 334, after ``make eco-design-acs``; a first start without it
stopped on the missing design file) stopped again with "frozen.start is
the final layout itself", so the 'tool:' row stands.

The top's sign-off (run 332)
----------------------------

``signoff run signoff/acs.toml --record -j 14`` at commit ``a15af22``
started on run 328's layout at 13:11;
it ended at 14:05 after 54 minutes:

.. code-block:: text

   PASS  lock, size, structure, equiv, design, bench (16 items), rtl, coverage,
         placement, gatesim (24 items), mutants, grid, crossings, lvs, macros,
         drc (1,182 s), power, parasitics, corners
   FAIL  electrical  11 of 13 items: slew/func/SS and slew/shift/SS, 5 pins over,
                     worst _20026_/B1 346.7 ps and _20023_/B1 337.5 ps (at most 320)
   FAIL  slack       34 of 36 items: hold/func/FF and hold/shift/FF -16.1 ps,
                     u_crossbar.pair_payload[405] to u_release.credits[6]/SI,
                     17 endpoints, 73.6 ps in all
   FAIL  clocks      11 of 16 items: port skew 102.8 ps at SS (79.6 at TT, 68.0 at FF)
                     against 58.8 at u_axi.claimed[0]; clock-pin slew at TT in both modes,
                     127 of 6,346 pins over 60 ps, worst 86.8 ps at u_crossbar.pair_valid[1]
   PASS  constrained, exceptions, sdc, ir, routing (3,265 s), levels
   FAIL  goals       die_width_um 466.56 (at most 464.41), die_height_um 352.08
                     (at most 349.93), die_area_um2 1.6427e+05 (at most 1.625e+05)
   SIGNOFF FAIL acs: 25 passed; failed: slack, clocks, electrical, goals (14:05)

Setup passed in both modes; the worst path in its reports reads +6.5 ps
(shift mode at SS, from u_bank3 to u_crossbar.pair_payload[657]) and
+64.1 ps in the functional mode. The hold and slew misses are those that
the closure stage reported. The die size that the goals read is 2.16 um
larger in each direction than the floorplan's outline; its cause was not
looked into. Synthesised cells 18,978, power 203.6 mW; the run wrote its
figures to ``runs/signoff.csv``.

What was not run
----------------

The top's own checks (flat timing, reset assertion) were not run on run
328's layout and stand as they were on the earlier RTL's layouts. CI was
not run on these landings by hand; the code is that of ``569e539``, whose
CI passed (run 322), and they change documents only.
