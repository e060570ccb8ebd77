Port buffers, setup repair and port flops at their pins
=======================================================

The partitions' remaining misses outside the reset gating were ports whose
flop stood far from its pin. In the bank the context queue's head entry is
written from the line RAMs, so the placer left it beside the RAMs, up to
200 um from the context pins at the north edge:

::

    u_context.g_entry[0].g_inner.data[330]$_DFF_P_/QN   82
    _26370_/Y (INVx2_ASAP7_75t_L)                       115
    place3092/Y (BUFx12f_ASAP7_75t_L)                   152
    output4543/Y (BUFx12f_ASAP7_75t_L)                  287
    ctx_data[330] (out)                                 290   slack -75

    flop at (69.2, 26.5) um, pin at (59.9, 228.7) um

We changed the placement stages in three steps, each run on both partitions
from global placement on:

1. The repair stage buffers every port (``buffer_ports``) and repairs setup
   (``repair_timing -setup``) after ``repair_design``, and the detailed
   placement stage repairs setup once more after legalisation and legalises
   again. The scan chains start at the flop nearest ``scan_in`` and end at the
   flop nearest ``scan_out``.
2. After global placement, each port's flop and the inverters or buffers
   between it and the pin were moved onto the pin. With up to 3,100 cells
   stacked on the edge, legalisation spread them far along the rows, and the
   bank got worse (TNS from -7.3 ns to -10.7 ns).
3. The port cells are now packed in pin order into the rows nearest their
   edge, each chain at the free place closest to its pin. The trace from a
   pin back to its flop stopped after three cells, and the context bits that
   the placer had buffered twice were left behind, so the trace now follows
   up to eight buffers.

=================  =================  =================  =================  =================
Placed (slow)      No repair          Step 1             Step 2             Step 3
=================  =================  =================  =================  =================
``acs_order``      -268 ps, -4.31 ns  -140 ps, -2.18 ns  -140 ps, -2.30 ns  -137 ps, -2.08 ns
``acs_bank``       -286 ps, -7.02 ns  -125 ps, -7.31 ns  -134 ps, -10.7 ns  -124 ps, -4.56 ns
=================  =================  =================  =================  =================

The bank column of "No repair" is the 39,051-cell netlist, the others the
27,851-cell one that followed it. After step 3 the order partition misses only
on the reset gating (18 endpoints, 02_reset_gating). The bank misses on the
reset gating (8 gated outputs, worst -124 ps), on 55 context bits and 26 W
bits whose flops the trace of step 3 had not reached (worst -75 ps), on 21
``ar_line`` bits (the line address register beside the fill entries), and on
``evt_desc`` into the four event buffer entries (40 endpoints, about -20 ps).
With the deeper trace (run 11) the bank's TNS fell to -1.98 ns, with the
worst slack unchanged at -124 ps on the reset gating.

Hold, routing and congestion were not checked. The chains were not simulated.
