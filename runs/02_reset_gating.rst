Placed timing of the partitions before setup repair
===================================================

With the scan enable out of the way, the order partition (21,370 cells) and
the bank (39,051 cells) were placed through detailed placement with no
timing repair beyond the placer's own. Both missed the 215 ps that the port
budget leaves inside a partition for an output:

::

    acs_order  worst slack max -268.37   tns max -4306.76
    acs_bank   worst slack max -285.69   tns max -7017.51

    Startpoint: u_reset.u_stage2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: ctx_pop[2] (output port clocked by clk)
      u_reset.u_stage2/QN (DFFASRHQNx1_ASAP7_75t_R)   93.9
      _23521_/Y (OR2x2_ASAP7_75t_L)                  189.2
      place1384/Y ... place1382/Y (three buffers)     427.1
      _23528_/Y (NOR2x1_ASAP7_75t_R)                 450.8
      ctx_pop[2] (out)                               483.4
      slack (VIOLATED)                              -268.4

Every failing endpoint of the order partition, and the worst of the bank, is a
port valid, ready or credit gated by ``reset_port`` of the partition's
``acs_reset_sync``. That signal is the second asynchronous stage ORed with the
synchronous reset, and it reaches a gate at every gated port on both the
north and the south edge, 229 um apart. From one source in the middle, the
wire alone is about 115 um to either edge. Clock-to-output of the
``DFFASRHQNx1`` (94 ps), the OR, the wire, the gate and the pin buffer cannot
fit in 215 ps however the cells are placed.

The stage-2 flop's falling edge does not in fact reach the ports, because the
synchronous reset still holds ``reset_port`` high for two more cycles. The
path that releases the ports starts at the ``reset_logic`` flop, and it has
the same fan-out across the partition. This is a fault of the structure, not
of the placement, and it goes back to the RTL and constraints: a copy of the
gate's source next to each group of gated ports, or a stage that releases the
ports from a flop beside them.

The other misses in the bank were ports whose flop the placer had pulled away
from the pin: ``evt_desc`` into the four event buffer entries (-47 ps),
``ar_line`` (-22 ps), ``rls_data`` (-3 ps), and ``scan_out[0]`` from the last
flop of a chain that ended at the far side of the bank (-103 ps). Those went
to the flow (port buffers, setup repair and chain ends, in the next record).

Hold and routing were not checked at this stage.
