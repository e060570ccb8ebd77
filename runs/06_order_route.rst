Clock tree and routing of the order partition
=============================================

This is the first run of the order partition past detailed placement. It
covers the clock tree, global and detailed route, fill, the final database
and the GDS. The stages start from ``12_detail_place.odb`` and write
``14_cts`` to ``17_final`` and ``acs_order.gds`` in the level's build folder.

The tree is the kit's buffers (``BUFx4`` to ``BUFx12``, LVT) with the clock
wire estimated as M5. The four list RAMs are taken off the tree before it is
built and hung afterwards on the leaf net of the nearest ungated flop. After
the tree, the SDC is read again with the tree built, so every port counts
from the mean clock arrival. Setup and hold are repaired at SS and FF together.

Hold buffers on the scan enable
-------------------------------

The first tree needed 3,351 hold buffers, and setup after legalisation fell
from -7.8 ps to -56.0 ps. Before repair nearly every endpoint missed hold:

::

    worst slack min -194.07
    [INFO RSZ-0046] Found 6794 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3351 hold buffers.

    failing hold endpoints by pin (SS)   SE 4219   D 298   SI 135

The flow leaves ``scan_en`` free so that the shift paths get their hold
repair, but the SDC gives it a plain ``-clock clk`` input delay, where every
other core port counts from ``at_mean_arrival``. Once the clocks were
propagated, the enable reached every SE pin about 200 ps before the flops'
clock (about 327 ps at SS), and repair buffered the whole enable tree.
Sign-off holds ``scan_en`` constant in both modes, so those buffers bought
nothing. The flow now counts ``scan_en`` from the mean arrival in each of the
new stages, and the SE failures are gone (the worst path from ``scan_en``
meets hold by 49 ps). The SDC itself should carry this, so that the other
levels get it too.

Hold at the input ports
-----------------------

With the enable fixed and a hold margin of 10 ps, repair still added 3,389
buffers, and setup ended at -47.6 ps, all on ``lst_desc`` inputs:

::

    ^ lst_desc[212] (in)                              1273.6
    ^ hold5194/Y (BUFx2_ASAP7_75t_R)                  1309.8
    ^ hold2486/Y (BUFx2_ASAP7_75t_R)                  1340.3
    ^ hold5195/Y (BUFx2_ASAP7_75t_R)                  1374.9
    ^ input1954/Y (BUFx2_ASAP7_75t_R)                 1411.3
    ^ hold2487/Y (BUFx2_ASAP7_75t_R)                  1451.9
    ^ lst_desc_q[212]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1453.3   slack -47.6

The input flops miss hold at FF by about 27 ps before repair (256
``lst_desc_q``, 16 ``lst_slot_q`` and the list and context strobes), because
the minimum input delay is 0 against the mean clock edge. A ``BUFx2`` adds
about 12 ps at FF and 35 ps at SS. So 27 ps plus a 10 ps margin takes four
buffers, about 140 ps of the 215 ps that the port keeps after its
uncertainty. The margin is now 4 ps, and setup is repaired again, without
buffer removal, once the hold buffers are legalised. That gave +4.7 ps setup,
+0.8 ps hold and 1,924 hold buffers after the tree.

The placed database was rebuilt after the chain change, between this run and
the final one. The new placement starts the tree stage at -24.3 ps instead of
-7.8 ps. Its global route needed 40 extra iterations to clear the overflow,
and it read -93 ps before repair. The figures below are from that placement.

Results
-------

Setup is at SS and hold at SS and FF, with the tree propagated. The placed
column has ideal clocks. The next two columns estimate parasitics from
placement and from global routing, the routed column is from extraction
(sign-off's figures). Cell area leaves out the four RAMs (2,809 um2).

==============  =========  ==========  ============  ============  ============
Run 15's        Placed     Clock tree  Global route  Global route  Routed,
database                               unrepaired    repaired      filled
==============  =========  ==========  ============  ============  ============
WNS             +0.3 ps    -26.1 ps    -93.0 ps      -5.9 ps       -35.6 ps
TNS             0          -0.12 ns    -0.73 ns      -0.006 ns     -0.12 ns
Hold (FF)       not timed  -0.8 ps     -1.6 ps       -13.2 ps      -14.6 ps
Overflow                               0 after 40    0
                                       extra passes
DRC markers                                                        0
Cell area       3,425 um2  3,764 um2                 3,761 um2     3,685 um2
==============  =========  ==========  ============  ============  ============

The global route used 44.9% of M2, 48.8% of M3, 17.1% of M4, 27.4% of M5 and
2.9% of M6. Detailed route took 10,616, 1,984, 1,504, 127 and 15 violations
through its first five iterations and ended with none, after about 50 minutes
on 4 threads. Sign-off read the final database (``-D layout``):

::

    placed_cells 25255   utilisation_pct 69.5   router_violations 0   vias 278161
    clock_latency_ns 0.326   clock_skew_ns 0.044   clock_slew_ps 58.5   port_skew_ns 0.029
    fail setup/func/SS: -0.028893 ns, u_lists.execute_bank[1]$_DFFE_PP_/QN to u_lists.execute_desc[44]$_DFFE_PP_/D; 4 of 9779 endpoints miss
    fail output_setup/func/SS: -0.035619 ns, u_replay.desc_q[56]$_DFF_P_/QN to rpl_desc[56]; 4 of 97 endpoints miss
    fail hold/func/FF: -0.014563 ns, lst_desc[249] to lst_desc_q[249]$_DFF_P_/D; 46 of 9775 endpoints miss
    fail slew/func/SS: 10 pins over; worst u_replay.desc_q[45]$_DFF_P_/D 0.3616 ns (at most 0.32)

Placement, macros, grid, routing, antenna, parasitics, corners and clocks
passed every item of their own. Each still fails because its pending row
now has nothing under it.

What is open
------------

Setup after routing misses on two groups. The first is the replay
descriptor outputs (``rpl_desc[53:56]``), whose port chains are slower once
routed. The second is ``u_lists.execute_desc``, fed from ``execute_bank``.
The 10 slew misses are on the nets into ``u_replay.desc_q``, so they belong
to the same group as the first. The hold misses are the ``lst_*`` input flops
of the east half, where the 4 ps margin and the setup repair after it left
up to 15 ps at FF. Clock slew (58.5 ps against 60) and port skew (29 ps
against 30) pass with little to spare.

The placed database was rebuilt once more (at the chain and spare changes)
while this run was routing. On that database the tree stage stops at once
with ``ODB-0370`` on ``spare_21_9``, because the spare flops are now
``dont_touch`` and the tree builder must disconnect their clock pins. The
route stages were therefore not rerun on it, and their stamps are out of
date. Not checked: DRC and LVS on the GDS, power and IR drop, the bank and
the top, and the flow's extracted timing against sign-off's beyond the WNS
(-34.8 ps in the flow, -35.6 ps in sign-off).
