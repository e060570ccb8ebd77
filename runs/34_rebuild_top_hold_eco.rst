The partitions rebuilt twice, and the top's hold ECO route (runs 320 to 331)
============================================================================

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
                     violations after the first two passes: 29,820, 4,849;
                     in its third pass when this record was written

The top's global route read +6.14 ps of setup where run 309's read +10.4
from a tree stage with the same reading, so that stage does not repeat.
Run 328's hold ECO stage took 26.3 GB in its second pass; the kernel would
have ended the runs beside it first, which ran with the highest out-of-memory
score. Its detailed route ended its tenth and last pass with no violation
left, as run 309's did.

What was not run
----------------

The top's hold ECO route had not ended when these records were written,
so its threshold swaps, closure stage, GDS and sign-off on this RTL have
no result yet, and neither has the ECO revision's top (``make eco-top``)
or its 'tool:' row. The top's own checks (flat timing, reset assertion)
stand as they were on the earlier RTL's layouts. CI was not run on this
landing by hand; the code is that of ``569e539``, whose CI passed (run
322), and this landing changes documents only.
