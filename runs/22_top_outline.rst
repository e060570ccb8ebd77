The top on its outline, ECO 2 rectified (runs 152 to 160)
==========================================================

Run 141's top was 466.56 x 352.08 um against the locked outline of
464.40 x 349.92 um, because the floorplan rounds the die up from the row of
partitions and the banks had grown to 85.752 um. Its sign-off groups (run
150) and flat timing (run 151) also left these misses:

.. code-block:: text

   hold/func/FF   -3.5 ps at ing_desc[16] into u_ingress.port_desc[16]
   slew/func/SS   22 pins over 320 ps, worst 410.1 ps at wire14375/A
   port_skew      67.4 ps against 58.8 at u_release.u_rel_ready_gate (10 of 1,673)
   clock slew/TT  157.9 ps against 60 at u_crossbar.pair_payload[387] (118 of 6,344)
   flat setup     -29.7 ps, u_ingress.g_bank[3].u_queue.count[1] -> u_bank3 event port
   flat hold      -5.7 ps, u_bank1/ar_line -> u_axi read request places

Changes
-------

The west strip is 21.84 um instead of 24.0 um, which gives the outline
(floorplan, "Outlines"). Its review by reading is in the design review,
"Top outline and flow margins".

The slew miss is a scan link from the ingress queue in the south strip to
the crossbar's pair registers in the north strip. It runs from a channel
over bank 0 into the west strip and up, about 180 um on one net driven by
a BUFx24. Both repairs of the top (tree stage and global route) now keep a
slew margin of 30% instead of 15%.

The clock pins over the slew limit hang on leaves of the crossbar's pair
registers, where the tree builder made leaf nets of up to 31 sinks spanning
up to 108 um. Its clusters are now at most 12 sinks over 30 um.

The top's SDC has a block at its end that only the flow reads. It gives the
inputs a minimum delay of -15 ps, an early derate of 0.90 on the partitions'
arcs (the bank's clock to ``ar_line`` is 272.8 to 393.3 ps at FF in its
hand-off view), and 110 ps of setup uncertainty at the partitions' clock pins,
75 ps more than the clock's, for the 76 ps between the top's reading of the
bank's view and flat timing on the path into bank 3. The hand-off copy of the
SDC leaves the block out.

Stopped runs
------------

Run 152 cut clock wires at 40 um instead of 60 um. That put a buffer into
every 45 um segment of the trunks and legs:

.. code-block:: text

   run 141  cts: clk at slow, top registers 935.4 ps (840.8 to 1072.4), u_bank0 982.1, u_bank1 986.0
   run 152  cts: clk at slow, top registers 1162.1 ps (1075.9 to 1300.3), u_bank0 1196.1, u_bank1 1202.3
            cts: clk at SS/FF: ... u_bank0 1074.2/564.7, u_bank1 936.2/497.0, u_order 799.9/419.0

It was stopped in its tree stage, and the limit is 60 um again.

Run 154 also bounded ``rst_n`` to the top's gate flops in the flow's reading
(386 ps to the ``dsp_valid`` and ``rel_ready`` gate flops, 556 ps to
``ing_ready``'s and 496 ps to the AXI ones), for the reset assertion misses
of run 142. Placement then pulled the gate flops toward the west pin, away
from the north pins that they drive:

.. code-block:: text

   rst_n -> u_crossbar.u_dsp_valid_gate.u_gate/SETN   489.1 ps   (887.3 ps on run 141's wires)
   rst_n -> u_release.u_rel_ready_gate.u_gate/SETN    530.4 ps
   u_crossbar.u_dsp_valid_gate.u_gate -> dsp_unlocked  -240.6 ps setup
   u_crossbar.u_dsp_valid_gate.u_gate -> dsp_valid     -217.7 ps setup
   u_release.u_rel_ready_gate.u_gate -> rel_ready      -88.5 ps setup

It was stopped after its tree stage, and the bounds are gone. The reset
assertion needs a reset distribution as fast as the clock trunks, with the
gate flops left at their pins.

Global route (runs 155 and 159)
-------------------------------

Run 155 placed the top without the reset bounds (setup +49.0 ps after the
placement repair) and built its tree. The tree put the top's registers at
861.9 ps at SS (778.7 to 954.4 ps) and the partitions at 898.2 to 922.4 ps,
against 935.4 ps and 982.1 to 989.5 ps in run 141, and its repair left
+25.4 ps setup and -2.95 ps hold in the flow's reading. Its global route had
no overflow. Before repair it read -166.7 ps into bank 3's event port, where
the last net ran 174.7 ps with 529 ps of slew, and -141.9 ps of hold on the
crossbar's scan links. The slew repair at 30% inserted 2,753 buffers in
1,800 nets (983 in 897 nets at 15% in run 141) and took about 28 minutes.
The hold pass that followed then ran for 30 minutes without a line of
progress. A stack sample showed why:

.. code-block:: text

   #1  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  est::EstimateParasitics::updateParasitics()
   #6  rsz::RepairHold::makeHoldDelay(...)

Every buffer that the hold repair tried routed the dirty nets again. In run
141 the same passes had stopped early (15 and 36 buffers), so the global
route now repairs slew and setup only, and hold is repaired in the tree stage
and on the routed database. Run 159 is that global route:

.. code-block:: text

   Total         13006677       2119038           16.29%             0 /  0 /  0
   worst slack max 6.09
   worst slack min -57.96

Setup is read with the flow's margins, so the worst path (bank 3's event
port) has about 81 ps in sign-off's reading. The worst hold is at the
``ing_desc`` inputs with their -15 ps minimum. Two pins were still over the
slew limit (``wire14359/A`` 418.1 ps and ``wire14379/A`` 412.8 ps). Both are
scan links whose route goes from a buffer just south of bank 0 down into the
south strip, west along it on M2 and up the west strip on M3, about 220 um:

.. code-block:: text

   net25778  wire25781 (106.2, 61.8) -> wire14359 (21.6, 173.1)
     guides  M3 (107.2..107.7, 47.9..62.1), M2 (20.5..98.6, 47.3..47.9), M3 (20.5..21.1, 47.3..173.3)

The resizer had put that buffer on the straight line over bank 0 and the
router took the net round it. A new stage before the hold ECO on the routed
database (``flow/acs/repeaters.tcl``) extracts the route, finds the two-pin
nets over 95% of the limit at SS, and puts a buffer at the middle of each
one whose guides run over 150 um. The hold ECO's route then takes those
nets up with its own. Its trial on run 141's route found 102 such nets and
buffered 32, and legalised them within 5.5 um. In the first version of the
trial the incremental route started after the buffers were in, and the new
nets had no guides, so it now starts before them (each new net then had 7 to
10 guides).

Detailed route (run 160)
------------------------

``make route-top`` on run 159's global route, 12 threads. The detailed route
started at 25,089 violations after its first pass (25,914 in run 136) and
ended with none after 71.4 minutes, at a peak of 26.4 GB. The repeater stage
then found 33 two-pin nets over 95% of the slew limit at SS and put a buffer
into 20 of them, legalised within 3.5 um. The hold ECO on the routed
database swapped 11 cells for setup margin and added 1,850 cells (492 in run
141, whose global route had repaired some hold and whose SDC had no margins
yet), and the router took all 43,803 signal nets again: 26,844 violations
after its first pass and none after its eighth, in 80.7 minutes. The slew swap moved 73
drivers to a faster flavour and the threshold swap none. The final stage
reads, with the flow's margins:

.. code-block:: text

   worst slack max 11.98
   worst slack min -28.23
   max slew  repeater_10/A  320.00  535.06  -215.06 (VIOLATED)
             u_crossbar.pair_payload[704]$_DFF_P_/D  320.00  333.70  -13.70 (VIOLATED)
             _19871_/B1  320.00  321.47  -1.47 (VIOLATED)

The die is 464.40 x 349.92 um, with 40,907 instances (the five partitions
among them, taps and fillers aside) and 554 SLVT cells of 40,789.

``repeater_10`` is a fault of the repeater stage. Net ``net10937`` runs
228.6 um from ``place10937`` at x = 208.4 um east along the south strip to
its load at x = 436.3 um, and the buffer went beside the load. The walk
along the guides started at the centre of the guide nearest the driver,
which was the long one, so the first step already covered the whole net.
The walk now starts at the driver's pin, ends at the load's and is cut at
half its length. Read on run 160's detailed route, it puts that buffer at
x = 323.5 um. That version has not been built.

Sign-off on run 160's layout (run 161)
--------------------------------------

``signoff run signoff/acs.toml -j 14 --record``, the top's first whole
run, in about 67 minutes:

.. code-block:: text

   SIGNOFF FAIL acs (not signed off): 25 passed; failed: goals, record; open: slack, clocks, electrical
   PASS  size, structure, equiv, design, bench, coverage, rtl, gatesim, mutants, placement,
         crossings, power, grid, drc, ir, parasitics, corners, lvs, macros, routing, levels,
         constrained, exceptions, sdc
   FAIL  goals       nothing fails under the pending row acs:goals: remove the row
   FAIL  record      nothing fails under the pending row acs:record: remove the row
   OPEN  slack       setup/func/SS -26.0 ps, axi_wready to u_axi.axi_wdata[43], 62 of 15,893 endpoints
   OPEN  electrical  slew/func/SS 3 pins, worst repeater_10/A 535.1 ps, pair_payload[704]/D 333.7 ps
   OPEN  clocks      port_skew/func/SS 72.8 ps at u_axi.w_empty (3 of 1,673); clock slew/TT 82.5 ps (27 of 6,344)

The die now meets the outline, and the run wrote its figures to
``runs/signoff.csv``, so both pending rows are gone. Hold is met in both
modes at every corner, against -3.5 ps in run 150. The
setup miss is the price of the flow's -15 ps input minimum: the hold ECO put
hold buffers on the ``axi_wready`` paths into the W register's load
multiplexer, which fan out to 256 flops and had little setup to spare. The
clock-pin slew is down from 118 pins up to 157.9 ps to 27 pins up to
82.5 ps, and the port-register skew from 10 registers to 3, but neither is
closed. The next build should leave ``axi_wready`` out of the input margin
(or give it a setup margin in the hold ECO) and use the corrected repeater
stage.

Flat timing (run 162)
---------------------

``make check-flat`` on the routed levels of runs 160, 122 and 56:

.. code-block:: text

   func slow: setup -66.7 ps, TNS -4937.3 ps, hold 8.8 ps, failing endpoints 140, crossing setup 20.4 ps, hold 57.9 ps
   func fast: setup 243.5 ps, hold 2.1 ps, failing endpoints 0, crossing setup 392.4 ps, hold 7.8 ps
   shift slow: setup 64.6 ps, hold 8.8 ps, failing endpoints 0
   shift fast: setup 508.6 ps, hold 2.1 ps, failing endpoints 0

Both misses across the partition edges are closed: setup into bank 3's
event port went from -29.7 to +20.4 ps and hold from bank 1 into the AXI
unit from -5.7 to +7.8 ps. Every port net is joined. The check still fails,
now on 140 paths inside the top from ``axi_wready`` into the W register, the
worst -66.7 ps. Flat timing takes the input budget from the register nearest
the mean clock arrival over the whole hierarchy, here
``u_bank2/u_registers.hits[29]`` at 896.6 ps, later than the top's own
registers on which the flow's reading is based. The path also carries three
hold buffers (about 150 ps) that the hold ECO put in for the -15 ps input
minimum of the flow's reading. The top's own sign-off reads this budget from
its own registers.

ECO 2 by rectification (runs 153 and 156)
-----------------------------------------

The ECO 2 layout in the build was not of the current ECO flow: since runs 73
and 74, ``flow/eco/cones.py`` had moved from copying whole cones to
rectification for ECO 1 (run 121), and ECO 2 had not been built with it.
``make eco-order`` (run 153) first stopped in its cones stage:

.. code-block:: text

   cones: 5247 sinks, 84 changed, 2 of them found by proof, 0 undecided, 16 patterns from counterexamples
   cones: point 40 net _05319_: 1 of 44 wrong sinks set right, eco net _05220_, about 1 gates
   cones: FAIL, 40 rectification points leave sinks wrong in simulation

The threshold compare changes 84 sinks, and most of them take a point of
their own, so the order partition's patch now has up to 120 points
(``ECO_POINTS_acs_order``). The bank's command line is unchanged. With it:

.. code-block:: text

   cones: attempt 6, 83 points, 167 nets reused, 0 of them not proved equal
   cones: the written patch on the database netlist, 5307 sinks compared by proof, 0 not proved equal
   eco: 277 gates and 26 flops copied in, 88 dead cells swept
   eco: 279 cells added, 1 moved, 1 resized, 88 removed, 804 nets to route again

The route of the ECO's nets stopped once on ``DRT-1231`` at a scan pin of the
ring node (``mirror_values[248]``), and the route script destroyed those
nets' wires and ran again as it is written to. It ended with 396 violations
after its tenth pass, and the final stage read -2.1 ps setup and -4.7 ps
hold. ``signoff run --record`` on it (run 156) gave SIGNOFF PASS with 29
checks:

=================================  ==============  ==============
Figure                             Run 73          Run 156
=================================  ==============  ==============
Cells added plus moved (max 481)   277             280
Setup at SS                        +8.9 ps         +8.7 ps
Hold at FF                         +2.4 ps         +2.4 ps
Router violations (sign-off)       0               0
DRC markers outside stock rules    0               0
Cell area                          3,605 um2       3,609 um2
=================================  ==============  ==============

ECO 1 on the top's new RTL (run 158)
------------------------------------

ECO 1's whole run (run 130) read the top's RTL from before the change of
commit ``ac8f88c``, as the partitions' own runs did. ``make eco-bank`` found
every stage of run 127's layout up to date, and ``signoff run`` on it (run
158, three jobs) gave SIGNOFF PASS with 30 checks and the same figures as
run 130: setup +13.9 ps, hold +3.8 ps, 31 cells added and 1 moved.
