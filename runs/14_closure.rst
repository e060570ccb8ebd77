Closure runs: port minimum delays, the bank's port registers, the top's repeaters and memory
============================================================================================

These runs follow the clock-branch runs (``12_clock_branches.rst``) and take
the first full pass's misses at their causes. Stage logs are in
``build/flow/<level>/logs``. Trial runs (52, 54) ran in folders of their own
under the build cache or were stopped, and are not part of any make target.

Port minimum delays (runs 51 to 53)
-----------------------------------

Every partition port had a minimum delay of 0 against the mean clock
arrival, so each partition padded its inputs until they held against its
latest register. In run 29 the bank's 8,451 hold buffers were the largest
share of its north cut. The floorplan document ("Port budgets") now derives
the minimum delays from the sending port flop at FF: ``SDFHx1`` clock to
``QN`` (28.9 ps with the early derate) and its output buffer (15.5 ps), less
25 ps of skew that the top's tree must hold between levels. Inputs get 19 ps
and outputs -10 ps, in the partitions' SDCs and sign-off configurations.
With the scan chains that walk each clock branch in turn (runs 41 and 42):

=================================  ============  ============  ============  ================
At the clock tree stage            bands         by branch     min delays    port registers
=================================  ============  ============  ============  ================
bank: run                          42            42            52            53
bank: hold endpoints repaired      4,566         2,101         900           1,042
bank: hold buffers inserted        not recorded  not recorded  937           1,008
order: run                         41            41            51            56
order: hold endpoints repaired     1,735         897           538           490
order: hold buffers inserted       2,314         1,377         459           416
=================================  ============  ============  ============  ================

Run 52 first tried the order partition's half-filled port band in the bank
too. The tree stage's legalisation then failed on 27 cells beside the north
band (DPL-0036), so the bank packs its band full again. Run 52's global
route was stopped after 70 minutes of the router's extra iterations, once
the RTL changes had landed.

The bank with its port registers (run 53)
-----------------------------------------

The RTL change after freeze puts one flop behind every ``evt_*`` and
``rls_*`` pin bit (specification, "Partition interfaces"), so each pin
drives one flop and the fan-out to the release and event entries starts
behind it. Run 53 took the bank to global route:

================================  ======================  ======================
Figure                            run 29 (first pass)     run 53
================================  ======================  ======================
cells after global route          47,809 routed (run 32)  39,045
global route overflow             208,924                 14,119 (10,749 before repair)
worst H / V overflow in a tile    not recorded            27 / 21
setup after global route (SS)     not recorded            -198.4 ps (TNS -5.98 ns)
hold after global route (FF)      not recorded            +1.3 ps
================================  ======================  ======================

The overflow is now in the two bands beside the columns' east ends, not down
the channel: 9,705 tiles' worth south of y = 40 um between x = 50 and 85 um,
where the AXI write data (``w_*``), ``ar_*`` and ``aw_*`` pins and their 256
port flops meet the east column's foot, and 4,400 north of y = 180 um between
x = 50 and 85 um, under the context pins. The bank was not routed: its
global route still overflows.

Trial run 57 then gave the south band 45% of the height beside the columns
(35% before), since it held twice the north band's overflow. The global
route's overflow fell from 14,119 to 5,662 (4,134 before repair, worst tile
9 horizontal and 19 vertical), and setup from -198.4 to -160.0 ps; hold
repair at global route met 111 of 767 endpoints and left -80.8 ps. The
setting is now the bank's. The bank still needs a floorplan that routes:
two rows of two wider banks, or its pins and bands rearranged toward the
columns' east ends, each with a review of its own first.

The top's repeater sites and pins (trial run 54)
------------------------------------------------

Run 45's worst paths and 345 slew misses were nets that cross the partition
row with no row for a repeater. ``flow/acs/macros.tcl`` now keeps the
channels' rows and holds them free with placement blockages (an exclusive
region without members stopped the placer, GPL-0304, and blockages over the
rows' end caps failed the placement check, DPL-0004, so they leave the end
caps out). The global route stage removes them before its repair. The
dispatch and release pins now spread over 0.03 to 0.88 of the north edge
(0.445 um apart) instead of 0.40 to 0.60 (0.104 um), and the top is placed on
the routed partitions' abstracts.

Run 54 placed the top on the placed views of runs 53 and 56 (the RTL after
freeze) in a folder of its own and ran a global route with repair on ideal
clocks, without a tree:

====================================  =================  =================
Figure                                before repair      after repair
====================================  =================  =================
global route overflow                 0                  0
slew and capacitance misses           951 (629.7 ps)     71 (489.8 ps)
cells in the channels                 none               38
worst setup (ideal clocks)            -370.3 ps          -300.8 ps
====================================  =================  =================

The worst paths are now the dispatch outputs ``dsp_unlocked``, ``dsp_error``
and ``dsp_valid`` (-343.2 ps), from ``u_crossbar.u_dsp_valid_gate`` through
four wire buffers and an ``INVx13`` (about 400 ps of wire), and the
crossbar's new ``events_out`` count (-148.4 ps). Trial run 58 kept the
dispatch and release valids, flags, credits and handles together over the
order partition (0.44 to 0.48 of the edge) and spread only the context,
descriptor and release data. The same path still missed, by 293.2 ps, and
``rel_ready`` by 114.5 ps; 39 slew misses were left after repair and 44 cells
stood in the channels. Each of those outputs has its own gate flop in the
netlist, so the long wire is not a shared gate, and its cause was not found
in the time. The pins are back over 0.40 to 0.60 of the edge until it is.
The old worst path (the dispatch valid into the ring's count, -254.9 ps) is
gone with the RTL change.

The top's memory (runs 50 and 55)
---------------------------------

A 64 GB swap file was added in the build cache. Run 50 was the top's whole
``signoff run`` (-j 8, patience 6) on run 39's databases, kept as a copy
while the partitions were rebuilt. Every check that reads only the netlist
passed (lock, size, structure, design, equiv, bench, coverage, gatesim,
rtl, crossings, mutants, placement, grid), and DRC had cut 329 windows. At
04:27 the kernel stopped it: the command's process held 38.5 GB in memory
and 107.7 GB of address space, with 47.5 GB of memory and 59 of 64 GB of
swap in use by everything on the machine. Run 55 ran ``--only lvs`` (-j 4)
beside two flow runs of about 15 GB: the command's process grew to 45.7 GB
in memory and 113.4 GB of address space in 24 minutes and was stopped by
the kernel too. LVS of the top therefore needs more than the machine's 47 GB
of memory and 64 GB of swap together, less what the two flow runs held.
The whole run alone was not tried: it takes the machine for about four
hours.

The top's GDS of run 39 also held every cell that it shares with a
partition two or three times (372.6 MB, 370.8 MB without the copies), since
``def2stream`` read the partitions' GDS beside the cells' own. The GDS stage
now streams the partitions empty and puts them in whole
(``flow/scripts/merge_gds.py``).

The order partition signed off (runs 56 and 59)
-----------------------------------------------

Run 56 rebuilt the order partition from the RTL after freeze with the
minimum delays, the chains by clock branch and two placement changes. The
port cells under the north edge fill their band to half (run 28's router
left 1,497 violations there, most of them shorts on M2 between packed port
cells), and a buffer beside an output's flop or gate takes the flop's other
loads, so that ``ctx_pop`` no longer drags a wire into the arbiter (run 28:
-87.0 ps, its flop's ``QN`` at 14.9 fF). Eight such buffers went in.

==========================================  ==================  ==================
Figure                                      first pass          run 56
==========================================  ==================  ==================
hold buffers at the tree (trial 41, bands)  2,314               416
global route overflow (trial 41, bands)     23                  0
setup after global route (trial 41, bands)  -81.2 ps            -20.5 ps
router violations left (run 28)             1,497 after 10      0 after 10 passes
setup at SS, routed (run 31, sign-off)      -92.8 ps            -31.6 ps (flow)
==========================================  ==================  ==================

The remaining setup misses went to the threshold swap by slack, a new stage
between detailed route and the final database
(``flow/scripts/vt_swap.tcl``). It swapped 48 cells on the failing paths,
38 of them to SLVT (0.2% of the cells), and took setup at SS from -31.6 to
+0.5 ps without touching a wire. Two faults of the stage were found and
fixed on the way: extraction alone left one corner without wires, so the
stage reads the routed SPEF back, and extraction drops the router's patches
from the database in memory, which gave sign-off's routing check 5,818
minimum-area faults on M2 in the first sign-off run (57). The swaps now go
into a fresh copy of the routed database.

Run 59 is the order partition's whole ``signoff run`` (-j 8, recorded):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS acs_order: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup at SS is +8.9 ps, hold at FF +2.5 ps, port skew 30.0 ps, clock-pin
slew 56.6 ps, 0 router violations, 0 DRC markers, IR drop 0.95% (6.6 mV),
23.1 mW at the bench's workload, 24,088 placed cells at 68.4% of the core
(53.9% outside the memories). The project's own checks on it pass: the scan
shift through both chains (4,469 and 319 flops) and the layout targets (SLVT
38 of 24,088 cells).

Run 60 is the same configuration with ``--release``, which also passes
(28 checks, the record among them). Run 63 repeated run 59 unchanged, after
a dry run of ``make signoff`` (``make -n``) had started the sign-off
commands themselves, since their recipe calls ``$(MAKE)``, and emptied run
59's folder before it was stopped.

ECO 2 on the signed-off order partition (run 62)
------------------------------------------------

``make eco-order`` applied the replay threshold (``eco/eco2/rtl.patch``) to a
copy of run 56's routed database: synthesis of the patched RTL, the changed
registers' fan-in cones copied in, spares taken, new cells placed with the
standing cells locked, the ECO's nets routed alone with every other net held
as special wiring, then the final stage, GDS and hand-off views. Two fixes
were needed on the way: the ECO's sessions read the SLVT cells' LEF, and the
database rebuilt from DEF gets its supply rules again (the first sign-off
run found 174,756 fill pins on no supply net).

``signoff run signoff/acs_order_eco.toml`` (run 62):

.. code-block:: text

   PASS  goals        3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  routing      4 of 12 items passed   83 shorts on M2, 51 in the routing check
   FAIL  slack        41 of 42 items passed  -14.6 ps, 4 of 9,848 endpoints
   FAIL  frozen       4 of 6 items passed    50 clock-tree cells removed

The ECO is equivalent to its patched RTL, keeps the bench, and adds or moves
294 cells of the 481 allowed. Its route is not clean: the old M2 wires that
run over the newly placed cells were held, so they short to the new cells'
pins. The fix is to route again every net whose M1 or M2 shapes cross a new
cell. The sweep of dead cells also removed 50 cells that the frozen clock
tree holds, which the ECO must keep.

Reset assertion share (run 76)
------------------------------

Every gated output has a gate flop beside its pin that the reset pin sets at
once. The floorplan held the path from a partition's ``rst_n`` pin through
that set to the output to the 250 ps of a data port, which no placement met:
about 400 ps in the placed order partition (-150 ps at ``init_done``) and
135 ps over in the bank. Sign-off never saw it, since the timer follows
preset and clear arcs only when asked.

We did not move the synchroniser or the gates. The budget is now derived from
the reset sequence in the floorplan document ("Port budgets"): the logic
behind a port is in reset one period after the partition's ``rst_n`` pin at
the earliest, and by then the closed gate must be at the receiver. The top's
distribution delays the partition's synchroniser and its gates alike, so it
drops out. The period is shared as follows:

======================================  ==========  =====
Term                                    ``clk``     ``ring_clk``
======================================  ==========  ============
partition, reset pin to gated output    600 ps      3,000 ps
top, gated output to receiving pin      326 ps      4,000 ps
receiver, input share                   250 ps      3,000 ps
======================================  ==========  ============

The top's own gated outputs get the period less their output delays (706 ps
for ``ing_ready``, 646 ps for the AXI4 valids and readies, 536 ps for
``dsp_valid`` and ``rel_ready``, 6,000 ps for ``ring_out_valid``).

A new own check, ``make check-reset-assertion LEVEL=...``
(``scripts/reset/``), reads a level's ``17_final`` database and SPEF at SS
with the functional SDC, sets ``sta_preset_clear_arcs_enabled``, and times
the falling edge of each reset to every output. Each gated output must be
reached through a flop's set or clear pin, and no other output may be
reached. It fails on a missing file, a final database older than the level's
synthesis or any of its stage databases, a missing reset port or arc, a line
that it cannot read, and an error from the tool. On run 56's order partition:

.. code-block:: text

   RESET PASS: lst_credit      rst_n        539.3 ps of   600  at lst_credit[0] through g_bank_gate[0].u_lst_credit_gate.u_gate/SETN
   RESET PASS: ctx_pop         rst_n        544.7 ps of   600  at ctx_pop[2] through g_bank_gate[2].u_ctx_pop_gate.u_gate/SETN
   RESET PASS: rpl_want        rst_n        489.7 ps of   600  at rpl_want[2] through g_bank_gate[2].u_rpl_want_gate.u_gate/SETN
   RESET PASS: rpl_valid       rst_n        540.9 ps of   600  at rpl_valid[1] through g_bank_gate[1].u_rpl_valid_gate.u_gate/SETN
   RESET PASS: init_done       rst_n        366.7 ps of   600  at init_done through u_init_done_gate.u_gate/SETN
   RESET PASS: ing_hold        rst_n        267.2 ps of   600  at ing_hold through u_ing_hold_gate.u_gate/SETN
   RESET PASS: ring_out_valid  ring_rst_n   204.0 ps of  3000  at ring_out_valid through u_registers.u_node.u_ring_out_valid_gate.u_gate/SETN
   RESET PASS acs_order

The worst path runs most of its length in the reset's buffer tree, from the
pin in the middle of the south edge to the gates of the north pins:

.. code-block:: text

     2   15.4   95.6   59.8   61.9 v input2070/Y (BUFx2_ASAP7_75t_R)
     6   47.0   52.4  103.3  165.2 v load_slew177/Y (BUFx12_ASAP7_75t_R)
     5   12.4   36.6  130.6  295.8 v load_slew176/Y (BUFx6f_ASAP7_75t_R)
    10   22.1   37.3   59.4  355.2 v load_slew175/Y (BUFx12_ASAP7_75t_R)
     1    1.2   41.3   80.2  435.4 v g_bank_gate[2].u_ctx_pop_gate.u_gate/QN (DFFASRHQNx1_ASAP7_75t_R)
     1    0.6   11.5   40.6  476.0 v _37914_/Y (AND2x2_ASAP7_75t_R)
     1    2.1   15.5   25.7  501.7 v _38814_/Y (BUFx2_ASAP7_75t_L)
     1    4.4   30.2   42.4  544.2 v output2075/Y (BUFx2_ASAP7_75t_R)

The slack that the report prints under it is the SDC's (-294.7 ps). With the
arcs on, the one-period maximum delay from ``rst_n`` less the 926 ps output
delay holds the path to the old 250 ps. We left the SDCs as they are, since
sign-off does not time these arcs and every flow stage takes the SDC as an
input. The check compares with the share instead.

=====================================  ====================  ====================
Order partition, worst gated output    before                run 76 (run 56 routed)
=====================================  ====================  ====================
share from ``rst_n``                   250 ps                600 ps
worst delay                            about 400 ps, placed  544.7 ps (``ctx_pop[2]``)
margin                                 -150 ps               +55.3 ps
``ring_rst_n`` to ``ring_out_valid``   not measured          204.0 ps of 3,000 ps
=====================================  ====================  ====================

``make check-reset-assertion-selftest`` runs the check on the same database
twice. With the shares cut to 500 and 150 ps (``tests/cases/``) it fails on
``lst_credit``, ``ctx_pop``, ``rpl_valid`` and ``ring_out_valid`` and passes
the other three groups. With the preset arcs left off it finds none of the
seven groups and says that the arcs are not enabled:

.. code-block:: text

   RESET SELFTEST PASS: the check failed on the 4 groups over the cut shares and passed the other 3
   RESET SELFTEST PASS: with the preset arcs off the check found none of the 7 groups

The bank and the top fail, as they must while their databases are not
current. The bank was being rebuilt, and the top's routed database is older
than its synthesis:

.. code-block:: text

   RESET FAIL: acs_bank not routed from its current netlist: 1_synth, 2_floorplan, 3_macros, 4_pins, 5_taps, 6_pdn, 7_scan, 9_chains, 10_spares, 11_repair, 12_detail_place, 14_cts, 15_global_route built after 17_final
   RESET FAIL: acs not routed from its current netlist: 1_synth built after 17_final

The check's part for the top (its own gated outputs and the wire from the
partitions' gated outputs, read off the worst clocked path through each pin)
has not run on any database. A trial session on run 39's top with the
current partition views stopped with a segmentation fault while reading the
SDC (``FindRegClkPins``), as the old top's bank pins (``ar_entry[3:2]`` and
others) are missing from the current bank's view. Only the slow corner is
timed, since the share is a maximum delay.
=======
ECO 2 routed on the whole database (runs 70 to 74)
--------------------------------------------------

Run 62's failures had three causes, and one more showed up on the way.

The 50 clock-tree changes were not swept cells. ``eco.tcl`` gave the 24
base registers that synthesis numbers itself (``_38776_`` to ``_38809_``)
the new netlist's numbers, so the tree lost 24 sinks by name and gained 24,
beside the 2 new numbered flops (``_39196_``, ``_39197_``) that the except
list missed. We put the old names back on run 62's layout, and
``--only equiv,frozen`` then passed equivalence (6 of 6) and left only those
two flops. The renaming is gone, and the except list names exactly the 20
new sinks.

The shorts came from routing the ECO's nets alone. The router could not move
the old M2 wires held over the new cells, and its own report shows them:

.. code-block:: text

   violation type: Short
           srcs: net:_15313_ net:eco2_n247
           bbox = (27.8770, 14.1480) - (27.8910, 14.1660) on Layer M2

The ECO session now starts the incremental global route before its edits
and ends it after them, so only the changed nets get new guides. It destroys
the wires of the changed nets and of every net with M1 or M2 shapes over a
new, moved or resized cell (885 nets, 359 of them for the second reason),
and the detailed router then runs on the whole database. It took up every
net again at about the base's pace (2,379 violations after the first pass,
406 after the second), and in the third pass it stopped on a scan enable
pin far from any change:

.. code-block:: text

   [ERROR DRT-1231] Pin u_registers.u_node.mirror_values\[248\]$_SDFFCE_PN0P_/SE does not have access point

The route script now destroys the wires of such a net and routes again. The
second attempt ran its ten passes in 40 minutes and left 379 of the router's
markers, 329 of them on clock nets beside the rails and other wires on M1
and M2, where their rule asks for double spacing. The routing check holds
those nets to the LEF's spacing and finds no violation.

The slew misses came from a repair that saw no wires on the new nets
(``EST-0027 no estimated parasitics. Using wire load models``), since the
session read the base's SPEF only. The reset register's output gained a
copied gate and its inverter (``_23757_``) 11 more, their pins reached 388 ps
at SS, and the same two nets start the -14.6 ps path into
``u_arbiter.credits``. The repair now runs on placement estimates
with 20% slew margin. It inserted 7 buffers on 3 nets and resized 2 cells,
which must be free to move in the legalisation that follows (locked, they
overlapped their neighbours and the stage stopped with ``DPL-0033``). A
copied gate also read ``ring_in_data[0]`` and ``ring_in_data[1]`` straight
from the ports, which the electrical check's ``port_buffers`` item flags. It
now takes the port buffers' outputs.

Run 71, the sign-off of run 70's layout, then failed on one pin only:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst eco2_g188/A1 0.3203 ns (at most 0.32)

Placement had estimated that net under 256 ps. A stage after the route
(``flow/eco/slew.tcl``) now moves the driver of every pin within 5% of the
limit one threshold flavour faster, which changes no wire, and writes the
swap into a fresh copy of the routed database as the base's threshold swap
does. In run 72 it swapped one cell (``eco2_g189`` to LVT). Run 73
(``--record``) and run 74, which compares the record, then gave:

.. code-block:: text

   SIGNOFF PASS acs_order_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acs_order_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=======================================  ==============  ==============  ==============
Sign-off figure                          run 62          run 71          runs 73, 74
=======================================  ==============  ==============  ==============
cells added, moved (at most 481 each)    294, 0          275, 2          275, 2
cells removed                            157             133             133
clock-tree changes beyond the except     50              0               0
shorts in the routing check              51              0               0
DRC markers judged                       34              0               0
LVS shorts                               34              0               0
setup at SS                              -14.6 ps        +8.9 ps         +8.9 ps
hold at FF                               +2.5 ps         +2.4 ps         +2.4 ps
worst slew at SS (limit 320 ps)          388.3 ps        320.3 ps        284.1 ps
nets routed again                        738             1,287           1,287
=======================================  ==============  ==============  ==============

Run 70 took 72 minutes in its route stage, 40 of them in the second
attempt, against 25 for run 62's route of the ECO's nets alone.

The project's own checks pass on the ECO layout: the scan shift through both
chains (4,485 and 323 flops, the 16 and 4 new flops among them), read
through a link to the ECO database under ``build/flow/acs_order``, since the
script takes a stage name only, and the layout targets (SLVT 38 of 24,230
cells, 54.2% of the core outside the memories).

Not run or not checked: the lock comparison, which finds no locked limits
beside this checkout (the limits file is unchanged here); DRC beyond the 36
of 110 windows that the command's seed draws; flat timing with the other
levels; and the top's ECO revision, which still waits for the bank.

Top clock trunk (trial runs 80 to 87)
-------------------------------------

Trial run 77 (the top alone, four threads) let the
tree builder run the trunk from the west pin to a root between the two strip
taps, over the partition row, and balance the taps with chains of delay
buffers. The estimate at the tree stage put the top's registers within
+55 ps at SS and -52 ps at FF of the partitions:

.. code-block:: text

   cts: clk partition groups at SS and FF 760.8/492.8 782.6/449.5 760.6/492.6
   cts: clk top registers less partitions 55.0 ps at SS, -52.4 ps at FF, 0 delay buffers

At global route the trunk's net over the row took 201 ps and its root 222 ps
at FF, and a south register got its clock at 949.7 ps, against about 340 ps
at the partitions' pins plus their insertion delay. Hold before repair was
-495.0 ps on 4,994 endpoints:

.. code-block:: text

     1   58.4   28.2  201.0  224.3 ^ wire14254/Y (BUFx6f_ASAP7_75t_L)
     2    9.7   27.0  222.0  446.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     1    2.4    7.3   20.0  466.3 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     2    8.4   12.1   50.6  594.1 ^ clk_strip_south/Y (BUFx12_ASAP7_75t_L)
     ...
               196.0   65.6  949.7 ^ u_registers.init_all$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                            -350.8   slack (VIOLATED)

``flow/acs/cts.tcl`` now builds the trunks itself. Each clock runs from its
pin down the west strip to the south strip (and ``clk`` up to the north
strip), then along the strip, on ``BUFx12f`` every 45 um. From a root under
the middle of the row a leg runs to a buffer under each partition's clock
pin, one per partition, since a shared buffer for two banks left them 19 ps
apart at global route (trial 85). Each strip ends in two taps, one for its
registers and one for its clock gates, and the tree builder works only on the
tap nets and the gated nets (``-clk_nets``). ``repair_clock_nets`` then
breaks clock nets over 60 um, since the spare flops about 50 um apart along
the north strip had been hung on one leaf net over 200 um long.

The matching runs in two steps. First each clock gate's branch and each
strip's ungated registers are brought to the latest branch by ``BUFx16f``
(SLVT) cells ahead of the gate or tap. Then each strip and each partition
gets a chain of ``BUFx16f`` and ``HB1xp67`` (RVT) cells. A bank's pin must
lead the order partition's by 160 ps at SS but 125 ps at FF, and the two
cells keep 0.66 and 0.45 of their SS delay at FF, so a mix of both meets
both corners. The counts are planned for the earliest common arrival that
every point meets within 8 ps. The partitions' insertion delay now takes the
same 5% derate as the arrivals that it is added to. Both steps run on the
placement estimate, and once more on a global route made in the stage,
whose route is not kept.

=======  =====================================================  =========================================
Trial    Change                                                 Result
=======  =====================================================  =========================================
80       trunks, taps, ``-clk_nets``; matching with             1,431.7 ps at SS at the tree stage;
         ``BUFx4`` on branches                                  legalising the piled chains moved the
                                                                banks to 1,545 ps
81       legalisation before each measurement, derated          planner took the least error, not the
         insertion                                              earliest arrival: 1,470 ps at SS
82       high cell made of trunk buffers 20 um to either        matched within 9 ps at the tree stage,
         side (40 um of wire each)                              but the order partition 246 ps late
                                                                at SS at global route
83       compact cells only, earliest arrival within 8 ps       963 ps at SS at the tree stage; at
                                                                global route the top 16 to 36 ps late,
                                                                gated trees grew 20 to 119 ps
84       matching again on an incremental global route          did not settle: three cells moved both
                                                                strips by 55 ps
85       one correction from a global route in the stage,       clk within 32.5 ps (SS) and 17.2 ps
         counted at once                                        (FF) at global route
86       a buffer and leg per partition,                        see below
         ``repair_clock_nets`` at 60 um
87       ``make groute-top`` with the committed script          see below
=======  =====================================================  =========================================

Mean clock arrival at global route, parasitics from the route, before
repair. Each partition's figure is its pin's arrival plus its view's
insertion delay with the 5% derate. Trial 77's top figure is the one
register above, since its stage kept no mean.

=====================  ===================  ==================  ==================
Mean arrival, SS / FF  Trial 77             Trial 86            Trial 87
=====================  ===================  ==================  ==================
clk, top registers     949.7 at FF (one     1,117.3 / 631.3     1,107.6 / 625.4
                       south register)
clk, ``u_bank0``       pin about 340 at FF  1,112.9 / 621.9     1,109.8 / 619.8
                       plus insertion
clk, ``u_bank1``                            1,113.9 / 617.8     1,112.3 / 616.8
clk, ``u_order``                            1,120.4 / 623.5     1,114.5 / 619.3
clk, ``u_bank2``                            1,136.8 / 634.6     1,133.1 / 633.1
clk, ``u_bank3``                            1,140.5 / 633.7     1,134.3 / 628.6
clk, widest gap        not measured         27.6 / 16.8         26.7 / 16.3
ring_clk, top          not measured         628.3 / 337.5       624.8 / 335.3
ring_clk, partitions   not measured         629.3-644.2 /       627.1-642.0 /
                                            337.1-354.2         335.6-352.9
=====================  ===================  ==================  ==================

Trial 87 is ``make groute-top`` with the committed script. Its tree stage
printed these lines before and after the correction from the global route:

.. code-block:: text

   cts: clk at SS/FF: south 1002.7/557.8, north 997.2/554.9, u_bank0 997.2/570.0, u_bank1 1000.2/567.7, u_order 1012.6/561.3, u_bank2 998.5/565.9, u_bank3 1004.1/568.1
   cts: clk at SS/FF: south 1113.6/628.9, north 1113.0/628.7, u_bank0 1021.0/584.5, u_bank1 1018.7/579.2, u_order 1032.9/574.7, u_bank2 1023.8/580.6, u_bank3 1031.5/584.4
   cts: chains planned for 1105.6/620.9 ps, worst error 8.0 ps
   cts: clk 167 branch cells and 17 point cells from the global route

The first line is on the placement estimate after matching, the second on
the stage's own global route. The stage added 610 delay cells on ``clk`` and
25 on ``ring_clk``, and its hold repair 11,168 buffers for 4,125 endpoints
(trial 77: 7,272 for 2,993). The arrivals in the table were then measured
on ``14_cts.odb`` with a global route of its own and the route's parasitics.
The two east banks stay 20 to 25 ps later than the west ones at SS, so the
widest gap at SS is just over the 25 ps between levels.

The worst register clock-pin slew at global route is 233.1 ps at SS and
202.2 ps at FF (trial 87), on the leaves of the crossbar's gated trees in the
north strip, and the top's own registers spread from 1,019.7 to 1,293.9 ps
at SS. The latency grew from about 760 ps at SS at the
partitions' registers to about 1,120 ps, of which the trunk to the root is
about 330 ps. The gated trees in the busy parts of both strips still grow
by up to 119 ps from the estimate to the global route, which is why the
correction from a route in the stage is needed.

Timing at global route before the stage's repair, paths from ``scan_en``
left out:

=========================  ====================================  ====================================
Worst path                 Trial 77                              Trial 87
=========================  ====================================  ====================================
hold at FF                 -495.0 ps on 4,994 endpoints,         -82.3 ps on 2,450 endpoints,
                           ``u_order`` into                      ``u_bank2/w_data[216]`` into
                           ``u_registers.init_all`` -350.8 ps    ``u_axi.g_place[2].place_beat[216]``
setup at SS                -661.1 ps, ``u_ingress.skid_valid``   -243.3 ps, ``axi_wready`` into
                           into ``u_bank3``                      ``u_axi.u_w_gate`` (enable);
                                                                 -220.2 ps ``u_ingress.skid_valid``
                                                                 into ``u_bank3``
=========================  ====================================  ====================================

The global route stage's hold repair of trial 87 was stopped after 14
minutes in its first iteration, so there are no figures after repair.

Not run: the global route stage's repair to its end, detailed route, the
final stage and sign-off of the new tree, and flat timing across the
hierarchy. The bank's routed views do not exist yet, so its clock-tree
stage's views stand in and its insertion delay is an estimate. The
clock-pin slew at TT was not measured; at SS and FF the crossbar's leaves
are far over the 60 ps that sign-off allows at TT, so those gated trees
need smaller leaf clusters. The tree stage's hold repair still works on the
placement estimate, on which the partitions stand 30 to 55 ps later than the
top's registers once the correction from the global route is in, so it adds
more buffers than the global route needs.

Not run or not measured
-----------------------

ECO 1 (the bank is not routed), the top's ECO revision, the bank's detailed
route (its global route overflows), a top build from
the RTL after freeze (it needs a routed bank), the top's whole sign-off run
alone (about four hours of the machine), and flat timing of the new order
partition with the other levels. The reset assertion share was measured
on the order partition only (run 76).
