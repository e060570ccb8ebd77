Bank memory clocks, port budgets and hold on the routed wires (runs 116 and 117)
===============================================================================

Run 109 left the bank with three misses: eight clock pins over 60 ps of slew
at TT, setup at SS -7.8 ps on the ``rpl_slot`` inputs and hold at FF
-13.6 ps on 59 endpoints into the context queue's second entry. Each had its
own cause.

Memory clock pins
-----------------

The tree stage cuts the memories off the tree and joins each one's clock pin
to the leaf of the nearest flop (``flow/scripts/cts.tcl``). The kit's views
give every memory clock pin 25 fF, more than a leaf's ten flops together.
Every pin over the limit sat on a leaf that had taken a memory: leaf 100 with
the tag regfile's ``wclk`` and ``rclk`` (``u_slots.outstanding`` at 83.7 ps),
leaf 111 with line RAM 2 (``spare_17_9`` at 75.9 ps), and the memory pins
themselves at 51 to 68 ps.

The bank's global route stage (``flow/acs_bank/groute.tcl``) now gives every
memory clock pin a BUFx12 of its own beside the pin, fed from the net that
fed its leaf's buffer, so the memory keeps about the insertion delay of the
flops around it. The six new buffers move no other cell by more than 0.9 um.

Port budgets read before the wires
----------------------------------

The SDC counts each port budget from the register nearest the mean clock
arrival, and picks that register when it is read. ``open.tcl`` reads the SDC
before any wire is estimated, so every stage of the flow timed the ports from
a register chosen on cell delays alone. On run 100's layout that was
``spare_24_9`` (345.1 ps at SS), while sign-off, which reads the SDC after
its extraction, chose ``u_release.u_beats.g_entry[1].data[278]`` (368.6 ps).
The flow therefore read input setup 23.5 ps more kindly than sign-off and
input hold at FF about 30 ps more harshly. The clock tree and global route
stages gave ``rpl_slot[1]`` four hold buffers on that reading, and sign-off
found the path 7.8 ps short of setup.

The bank's global route stage now reads only the clocks before the route, so
that the router still knows the clock nets, and the SDC after the route's
parasitics. The hold ECO reads it after the extracted SPEF in the same way.
The shared stages keep their order, since the order partition is signed off
on them.

========================================  ===================  ===================
Global route, SS and FF (flow reading)    Run 100              Run 116
========================================  ===================  ===================
Port budget register                      chosen on cell       chosen on the
                                          delays alone         route's parasitics
Hold buffers added by the repair          252                  60
Setup before repair                       +0.3 ps              -5.2 ps
Setup after the incremental route         +12.3 ps             -3.1 ps
Hold after the incremental route          -1.9 ps              +5.0 ps
Overflow                                  0                    0
========================================  ===================  ===================

The setup figure fell because the flow now reads the input ports as sign-off
does. The worst path is ``rpl_desc[33]`` into the replay entries, still
behind the tree stage's hold buffers.

Hold on the routed wires
------------------------

The gated leaves of the context queue's second entry hang off a branch
buffer up to 80 um away (``clkbuf_3_3_0`` at y = 115.6 um feeds leaves at
y = 190 to 197 um). Those leaves took their clock 30 ps after the entry's
other leaves at FF, and the wire's delay moved between routes: run 100's
scan links into them read +5.0 ps after the repair, -6.8 ps on the rerouted
global route and -13.6 ps at sign-off.

``route-bank`` now runs the hold repair on the routed database
(``flow/scripts/eco_hold.tcl``). It extracts in a session of its own, reads
the SDC after the SPEF, swaps cells with less than 15 ps of setup slack to
a faster threshold, repairs hold with a 5 ps margin with every standing cell
locked, and routes every signal net again from its guides, keeping the clock
nets' wires so that the clock that the repair read stays. The clock-leaf
split of runs 113 to 115 is gone, since the memory buffers took away its
cause.

.. code-block:: text

   eco: port budgets from u_release.u_beats.g_entry[0].data[255]$_DFF_P_/CLK (clk)
   worst slack min -6.11
   eco: 320 cells swapped for 15 ps of setup margin, 109 SLVT of 39450
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 99 new cells on 198 nets, 38341 nets to route again

Run 116 (``make handoff-bank``, 8 threads) then gave:

=======================================  ========================================
Stage                                    Result
=======================================  ========================================
global route                             4.1 min, no overflow
detailed route                           43.3 min, 0 violations after 8 passes
                                         (19,729, 3,366, 2,641, 79, 9, 8, 8, 0)
hold repair and route again              60.5 min, 0 violations after 9 passes
                                         (22,119, 2,428, 1,506, 66, 19, 18, 18,
                                         2, 0)
threshold swap                           8 cells, 114 SLVT of 39,549
final stage (flow reading)               setup +0.2 ps, hold +1.5 ps
=======================================  ========================================

The final stage's figures are in the old reading (the shared ``finish.tcl``
and ``vt_swap.tcl`` read the SDC before the wires), so only sign-off judges
this layout.

Sign-off on run 116 (run 117)
-----------------------------

``signoff run signoff/acs_bank.toml -j 4 --record`` on run 116's layout, both
modes, SS, TT and FF:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 615 s
           fail slew/func/SS: 4 pins over; worst u_release.u_beats.g_entry[0].data[52]$_DFF_P_/SI 0.3504 ns (at most 0.32), _45642_/B2 0.3378 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 616 s
           fail pending/*: nothing fails under the pending row acs_bank:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 1125 s
           fail pending/*: nothing fails under the pending row acs_bank:clocks: remove the row
   SIGNOFF FAIL acs_bank (not signed off): 24 passed; failed: slack, clocks, electrical

Setup at SS is +13.2 ps and hold +3.8 ps, every clock pin is within 60 ps at
TT, and the two pending rows went. The four pins over the slew limit are one
net: the scan link out of ``u_release.u_beats.g_entry[7].data[218]``, whose
``SDFHx1`` drives two gates and a far ``SI`` pin over the second route's
wires. The route that follows the hold repair had left four such pins in
trial run 115 too.

``route-bank`` now takes the ECO flow's slew swap (``flow/eco/slew.tcl``)
after the hold repair: the driver of every pin within 5% of the limit moves
one threshold flavour faster, which changes no wire. On that flop alone, LVT
to SLVT took the ``SI`` pin from 350.4 to 305.9 ps, and its hold from 83.5 to
74.2 ps, in a session on run 116's database (run 122 then runs the stage).

Sign-off (runs 122, 123 and 126)
--------------------------------

Run 122 (``make handoff-bank`` at commit ``ef74988``) took only the new
stage and those after it. The slew swap moved two flops to SLVT, the scan
link above and its twin in entry 3:

.. code-block:: text

   eco: u_release.u_beats.g_entry[0].data[52]$_DFF_P_/SI over 304 ps, driver u_release.u_beats.g_entry\[7\].data\[218\]$_DFF_P_ becomes SDFHx1_ASAP7_75t_SL
   eco: u_release.u_beats.g_entry[3].data[52]$_DFF_P_/SI over 304 ps, driver u_release.u_beats.g_entry\[5\].data\[218\]$_DFF_P_ becomes SDFHx1_ASAP7_75t_SL

``signoff run signoff/acs_bank.toml -j 4 --record`` on that layout (run 123):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 513 s
   PASS  slack        42 of 42 items passed, 515 s
   PASS  clocks       16 of 16 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1144 s
   SIGNOFF PASS acs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==================  ==================
Figure                                 Run 109 (run 100)   Run 123 (run 122)
=====================================  ==================  ==================
Setup at SS                            -7.8 ps             +13.2 ps
Hold at FF                             -13.6 ps            +3.8 ps
Clock-pin slew at TT                   83.7 ps             48.1 ps
Data slew at SS                        within 320 ps       305.9 ps
Port-register skew at SS               31.1 ps             32.7 ps
IR drop                                0.54%               0.54%
Power at the workload                  41.5 mW             41.5 mW
Cell area                              6,241 um2           6,237 um2
Verdict                                SIGNOFF OPEN        SIGNOFF PASS
=====================================  ==================  ==================

The worst setup is now ``rpl_desc[21]`` into the replay entries, and the
worst hold a scan link in the fill unit's R data port. The DRC deck ran on
40 of the 198 windows, with 15,597 markers in the 15 rules that stock blocks
break too, which sign-off does not judge.

The bank's own checks on run 122's layout (run 126): ``make
check-scanshift`` shifted 8,705 and 311 flops through the two chains,
``make check-layout`` found 116 SLVT cells of 39,663 (0.3%) and 53.7% final
utilisation, and ``make check-reset-assertion`` held every gated output to
its share (``rpl_grant`` 462.2 ps of 600, ``ring_out_valid`` 211.5 ps of
3,000).

Not done: the final stage and the threshold swap still read the port budgets
from the register chosen before the wires (shared with the signed-off order
partition), so their own figures are not sign-off's. The order partition's
stages were left as they are.
