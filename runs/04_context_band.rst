Context band of the bank after the port gate change
===================================================

The RTL now gates the port valids and readies from a gate beside each port
group (``acs_port_gate``), and the reset paths of 02_reset_gating are gone
from both partitions. The order partition (22,282 cells) now meets the
clock after placement:

::

    acs_order 12_detail_place: worst slack max 1.85, tns max 0.00

The bank (31,124 cells) met it nearly before legalisation and lost it there:

::

    11_repair        worst slack max -57.48    tns max -143.43
    12_detail_place  worst slack max -143.73   tns max -13522.43   (first legalisation)
    12_detail_place  worst slack max -156.52   tns max -6134.79    (after repair and legalisation)

    243 u_context.g_entry -> ctx_data
     19 u_context.g_entry -> ctx_desc

All but a few of the 273 failing endpoints are context outputs. Their 587
chains of flop, inverter, port buffer and repair buffer stand in the rows
along the east half of the north edge, about 40 um wide and 20 um deep above
the east RAM column and the tag regfile, together with the logic that the
placer had put there. That band is overfull, and legalisation, whose window
we had opened (``-max_displacement {2000 400}``, in microns) after a run in
which one cell found no site, pushed context cells down the channel and away
from their pins.

The cause is room at the north-east corner, not the logic. The next run
moves the RAM columns south so that the north band is deeper than the south
band, which holds fewer and narrower port chains, and keeps the context pins
in the east half of the north edge as the architecture places them.

=================  =========================  =========================
Placed (slow)      before (run 11)            this run
=================  =========================  =========================
``acs_order``      -137 ps, -2.08 ns          +1.9 ps, 0 ns
``acs_bank``       -124 ps, -1.98 ns          -157 ps, -6.13 ns
=================  =========================  =========================

Both netlists changed between the runs (bank 27,851 to 31,124 cells), so the
bank's figures compare the failure, not the same netlist. Hold and routing
were not checked.
