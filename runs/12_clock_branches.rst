Clock branches, the top rebuilt, and its sign-off
==================================================

These runs follow the first full pass (``11_first_full_pass.rst``). The top
is rebuilt from its clock tree with the partitions fed by a tree of their
own and timed on the routed hand-off views, and signed in both modes. Trial
runs measure three ideas for closure: scan chains that walk each clock
branch in turn, a top tree for each strip, and hold repair after routing.
Stage logs are in ``build/flow/<level>/logs``, trial runs in folders of
their own under the build cache; they are not part of any make target.

Top: the partitions' clock branch (run 39)
------------------------------------------

On run 35's routed parasitics the five partition clock pins reached their
clock at FF between 103 ps (``u_bank0``) and 381 ps (``u_bank3``), 278 ps
apart. One buffer at the west pin drove them all along the south edge of
the row; repair buffered that net as a chain (four wire buffers, segments of
158 to 176 um), and nothing checked the arrivals against each other: the tree
stage matched only the mean of the partitions against the mean of the top's
registers. Most hold misses between the partitions and the top came from
this.

``flow/acs/cts.tcl`` now builds the branch as a tree in the south strip: a
buffer below the pin at the strip's west end, a root under the middle of the
row, and a buffer under each group of partitions (``u_bank0`` and
``u_bank1``, ``u_order``, ``u_bank2`` and ``u_bank3``), each net straight
along the strip. Each group's arrival plus its view's insertion delay is
then matched to the latest group by delay buffers ahead of its own buffer,
and the top's registers and the partitions are matched either way (before,
delay went only ahead of the top's registers). The top now reads the routed
partitions' hand-off views from its tree stage on, the views that sign-off
reads.

At the tree stage (SS, estimated parasitics) the clk groups stand at 698.7,
695.0 and 697.5 ps after six delay buffers ahead of the order partition,
whose view carries less insertion than a bank's; the top's registers at
727.2 ps against 723.3 ps for the partitions after one buffer ahead of the
partitions' root. ring_clk: 448.1, 440.4 and 447.0 ps; top registers 447.2
against 442.2 ps after seven buffers ahead of the top's tree. Hold repair
added 8,629 buffers for 2,504 endpoints; after it, hold -4.6 ps at FF and
setup misses only on the flow's free ``scan_en`` (-407.6 ps).

Global route: no overflow before repair, 78 after the slew and capacitance
repair (three gcells at most on a layer), 1,268,730 um of wire. Hold at FF
-173.8 ps before repair and -83.3 ps after (run 35: -131.0 and -85.4). The
worst is ``u_order/init_done`` into ``u_registers.init_all``, whose clock
runs west pin, north strip, east along it, over the row on M7 and back west
along the south strip: 701 ps at FF through ten buffers. Setup at SS misses
-378.5 ps on real paths as well as on ``scan_en``:
``u_crossbar.u_dsp_valid_gate`` to ``u_registers.events_out`` crosses the
partition row twice, and each crossing is one unbuffered net of about 46 fF
(236 to 243 ps), since no row stands over the partitions.

Detailed route, ten passes after the first, on eight threads: 96.5 minutes,
21.6 GB at its peak; violations after each pass 30,099, 10,495, 8,625,
3,384, 2,720, 2,141, 1,895, 1,610, 1,155, 1,082 and 886 (run 35: 1,059
after its last). On the final stage's own extraction: setup at SS -254.9 ps
on ``u_crossbar.u_dsp_valid_gate`` into ``u_registers.events_out`` (and
-455.6 ps on the flow's free ``scan_en``), hold at FF -124.5 ps from the
top's flops into ``u_bank2`` (-163.1 ps with ``scan_en``). The hold misses
turned round: the partitions, matched to the top's registers at SS, now
take their clock later than the top's flops at FF. Slew up to 531.4 ps
against 320 on the nets that cross the partition row, which have no row to
take a repeater. Design area 87,250 um2.

Top sign-off (run 40)
---------------------

Run 40 started ``signoff run`` on run 39's database and GDS in both modes,
eight jobs, with two trial runs beside it (about 10 GB between them). The
netlist now builds: lock, size, design, bench, coverage, mutants pass, and
structure, equiv, gatesim, placement, rtl and crossings fail only on their
old pending rows, which are removed. Fifteen minutes in, while the GDS was
cut into DRC windows, the kernel ran out of memory: it stopped the two
trials and then the command's own process, which held 46.5 GB of the
machine's 47. Run 37 had stopped the same way. The checks that run 40 had
not finished were run as groups with ``--only``, each in a folder of its
own and on nothing else but each other (runs 45 to 48); the largest process
in the timing and layout groups stayed under 12 GB. A group run gives no
verdict and records nothing, so ``record`` stays open.

======================  =====================================================
Check (run)             Figure
======================  =====================================================
slack (45)              setup at SS -254.9 ps, ``u_crossbar.u_dsp_valid_gate``
                        into ``u_registers.events_out`` (108 of 15,905
                        endpoints, -6.78 ns in all), output setup -7.9 ps at
                        ``dsp_error``; hold -163.1 ps at SS, -134.4 ps at
                        TT, -119.4 ps at FF (541 endpoints, -12.5 ns), worst
                        ``u_ingress`` into ``u_bank2/evt_desc[18]``
electrical (45)         slew up to 531.4 ps against 320 at 345 pins (SS),
                        33 at TT, 10 at FF, on nets across the partition row
clocks (45)             port-register skew 94.0 ps against 58.8 at SS
                        (``u_axi.send_select[1]``, 21 of 1,596), clock-pin
                        slew 255.4 ps against 60 at TT (12 of 6,364 pins)
constrained (45)        32 endpoints untimed in both modes: ``place_request``
                        bits 32 and 33 of the AXI read queue take the banks'
                        ``ar_entry[2]`` and ``[3]``, which the bank ties low,
                        so its views carry no arc
macros (46)             the top was placed with the partitions' placed
                        abstracts; against the routed hand-off LEF, ten
                        differences each (obstructions on the threshold
                        layers, M1 and five more)
routing (46)            855 router violations, at the north pins between x =
                        250 and 281 um
sdc, constrained's      pass
other items,
exceptions, corners,
parasitics (45); grid,
power, ir (46)
======================  =====================================================

Power at the bench's workload is 10.0 mW for the top's own cells (the
partitions count only as their views state, which is nothing), and the
static drop 0.70% (4.9 mV), both from run 46.

The R10 strips of run 39, wires across vertical cuts every 10 um:

===================================  ================  ================
Cut                                  Global route      Routed
===================================  ================  ================
North, busiest (x = 280 um)          2,020 / 4,162     1,814 / 4,162
                                     (49%)             (44%)
South, busiest (x = 260 um)          1,550 / 3,649     1,368 / 3,649
                                     (42%)             (37%)
North, beside the keep-out (400 um)  712 (17%)         707 (17%)
North, beside the keep-out (410 um)  593 (14%)         592 (14%)
===================================  ================  ================

DRC and LVS (runs 47 and 48). Both groups first run the routing check
again, about ten minutes at the top. The DRC cuts the GDS into 329 windows;
at six jobs 40 were done in 20 minutes, about 3.5 hours for all, so it was
stopped: those 40 windows hold 60,089 markers, and the merged GDS carries
the partitions' own markers (17,551 in each bank, 126 in the order
partition). The LVS group's own process grew to 36.0 GB while the DRC ran
beside it and was stopped by the kernel; alone, with only the flat timing
run beside it (about 5 GB), it grew to 49.0 GB and was stopped again. The
machine has 47 GB, so the top's LVS is a 'tool:' row in
``signoff/pending``; the partitions' LVS ran in their own sign-off.

Flat timing across the hierarchy (run 49, ``make check-flat
FLAT_INPUTS=final`` on run 39's top and the partitions' final databases):

=========  =========  =========  ==========  ===========  ============  =============
Mode       Corner     Setup      Hold        Failing      Across edges  clk latency
                                             endpoints    (setup/hold)  spread
=========  =========  =========  ==========  ===========  ============  =============
func       SS         -385.7 ps  -196.5 ps   3,076        -165.3 /      212.5 ps
                                                          -196.5 ps
func       FF         +106.0 ps  -141.2 ps   2,311        +404.5 /      141.4 ps
                                                          -141.2 ps
shift      SS         +135.2 ps  -196.5 ps   1,262        +135.2 /      212.5 ps
                                                          -196.5 ps
shift      FF         +545.5 ps  -141.2 ps   2,311        +545.5 /      141.4 ps
                                                          -141.2 ps
=========  =========  =========  ==========  ===========  ============  =============

Run 38 (on run 35's top) had 327 ps of clk latency spread over the levels
at SS; the branch tree brings it to 212.5 ps. The SPEF warnings of the
top's cell and net of one name are gone; the 16 lines in which the bank's
``ctx_valid`` port net does not join ``u_bankN/ctx_valid`` remain.

.. figure:: acs_routed.png

   The routed top of run 39, with the routed partitions' outlines.

.. figure:: acs_congestion.png

   Congestion of run 39's global route. Left: M2, M4 and M6; right: M3, M5
   and M7. The north pins of ``dsp_`` and ``rel_`` are the hot spot at the
   top edge.

Trial: scan chains by clock branch (runs 41 and 42)
---------------------------------------------------

``flow/scripts/chains.tcl`` walked every flop of a domain in 12 um bands,
whatever its clock gate, so that neighbours on a chain often sit behind
different gates and meet the skew between gated and ungated trees on their
scan link. With ``chain_by_clock_branch`` set, the flops behind one gate (or
on the ungated clock) follow each other, each branch walked in bands and
the branches in the same walk by their centre; the order partition's chain
then crosses between 34 branches, the bank's between 22. The trials start
from each partition's global placement of the first full pass and run the
flow's own stages to global route.

=====================================  ==============  ==============
Figure                                 Bands only      By branch
=====================================  ==============  ==============
Order: hold endpoints at the tree      1,735           897
Order: hold buffers at the tree        2,314           1,377
Order: setup after the tree (SS)       -6.6 ps         -2.1 ps
Order: global route, overflow          23              0
Order: setup after global route        -81.2 ps        -58.2 ps
Order: hold after global route         +0.8 ps         -4.8 ps
Order: design area after global route  6,612 um2       6,541 um2
Bank: hold endpoints at the tree       4,566           2,101
Bank: hold after the tree (FF)         -20.3 ps        -24.1 ps
=====================================  ==============  ==============

The bank's hold repair at the tree stage stops early in both (RSZ-0064,
unable within margin), so its buffers come at global route; the bank's
trial was stopped in global route to free the machine for the top.
The partitions' flow now sets ``chain_by_clock_branch``; the top's chains
keep their order.

The order partition's trial then went into detailed route (three threads):
violations after each pass 14,050, 4,385, 3,990, 1,997, 1,560, 1,383,
1,291, 1,294 and 972, against 15,222, 5,756, 5,414, 3,066, 2,627, 2,440,
2,203, 2,127 and 1,976 after the same passes in run 28. The kernel stopped
it in its tenth pass, when the top's sign-off run needed the memory (run
40).

Trial: hold repair after routing (run 43)
-----------------------------------------

``flow/scripts/eco_hold.tcl`` on a copy of run 35's final database:
extraction, hold repair with every standing cell locked, legalisation of the
new cells, the new cells' nets unrouted, incremental global route and
detailed route. The first try stopped in the repair with GRT-0232
(congestion too high) from the incremental global route; with
``-allow_congestion`` the repair took hold at FF from -153.9 ps (899
endpoints, TNS -13.4 ns) to -21.9 ps, with 2,064 new cells and 4,027 nets to
route again. The detailed route then worked on the whole design: 1.5 million
violations at 30% of its first pass after ten minutes, 25 GB on four
threads. It was stopped, since beside the top's own detailed route the
machine had 2 GB left. The stage is in the flow as a switch that no level
sets.

Trial: a tree for each strip (run 44)
-------------------------------------

A copy of ``flow/acs/cts.tcl`` puts a buffer at the middle of each strip's
sinks ahead of the tree builder (the west strip's few sinks join the
nearer strip), so that the builder makes a tree for each strip and balances
the two like branches behind clock gates. It ran on run 39's placed top
(three threads), then the top's global route stage with hold repair added
after the slew repair (four threads). Only one clock net then joins the
strips (the root net to the two strip buffers, straight over the row on
M7), against seven in run 39.

=========================================  ============  =============
Figure                                     Run 39        Trial run 44
=========================================  ============  =============
Hold buffers at the tree stage             8,629         7,248
Hold at FF after the tree stage            -4.6 ps       +2.7 ps
Global route: hold before repair, clk      -173.8 ps     -79.5 ps
Global route: setup before repair (SS),    -343.8 ps     -264.1 ps
paths other than scan_en
Hold repair at global route                not run       18 min, 2,437
                                                         buffers
Global route: hold after repair, clk       -83.3 ps      -24.5 ps
Global route: setup after repair (SS),     -378.5 ps     -234.5 ps
paths other than scan_en
Overflow after repair                      78            0
Wire                                       1,268,730 um  1,242,364 um
=========================================  ============  =============

Both are now in the top's flow (``flow/acs/cts.tcl``, ``flow/acs/groute.tcl``)
and apply from the next top build; run 39 was built before them.
