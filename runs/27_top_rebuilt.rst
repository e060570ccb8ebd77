The rebuilt top routed, and the partitions on the new bench
============================================================

The top was routed to its end on the rebuilt global route of run 193, with
the flow as committed (run 199). The routed database does not take the
top's scripted ECO stage, whose names belong to another route, and without
that stage the closure leaves hold and clock-pin slew short (run 208), so
this layout is not the signed-off one of run 170 and is not signed off.

Route of the rebuilt top (runs 199 and 208)
-------------------------------------------

``make route-top`` at commit ``5088ecd`` took the global route of run 193 as it stood (its stamp
was up to date) and went on at 12 threads:

.. code-block:: text

   16_detail_route  25,402 violations after the first pass (as in run 193), 0 after the last   134.8 min
   16_repeaters     28 two-pin nets over 95% of the slew limit, 18 buffers; 380 port registers
                    take their clock one level up (run 163: 7), 5 buffers for late registers,
                    4 leaves split, 75 clock nets lose their wires
   16_eco           1,162 endpoints short of hold (worst -53.9 ps), 1,884 hold buffers;
                    8 violations after the tenth pass (7 M2/M3 spacing on clock nets whose
                    non-default rule the global route dropped, 1 short)                      134.2 min
   16_slew          82 drivers one flavour faster
   16_vt            flow's reading: setup +10.70 ps, hold -78.59 ps, nothing to swap
                    (run 163: +35.83 ps, -55.84 ps)
   16_fix           failed: "clk_split_port_1 or clk_split_port_3 is not on
                    clknet_leaf_25_clk_registers_south_net"

The ECO stage (``flow/acs/clock_fix.tcl``) names the nets, buffers and
short hold inputs of run 163's route and checks each of them before it
changes anything. On this route the repeater stage put ``clk_split_port_2``
and ``clk_split_port_4`` on the long leaf, not ports 1 and 3, so the stage
stopped as written. Its edits answer one route's misses and do not carry
over to another.

``make route-top CLOCK_FIX=`` leaves that stage out, and the closure stage
then follows the threshold swap (run 208):

.. code-block:: text

   16_close  sign-off's reading at SS before: setup +23.93 ps
             hold at FF -42.8 ps at 67 endpoints before any swap
             194 clock pins over 57 ps at TT; 6 port registers over 50 ps after the mean (787.4 ps)
             10 clock buffers and 597 data cells swapped, 59 cells one flavour slower for hold
             after: setup +5.00 ps, hold at FF -33.4 ps at 10 endpoints (1,111 SLVT of 40,781 cells),
             3 input pins over the slew limit at SS, 151 clock pins over 60 ps at TT
   17_final, 18_gds  done

Against run 163, the same stages on run 160's route, this route has 54
times as many late port registers, hold at FF 18.4 ps worse in sign-off's
reading before the swaps (-42.8 against -24.4 ps) with three times as many
endpoints short, and 151 slow clock pins after the swaps against 4. Most of the late registers
sit on the gated branches of the ingress queues and of the AXI read unit's
place registers (``clknet_0_u_ingress.g_bank[1].u_queue.g_entry[1].entry_clk``,
up to 76.2 ps after the mean). The closure stage has no wire to change, so
it cannot take these up. The route differs from run 170's from its global
route on, for the cause that runs/25_rebuild.rst leaves open, and the stages
after it were fitted to that one route.

Whole sign-off of the rebuilt top (run 211)
-------------------------------------------

``signoff run signoff/acs.toml -j 10`` on run 208's layout, at commit
``393394a``, without ``--record``:

.. code-block:: text

   SIGNOFF FAIL acs (not signed off): 21 passed; failed: routing, power, ir, lvs, slack, clocks,
                electrical, levels, record
   FAIL  slack        hold/func/FF: -0.033383 ns, axi_rvalid to u_axi.r_port_valid$_DFF_P_/D; 10 of 15878 endpoints miss
                      hold/func/TT: -0.002545 ns, u_crossbar.pair_payload[994]$_DFF_P_/QN to u_crossbar.pair_payload[1009]$_DFF_P_/SI
   FAIL  clocks       port_skew/func/SS/clk: 0.093357 ns (at most 0.0588), u_axi.w_empty$_SDFFE_PP1P_/CLK; 4 of 1673 over
                      slew/func/TT: 99.673 ps (at most 60), u_axi.send_select[0]$_SDFFE_PP1P_/CLK; 151 of 6344 pins over
   FAIL  electrical   slew/func/SS: 3 pins over; worst _19565_/B1 0.3405 ns (at most 0.32)
   FAIL  routing      Metal_Spacing/M3: VSS and scan_enable_0_304; Short/M2: _10414_ and
                      clknet_0_u_axi.u_read.g_bank[2].g_place[0].place_clk
   FAIL  lvs          1 short: _10414_ to clknet_0_u_axi.u_read.g_bank[2].g_place[0].place_clk
   ERROR power, ir, levels  macro.report: there is no file build/signoff_work/signoff/acs_bank/report.json

Setup passes at every corner, and so do the function groups (bench,
mutants 26 of 30, coverage, gate-level runs, equivalence), the grid, DRC
in its windows and the crossings. The hold, port skew and clock slew
misses are the ones that the ECO stage answered in run 166: the same
registers (``u_axi.r_port_valid``, ``u_axi.send_select[0]``,
``u_axi.w_empty``) on the same long leaf, and two of the same scan links.
The routing and LVS failures are two of the hold ECO route's eight
violations, which no later stage routes again. Power, IR drop and the
levels check read the partitions' whole runs from the folders that
``make signoff`` gives them; on this machine the partitions only had
``--release`` runs in other folders, so these three could not run.

The ECO stage on the rebuilt route (run 213)
-------------------------------------------

The misses of run 211 sit at the registers and scan links that the ECO
stage lists, so the stage now finds the split buffers on the long leaf
rather than by number: the easternmost goes and gives its registers to the
new buffer, and the others move to the net above. On run 163's route that
is ``clk_split_port_1`` and ``clk_split_port_3`` as before (read from run
163's record; that database is gone, so this was not run there). On a copy
of run 199's ``16_vt.odb``, outside make, at 12 threads:

.. code-block:: text

   clock_fix: clk_split_port_2 goes, 1 split buffers move up: clk_split_port_4
   clock_fix: 3 port registers under clk_fix_1 at 263.16 46.98 on clknet_3_3_0_clk_registers_south_net
   clock_fix: clk_split_port_4 on clknet_3_3_0_clk_registers_south_net
   clock_fix: 11 hold buffers
   clock_fix: ctx_data\[1672\], 32.4 um of guides, repeater at 376.20 288.35
   clock_fix: 27 nets routed again
   [INFO DRT-0199]   Number of violations = 1262.     (first pass; run 166: 338)
   [INFO DRT-0199]   Number of violations = 1101.     (second pass; run 166: 251)

The new buffer lands where run 166 put it. The first try was killed by the
kernel for memory at 26 GB, while the top's whole sign-off ran beside it on
the 47 GB machine. The second try's route fell by only 13% in its second
pass, at about 13 minutes a pass, and was stopped there, since its ten
passes would not have ended within the session. The router's violations
on the changed nets were not read, so the stage's result, the closure after
it and a sign-off of that layout are not known.

Flat timing on the rebuilt top (run 212)
----------------------------------------

``make check-flat`` on the rebuilt top with the rebuilt partitions reads
worse than on run 170's layout (run 190):

.. code-block:: text

   func slow:  setup -44.7 ps, TNS -189.9 ps, 18 failing endpoints, crossing setup -22.1 ps
   func fast:  hold -16.5 ps, 9 failing endpoints
   shift fast: hold -16.5 ps, 9 failing endpoints
   slew: 2,255 pins over 320 ps at SS and 1,581 at FF (worst u_bank0/hold10125/A, 1,233.1 ps)
   unjoined port nets 0, every partition 100.00% annotated

=============================  ==================  ==================
Flat reading                   Run 190 (run 170)   Run 212 (run 208)
=============================  ==================  ==================
Setup at SS, func              -12.9 ps, 2         -44.7 ps, 18
Hold at FF                     +0.4 ps             -16.5 ps, 9
Pins over the slew limit, SS   2,269               2,255
=============================  ==================  ==================

The ECO revision's top (runs 209 and 210)
-----------------------------------------

``make eco-top`` on this layout found no rectification point again (6,367
registers matched, 0 new), copied the base top's database and merged the
ECO partitions' GDS, and ``make check-eco-top-unchanged`` passes (run 210).
Sign-off's frozen check, tried again with ``--only frozen`` (run 209),
stops as before:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 53 s
           error run: frozen.start is the final layout itself

The pending row keeps its reason and takes run 209. The whole run of the
ECO revision was not started on this layout, since its base misses hold.

Partitions on the new bench (runs 204 to 207)
---------------------------------------------

The bench gained a ring test after the partitions' release runs of the
rebuild (runs 194 and 195), and every level's bench is the top's, so the
partitions were run again with ``--release`` on the same layouts, in both
revisions. All four pass, and the record check finds every figure that the
earlier runs recorded.

.. code-block:: text

   run 204  SIGNOFF PASS acs_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            PASS  record       22 of 22 items passed
   run 205  SIGNOFF PASS acs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            PASS  record       22 of 22 items passed
   run 206  SIGNOFF PASS acs_order_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
            PASS  record       23 of 23 items passed
   run 207  SIGNOFF PASS acs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
            PASS  record       23 of 23 items passed

All four ran at commit ``3c4fd66``, at ``-j 2`` and the lowest priority beside the top's route.
