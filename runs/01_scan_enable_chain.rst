Scan enable chain in the first real placements
==============================================

The first placements of the real order partition (21,370 cells) and bank
(39,051 cells) joined every scan flop's SE pin to ``scan_en`` when the flops
were swapped, ahead of global placement. Global placement ended far off:

::

    acs_order 8_global_place: worst slack max -2835.09, tns max -5922001.00
    acs_bank  8_global_place: worst slack max -2563.86, tns max -9286384.00

The worst path ran from the ``scan_en`` port through some 70 buffers in a row,
each driving the next and a few SE pins, to the last flops on the net:

::

    14  16  29  55  2877 v load_slew313/Y (BUFx12_ASAP7_75t_R)
    13  15  27  50  2927 v load_slew312/Y (BUFx10_ASAP7_75t_R)
    ...
        27   1  3924 v lst_desc_q[1]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The placer's timing-driven repair fixes slew along the net's Steiner tree, so
a net of 4,800 loads spread over the whole partition became one long chain.
The SDC leaves ``scan_en`` free in the flow, with an input delay on ``clk``, so
that the shift paths get their hold repair, and the chain was therefore timed
as a functional path.

The swap now leaves SE and SI open. After global placement the chain stage
joins them, and builds the scan enable tree by location: a ``BUFx4`` for each
6 um bin of SE pins, a ``BUFx8`` for each 24 um bin of those, a ``BUFx12`` for
each 96 um bin, and the port drives the few that are left (3 in each
partition). The placer no longer sees the net.

==============================  ================  ================
Global placement, WNS and TNS   SE on scan_en     SE joined later
==============================  ================  ================
``acs_order``                   -2,835 ps         -227 ps
                                -5,922 ns         -3.88 ns
``acs_bank``                    -2,564 ps         -288 ps
                                -9,286 ns         -2.87 ns
==============================  ================  ================

The bank's RTL changed between the two runs (39,051 and then 34,116 cells), so
its figures compare the cause, not the same netlist. Hold on the tree's
branches is not checked before the clock tree is built.
