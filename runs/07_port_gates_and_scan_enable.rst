Port gates, scan enable and spare flops
=======================================

After the first placement of every level (05_first_full_placement) the bank
missed on two gated outputs, the top on ``scan_en`` alone, and the top's scan
check found 22 flops off every chain. This round fixed the three causes and
reran all levels through detailed placement.

Port gates in the port trace
----------------------------

The bank's two worst endpoints were gated outputs whose flop had stayed with
the tag loop at the north end while the pin is on the south edge:

::

    u_loop.evt_credit_pin$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)    58.3
    _30404_/Y (INVx1_ASAP7_75t_L)                               69.3
    _30405_/Y (AND2x2_ASAP7_75t_L)                              98.2
    place4422/Y (BUFx12f_ASAP7_75t_L)                          127.5
    output6346/Y (BUFx12f_ASAP7_75t_L)                         264.0
    evt_credit (out)                                           264.3   slack -49.3

The trace that moves each port's cells to its pin follows only inverters and
buffers back from the pin, so it stopped at the AND gate of the port gate
(``acs_port_gate``) and moved nothing. The gate flop of that port
(``u_loop.u_evt_credit_gate.u_gate``) stood at (28.0, 164.7) um, 165 um from
the pin. The trace now passes a two-input gate whose other input comes from a
``u_gate`` flop, goes on through the data input, and moves the gate flop
with the chain. In the new placement the ``evt_credit`` chain (flop, inverter,
gate, gate flop and three buffers) stands within 3 um of its pin, and
``evt_credit`` and ``init_done`` meet. The cost moves to the flop's input,
which now crosses the bank from the tag loop. Repair met that path with
65 ps to spare.

We also tried inserting the port buffers before the move instead of at the
repair stage, so that each buffer would be packed with its chain (runs 17 and
18). The order partition gained from it (+17.4 ps against +3.6 ps without),
but in the bank the 996 output buffers crowded the north band further. Its
worst context bit went from -18 to -29 ps, and the utilisation that CI checks
after global placement rose to 48.6%, outside the 46% target and its 2 points.
The port buffers are again inserted at the repair stage.

Scan enable at the top
----------------------

The top's only misses were ``scan_en`` to the banks' ``scan_en`` pins (-70
and -27 ps), timed as a single-cycle ``clk`` input across about 400 um. The
functional sign-off mode holds ``scan_en`` at 0 by case analysis, and the
shift mode runs both clocks at 10 ns, so the flow's reading of the functional
constraints was the one at fault. It keeps ``scan_en`` free so that shift paths
get their hold repair, and now gives paths from the port a multicycle of 8
(9,408 ps) for setup, with hold at the launch edge. Without an at-speed
capture mode, a change of ``scan_en`` always has a whole shift cycle. The
exception is not in the branch that sign-off reads.

Spare flops
-----------

The spare stage runs after the chains, so its flops (one in every spare group)
were off every chain and clocked from the group's tie cell. They are now
clocked by ``clk`` and spliced into chain 0 behind the nearest chain flop,
whose scan enable buffer they share. An ECO adds flops only on ``clk``, and
each new flop must join an existing clock leaf and chain, so an ECO that takes
a spare flop rewires only its D and output. Leaving them off with a written
reason would have forced a restitch of the frozen chains at the first ECO.

The same stage left the spare gates and tie cells without supplies, because it
marked them ``dont_touch`` before ``global_connect``:

::

    [WARNING ODB-0383] spare_29_tie is marked do not touch and will be skipped in global connections.

The supplies are now joined first.

Scan outputs
------------

The scan shift check on the new order partition read ``scan_out`` as unknown
wherever the chain carried a 1 (fields: cycle, ``scan_in``, ``scan_out``):

::

    S 4723 1 0 x 0
    S 4724 0 1 x x

Stitching disconnected each ``scan_out`` port from the synthesised tie and
buffer that held it low, but left both cells in place. The written netlist
then kept that buffer on a net of the port's name beside the chain's own
output buffer, so the port had two drivers. The chain stage now removes the
tie, the buffer and their nets. The placed figures below are from the runs
with this change, which did not move the bank's slack. The shift simulation
of the order partition then passed with its spare flops on chain 0:

::

    SCANSHIFT PASS: acs_order, chain 0 4469 flops, chain 1 319 flops, every scan flop shifted

Results
-------

==========================  ==================  ==================  ====================
Placed (slow)               Runs 14 to 16       Runs 19 to 21       Scan flops on chains
==========================  ==================  ==================  ====================
``acs_bank``                -49 ps, -0.14 ns    -12.6 ps, -0.10 ns  8,649 of 8,649
``acs_order``               +0.3 ps, 0 ns       +3.6 ps, 0 ns       4,788 of 4,788
``acs``                     -70 ps, -0.10 ns    -0.6 ps, -0.001 ns  6,352 of 6,352
==========================  ==================  ==================  ====================

The top's scan check now finds 5,999 flops on chain 0 (5,977 and the 22 spare
flops) and 353 on chain 1, and both partitions' chains hold their spares too
(22 in the order partition, 35 in the bank).

``scan_en`` no longer appears among the top's failing paths. Its one miss is
``dsp_valid``, gated from the top's own ``u_reset_sync.reset_logic`` through an
``OR3x4`` and an ``INVx1`` that drives the wire to the north pins (181 ps):

::

    u_reset_sync.reset_logic$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     69.4
    _15845_/Y (OR3x4_ASAP7_75t_L)                               174.3
    place9779/Y (BUFx12f_ASAP7_75t_L)                           253.9
    _15846_/Y (INVx1_ASAP7_75t_L)                               434.8
    output14213/Y (BUFx2_ASAP7_75t_L)                           500.4
    dsp_valid (out)                                             501.6   slack -0.6

This is the reset gating that the partitions had before their port gates
(02_reset_gating), at the top's dispatch port. It is left to the top's RTL.

The bank now misses on 20 endpoints, all context and list bits in the north
band (worst ``ctx_data[317]`` at -12.6 ps), against 12 before. Their chains are packed at the pins and then
spread by legalisation through a band that also holds the context queue, so an
output buffer can end up 20 to 30 um from its pin. The band's room is still the
cause, and it is left for the next change of the bank floorplan.

Pictures of each placed level are in ``runs/`` (``acs_bank_placed.png``,
``acs_order_placed.png``, ``acs_placed.png``). Standard cells are drawn as
filled boxes, coloured by top-level module in the partitions and by partition
at the top, with the memories in dark blue, pins in red, spare cells in black
and the keep-out hatched.

The early sign-off runs pass (SIGNOFF PARTIAL) on the placed bank and order
partition and on the top's synthesised netlist. The top's run needs
``-D views=build/flow/stub``, because the flow writes the partitions' slow and
fast views but no typical one, and the top's configuration asks for all three.

Not checked: hold, the clock trees, global and detailed routing. The order
partition's clock tree and routing stages were built from the previous
placement, and must be run again from this one.
