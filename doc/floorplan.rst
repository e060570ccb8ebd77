Sandalwood-ACS floorplan
========================

Port budgets
------------

Every partition port is a flop next to its pin, so a path between two
partitions, or between the top and a partition, is split three ways: the
sender's flop and output buffer, the top's wire and repeaters, and the
receiver's input buffer and flop. We give each partition a fixed share of the
cycle at every port and leave the rest to the top. The partition's SDC then
sets its input and output delays to the period less its own share, counted
from the mean clock arrival at its registers.

On ``clk`` a partition keeps 250 ps at each port. That share includes the
35 ps of setup uncertainty, so about 215 ps remain for clock-to-output and the
output buffer, or for the input buffer and setup. The delay outside is
1,176 - 250 = 926 ps. Between two partitions the top is left with
1,176 - 2 x 250 = 676 ps for wire, repeaters and clock mismatch. Where the
top drives a partition from its own flop, as with the flow hash ahead of
``evt_*``, the top has 926 ps less its own uncertainty, and its logic counts
against that.

On ``ring_clk`` a partition keeps 3 ns of the 10 ns cycle, so ring ports carry
7 ns outside and the top keeps 4 ns for the hop between neighbouring nodes.
In the shift mode both clocks run at 10 ns and every partition port takes the
same 3 ns share.

================================  ============  ==========  ======================
Ports                             Clock         Inside      Input and output delay
================================  ============  ==========  ======================
core ports, functional mode       ``clk``       250 ps      926 ps
ring ports, functional mode       ``ring_clk``  3,000 ps    7,000 ps
every port, shift mode            its own       3,000 ps    7,000 ps
``rst_n``, ``ring_rst_n``         none          see below   none
================================  ============  ==========  ======================

The scan ports follow their chain's clock, so ``scan_in[0]`` and
``scan_out[0]`` count as core ports and ``scan_in[1]`` and ``scan_out[1]`` as
ring ports.

The minimum delays are 0 on both sides, so each partition meets hold against
its own mean clock edge. The skew between partitions is left to the top's run
and to flat timing, where the top balances the partitions' clock pins.

The raw resets have no clock. Each is bounded by a maximum delay of one core
period from the pin and has no hold check. A reset that reaches a gated port
valid or ready is also held to that output's budget, so the path from a
partition's ``rst_n`` pin through its synchroniser to a gated output has the
same 250 ps as a data port. The synchroniser and its fan-out to the gated
ports must be placed to fit in that share.
