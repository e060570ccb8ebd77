Cell count of the top's own logic
=================================

The specification's ceiling for the top is 20,000 cells with a size ratio of
1.0, counted on the flow's synthesised netlist without buffers and ties. The
flow's synthesis of the top gave 22,490 such cells, of which 9,744 were flops.
Yosys alone, mapped to the same library, counted 19,236.

The largest single item was the W path of the AXI unit. Every bank had its own
queue of four 257-bit beats at the top, 4,112 flops in all, behind a 16-way
multiplexer. Those beats are copies of lines that the banks already hold in
their fill entry buffers. We replaced the four queues with one shared queue of
four beats that the top fills by pulling. It sends ``w_credit`` only to the bank
of the oldest write address whose beats are not yet credited, and each credit
claims a queue place. The banks now start with no W credit. The second change
removed the release skid register. The release fan-out now passes every beat to
its bank in the cycle after the pin, and ``rel_ready`` only rises while every
bank keeps two free release places, so a beat never has to wait at the top.

The rest of the top holds registers that the function needs (the ingress
queues, both crossbar levels, the R capture at the pins and the request
channels), so it was left alone. Only the head of each request channel's queues
was rewritten as a one-hot AND-OR, which Icarus can elaborate and which maps to
slightly fewer cells.

Flow synthesis, counted from ``1_synth_stat.txt``:

::

    before   24,208 cells   1,716 BUFx2   2 ties   9,744 DFFHQNx1   2,801 INVx1
    after    18,812 cells   2,062 BUFx2   2 ties   6,334 DFFHQNx1   2,497 INVx1

=====================  ========  ========  ============  ============
Count                  Before    W queue   Release skid  Request head
=====================  ========  ========  ============  ============
Yosys cells            19,236    15,813    14,597        14,584
Yosys flops            9,744     6,631     6,330         6,330
Flow cells (logic)     22,490    17,989    17,124        16,748
Flow flops             9,744     6,635     6,334         6,334
=====================  ========  ========  ============  ============

The flow counts about 1.15 times Yosys's figure. Most of the difference is the
inverters on flop outputs (2,178 of the 2,497), because the flow maps only
``DFFHQNx1`` and most of the top's flops drive a partition pin or a top port.

The twelve bench runs pass after each change with unchanged figures
(``dispatch_per_kcycle`` 1,000, ``two_beat_dispatch_per_kcycle`` 500,
``hit_latency_cycles`` 9). The sign-off size check was not run on the new
netlist, because its configuration reads the netlist from the flow's own build
folder. The W queue now carries four beats in seven cycles, which no bench run
measures.
