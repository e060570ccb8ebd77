Sandalwood-ACS floorplan
========================

The block is a row of five hardened partitions between two strips of top-level
logic. From west to east the row holds bank 0, bank 1, the order partition,
bank 2 and bank 3, behind a narrow west strip with the ingress register, the
flow hash and the ring head. The north strip carries the dispatch crossbar and
the release fan-out to the dispatch and release pins, and the south strip the
AXI4 master, the bank event queues and the ring return. Data runs south to
north through every bank: fills arrive from the AXI pins at the south edge and
contexts leave for the dispatch pins at the north edge. Every bank is an
upright copy of the same abstract. The plan mirrored banks 1 and 3, so that
each pair's context pins would meet over the channel between the two banks,
but the router could not reach a mirrored bank's M3 pins (see Top).

::

    north pins: dispatch and release, west of the keep-out                [keep-out]
    +-------------------------------------------------------------+-----------+
    | north strip: crossbar level 1 over each pair, level 2, release fan-out  |
    +-----+--------+--------+-------+--------+--------+-----------------------+
    | W   | bank 0 | bank 1 | order | bank 2 | bank 3 |                       |
    |strip|   R0   |   R0   |  R0   |   R0   |   R0   |                       |
    +-----+--------+--------+-------+--------+--------+-----------------------+
    | south strip: AXI master, event queues, ring return                      |
    +-------------------------------------------------------------------------+
    south pins: AXI4, centred                west pins: ingress, ring, clocks, scan

Outlines
--------

The outlines come from the synthesised cell area, counted with every flop at
the size of its scan twin (``SDFHx1`` is 0.36 um2 against 0.29 um2 for
``DFFHQNx1``), and from the specification's starting utilisation of the area
outside the macros: 46% in the banks and 50% in the order partition. All
partitions share one height, so the row is straight and the strips are
rectangles. A partition's width then follows from its area:

.. math::

   W = \frac{A_{macros} + A_{cells} / u}{H - 2m} + 2m

where ``m`` is the 1.08 um margin between die and core edge. The top's width
is the row: a west strip, four banks, the order partition and five
channels of 10 um. The 4:3 outline fixes the die height from that width, and
the strips take what is left after the row and its two channels. A taller row
makes the partitions narrower and the die smaller, so we take the tallest row
that still leaves at least 45 um for the north strip (the keep-out's height)
and 35 um for the south strip. The north strip gets 55% of the remainder,
because the 512-bit context path is the widest bus in the block.

The row is 211.68 um high (776 rows of core). It was derived from a bank of
27,851 cells, where 216.00 um just met the strips' minima and two rows were
kept in hand. The bank has since grown to 31,182 cells, for which the tallest
row would be 224.64 um and the die about 5% smaller. Because the bank's area
has moved by up to 20% between netlists, we keep 211.68 um until RTL freeze
and derive the height once more from the frozen netlists. The figures below
are from the current synthesis.

The die is the outline fixed at RTL freeze, 464.40 x 349.92 um, and the top's
flow takes it as given. The west strip takes what the row leaves of the
width: with the partitions of this netlist, a bank 86.184 um wide and the
order partition 47.736 um, that is 464.40 - 2 x 1.08 - 4 x 86.184 -
47.736 - 5 x 10 = 19.768 um. Every partition's origin then goes on the 0.432 um
grid, so bank 0 starts 20.088 um east of the core edge and the gap east of
bank 3, the fifth channel of the sum, is 9.072 um to the core edge. Growth
of a partition's width comes out of the west strip, and the floorplan stops
if less than 18 um would be left.

===================  ==========  ============  ===========  ===============  ==============
Level                Cells       Cell area     Macro area   Outline (um)     Utilisation
                                 with scan
===================  ==========  ============  ===========  ===============  ==============
``acs_bank``         31,182      5,239 um2     5,899 um2    84.89 x 211.68   46%
``acs_order``        22,227      3,313 um2     2,809 um2    47.30 x 211.68   50%
``acs``              18,810      3,550 um2     partitions   464.40 x 349.92  strips
===================  ==========  ============  ===========  ===============  ==============

At that height the die is 464.40 x 349.92 um, the north strip 62.64 um and
the south strip 53.44 um high. The top's own cells fill about 6% of the
strips, which are sized by the wires that cross them, not by cells.

.. figure:: ../runs/acs_placed.png

   The placed top. Each partition's cells are drawn from its own placed
   database (banks light blue, order partition light green) with its
   memories in dark blue. The top's cells are coloured by module: the AXI
   master blue, the crossbar orange along the north strip, ingress green,
   the ring registers purple and the release fan-out teal. Pins are red, spare
   cells black, and the keep-out at the north-east corner is hatched.

Channels between partitions are 10.0 to 10.4 um wide, because every
partition's origin is put on a 0.432 um grid that holds the placement sites
and the M5 tracks. A partition's die width is an odd multiple of 0.024 um
(half the M5 pitch), so that the M5 pins of a mirrored copy also land on the
top's tracks. M5 allows wires on its tracks only, and the macro stage fails
when a partition's M5 pin is off them. The M3 pins of a mirrored copy then
stand half a track off the top's M3 grid, because no width centres both grids
at once. The router must reach them off grid, and that is checked only at
routing.

Context bank
------------

The four line RAMs stand in two columns of two at the west and east edges of
the bank. The kit's RAMs have every pin on the west edge, so the west column
is mirrored (``MY``) and the east column is upright (``R0``), and both pin
edges face the channel between the columns, which is about 48 um wide and
holds the bank's logic. The columns leave bands across the full width at the
north and south edges for the port flops. The north band takes the context
queue ahead of its 587 context pins as well as the release and list ports,
and the south band the fill and W data of the AXI ports and the events. The
south band holds the port flops of 259 W pins and 267 R and B pins, so it
takes 45% of the height that the columns leave (16.2 um once the columns
stand on the 2.16 um grid) and the north band 55% (22.9 um).

Line RAM i holds bytes 16i to 16i+15 of a line, so RAMs 0 and 1 in the west
column hold the low half of every line and RAMs 2 and 3 in the east column
the high half. The context bits follow their RAMs. Bits 0 to 255 have their
pins over the west column's end and bits 256 to 511 over the east column's
end, and each half of the context queue sits in the band beside the RAM pins
that feed it. A 256-bit beat on R, W or the release port is bytes 0 to 31 or
32 to 63 of the line, and the fill and release buffers shift or merge a line
a beat at a time, so beat bit k meets line bits k and k+256 in one RAM row,
one in each column. Its logic lies across the channel, and its pins stand
over the channel. R and W bits alternate in groups of 16, because a fill
slice takes R bit k and gives W bit k. The columns' feet on the south edge
keep the control pins (events, R and B control, AR, AW and W control), and
the release control pins stand beside ``ctx_valid`` in the middle of the
north edge, near the tag regfile's read address that they reach in one
cycle.

The wires between the two RAM rows cross the channel at about y = 102 um:
the 256 context bits of the bottom row going north, R and W of the top row's
beat bits (256) going south, and the release data of the bottom row's bits
(144 with the mask) coming from the north, about 760 nets with control. The
cut has 1,335 M3 and 1,000 M5 tracks in the channel and 696 M5 tracks over
the RAMs, about 2,570 once 15% is held back, so it is about 30% full before
the channel's own logic. Putting RAMs 0 and 2 in one column instead would
keep each beat bit beside one column, but its two line bits would then be a
RAM row apart (86.4 um), and the fill and release slices would add at least
512 nets to that cut.

The north band carries a vertical wire for each of its 1,032 pins and for
each port flop's data from the logic below, about 12 pins a micron. The
global route holds none of the band's M3 and M5 tracks back (15% elsewhere),
because with 15% held back the band's lower edge overflowed by 3,000 to
4,000 (runs 64 and 66). Each edge's port chains (port buffer, flop, the
inverter and buffers between them) are dealt out over the fewest rows along
it that hold them at 55% of each row, one chain to each row in turn in pin
order: 45 rows (12.2 um) on the north edge and 32 (8.6 um) on the south, each
chain within 4.8 um (north) and 10.7 um (south) of its pin along the edge.
Those rows are kept free of other cells while a second global placement
spreads the rest of the bank, so that the context queue's second entry and
the head entry's multiplexers stand below them. Packed into the rows along
the edge instead (up to run 69), the chains and the port buffers filled the
north band's top 8.6 um to 92% and the south band's bottom 6.5 um to 94%, and
the detailed route did not converge there (run 79; run records, "Bank port
bands at an even fill").

This arrangement replaced one with every context pin on the east half of the
north edge and the W pins under the east column. The context queue's 1,168
flops then stood in the band's north-east quarter, the west column's 256
context bits crossed the channel in the band, and the W port flops filled
the south band's east third, where their wires to the channel run over the
RAM on M5 and M6 only. Global route overflowed by 14,119 (run 53) and then
5,662 (run 57, with the larger south band), nearly all of it above and below
the east column (14,105 of run 53's overflows lay in the boxes between
x = 50 and 85 um south of y = 40 um and north of y = 180 um).

The tag regfile stands at the north end of the channel, against the east
column, upright so that its pins face west into the channel. That puts the
tag loop (regfile read, compare, bypass and write) beside the context
queue's control and its ``ctx_valid`` and ``ctx_desc`` pins in the middle of
the north edge, where the hit enters the queue.

.. figure:: ../runs/acs_bank_placed.png

   The placed bank, cells coloured by module: the context queue blue along
   the north band, the event buffer orange, the fill entries green, the tag
   loop purple, the ring registers teal and the release merge yellow. The
   memories are dark blue, the pins red.

Every macro and macro column is placed on a 2.16 um grid, which lines up the
rows (0.27 um), the sites (0.054 um) and the M4 tracks (0.048 um) that reach
the macro pins. Rows are cut 1.08 um around each macro.

Order partition
---------------

The order partition is only about 47 um wide at the shared height, so two
facing columns of list RAMs would leave a channel of about 10 um for some 550
RAM pins. The columns are therefore staggered: the west column (``MY``, the
descriptor and link RAMs of the first half of the entries) stands in the
lower half and the east column (``R0``, the second half) in the upper half.
Each column's pin edge then faces the full 26 um of logic beside it. The
macro script chooses this arrangement whenever the channel between facing
columns would be narrower than 20 um, and the bank keeps facing columns.

.. figure:: ../runs/acs_order_placed.png

   The placed order partition, with the list logic purple beside the staggered
   list RAMs, the arbiter blue and the replay yellow in the north half, and
   the ring registers teal at the south edge.

Top
---

The partitions are placed as macros with LEF abstracts written from their own
placed databases, all upright. Banks 1 and 3 were first mirrored about their
vertical axis, and the top's pin access then stopped on a mirrored bank's M3
pin (``DRT-0073`` on ``u_bank1/ar_credit``), which stands half a track off the
top's M3 grid as described above. Bank 3 ends below the 45 x 45 um
keep-out at the north-east corner. The keep-out is a hard placement blockage
with obstructions on M1 to M4, and the rows under it are cut, so no cell, rail
or low-metal wire enters it. Wires from bank 3 leave it on its west side.

Pins
----

Pins stand on the die edge, 0.27 um long, in groups that keep bit order from
west to east. Neighbouring pins alternate between two layers (M3 and M5 on
the north and south edges, M4 on the west edge of the top), so pins on one
layer are at least two tracks apart. Each group covers the span of the edge
given below, as fractions of the edge from its west or south end.

Bank pins:

=====  ===========  ======================================================  ======
Edge   Span         Ports                                                   Pins
=====  ===========  ======================================================  ======
north  0.005-0.250  ``ctx_data[0:255]``                                     256
north  0.250-0.390  ``lst_*``, ``rpl_*``, ``ctx_ready``, ``ctx_pop``        145
north  0.390-0.667  ``rls_data``, ``rls_mask``                              288
north  0.667-0.750  release control, ``ctx_valid``, ``ctx_desc``,           87
                    ``ctx_way``, ``ctx_set``, ``ctx_unlocked``,
                    ``ctx_error``
north  0.750-0.995  ``ctx_data[256:511]``                                   256
south  0.005-0.220  ``evt_*``, R and B control                              84
south  0.220-0.486  ``r_data[0:127]``, ``w_data[0:127]``, 16 bits at a      256
                    time
south  0.486-0.514  clocks, resets, ring, scan, ``init_done``               28
south  0.514-0.780  ``r_data[128:255]``, ``w_data[128:255]``                256
south  0.780-0.995  W control, ``ar_*``, ``aw_*``                           71
=====  ===========  ======================================================  ======

Each port's flop, with the inverters and buffers between it and its pin, is
moved after global placement into the rows along the pin's edge, in pin order,
at the free place nearest its pin. Left to itself the placer pulls such a flop
toward the memories that feed it, up to 200 um from its pin, and the 215 ps
that the port budget leaves inside the partition is gone. A gated output
(a valid, ready or credit) has its port gate between the flop and the pin, an
AND gate with the gate flop (``DFFASRHQNx1``) on its other input. The move
follows the data input through the gate and takes the gate and its gate flop
along, so that the gate opens beside its pin. For example, ``evt_credit`` leaves
the tag loop at the north end of the bank for a pin on the south edge, and its
flop, inverter, gate, gate flop and buffers stand within 3 um of that pin.

The list channel to the order partition sits west of the middle of the north
edge. The clock pins sit in the middle of the south edge, below the channel.

Order partition pins: the list channels, context counts, grants and replay
strobes of banks 0 and 1 take the west part of the north edge (0.02-0.40),
those of banks 2 and 3 the east part (0.60-0.98), and the shared replay
descriptor and the dispatch credit the middle. Clocks, resets, ring, scan,
``init_done`` and ``ing_hold`` are in the middle of the south edge.

Top pins: dispatch and release over 0.03 to 0.88 of the north edge, west of
the keep-out and 0.44 um apart in the crossbar's bit order, AXI4 in the middle
half of the south edge, and ingress, clocks,
resets, scan and the ring on the west edge.

Power grid
----------

Each partition has rails on M1 and M2 along the rows, straps on M5 (0.12 um,
pitch 5.4 um) and on M6 (0.288 um, pitch 5.4 um), and its supply pins are the
M6 straps. The straps run over the memories, whose supply pins are M4 strips
across their full width, and each memory's M4 strips are joined to the M5
straps above it. The top has the same rails and straps in its strips and
channels, and M7 straps (0.544 um, pitch 10.8 um) over the whole die that
join the partitions' M6 pins.

The static drop limit of 3% per rail (18.9 mV at 0.63 V) is shared as 2%
inside each partition and 1% at the top, since the drops add along the path
from the top's straps to a partition's cells. Inside a partition the drop is
set by the narrow M2 rails and the vias, not by the straps. A bank draws about
18 mW in its memories (four line RAMs at 4 mW, the regfile at 2 mW) and, as a
first guess, about as much again in its logic, about 60 mA over 19,000 um2.
Each M5 strap then feeds a 5.4 um x 5.4 um tile of about 0.1 mA, and a rail
segment between two straps about 5 uA, which gives well under 1 mV in the
straps and rails against the 12.6 mV share. The pitch is therefore set by
routing, and 5.4 um costs about 6% of the M5 and M6 tracks. The figures are
estimates until the power run of the sign-off flow gives each level's power.

Clocks
------

Both clocks enter at the west edge of the top. Each runs on a buffered trunk
of its own down the west strip to the south strip and, for ``clk``, up to the
north strip, then along the strip. No clock wire crosses the partition row,
where the top has only M7. From a root under the middle of the row, a leg
along the south strip ends in a buffer under each partition's clock pin,
which sits in the middle of the partition's south edge, and each partition
builds its own tree from that pin. The top's registers and clock gates in
each strip hang under two taps at the end of the strip's trunk, and the tree
builder works only below the taps and the gates. The partitions' trees
differ in depth and scale differently from SS to FF, so delay chains ahead of
each partition's buffer, each strip and each clock gate bring the top's
registers and every partition's registers to one mean arrival at SS and at
FF, within the 25 ps of skew between levels that the port budgets allow.
``ring_clk`` is matched the same way, because its port flops take the same
minimum delays, although every ring crossing is synchronised. Flat timing
across the hierarchy is the judge of the remaining skew.
On the routed top, the leaves are changed once more before the hold repair
(``flow/acs/repeaters.tcl``): a leaf whose clock pins come near the 60 ps
limit at TT hands its farther half of sinks to a buffer of its own, and a
port register that comes late at SS takes its clock from a point above its
leaf. A scripted ECO (``flow/acs/clock_fix.tcl``) then puts the east AXI
port registers under one buffer beside them, where the second change had
hung them on a long leaf (runs 163 and 166).
The memories' clock pins are taken off the tree builder's macro
branch and joined to the register tree after it is built, because the builder
otherwise clocks the memories well before the flops around them.

Routing layers
--------------

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top, with
the clock on M4 and above. Over a partition the top has only M7, so every wire
between the strips crosses a partition in the channels or on M7.

Scan chains
-----------

Each level has two chains, chain 0 on ``clk`` and chain 1 on ``ring_clk``. The
chains are stitched after global placement by location: the flop nearest
``scan_in`` comes first, the rest follow in vertical bands of 12 um walked up
and down in turn, and the flop nearest ``scan_out`` comes last. No chain ends
on a flop that takes its data from another clock's flop, so a synchroniser's
first stage never drives ``scan_out``. The reset synchronisers'
``DFFASRHQNx1`` stages have no scan twin and stay off the chains. The scan
enable reaches the flops through a tree of buffers built by location at the
same time (one buffer for each 6 um bin of flops, then 24 um and 96 um bins).

Every spare group, placed after the chains for later ECOs, holds one scan flop
with its D tied low. It is clocked by ``clk`` and spliced into chain 0 behind
the nearest flop of the chain, from whose scan enable buffer it takes its SE.
The ECOs add flops only on ``clk``, and each new flop must join an existing
clock leaf and chain. An ECO that takes a spare flop therefore rewires only its
D and its output, and the frozen clock tree and chains stay as they are. The
spare gates keep their inputs tied and are marked ``dont_touch``, the flops are
not, because the clock tree builder stops on a ``dont_touch`` flop.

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
top drives a partition from its own flop, as with the ingress registers ahead
of ``evt_*``, the top has 926 ps less its own uncertainty, and its logic counts
against that.

The floorplan bounds the wire in the top's share. The longest path between
partitions is the list channel of bank 0 to the order partition, which runs
from the west corner of bank 0's north edge over bank 1 to the middle of the
order partition's north edge, about 200 um. With repeaters every 50 um that is
about 150 ps at the slow corner, well inside the 676 ps. The context path is
registered twice in the north strip: a bank's context pins are within about
20 um of their pair's level 1 register, and level 1 is about 120 um from
level 2 over the order partition.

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

The scan enable changes only under test, where both clocks run in phase at
10 ns. Functional sign-off holds ``scan_en`` at 0, and the tester may change
it from 1.5 to 5 ns after a rising edge at the pins of ``acs``, which the shift
mode times. The window starts late enough that no ``scan_en`` tree needs
hold buffers. The latest register of the top takes ``clk`` 858.5 ps after the
pin at SS (integration notes, "Clocks"), and the banks' and the order
partition's registers take it about 820 ps after the pin, so a change at
1.5 ns reaches every SE pin well after the edge that ends the shift. A change
at 5 ns leaves 5 ns to the next edge for the top's tree of about 400 um across
the die. The flow reads the functional constraints with ``scan_en`` free, so
that the shift paths get their hold repair there, and gives the change 8 core
cycles (9,408 ps) from the edge before it.

The shift mode of ``acs`` counts the change from its own mean register
arrival, like its other ports, because sign-off's port budgets count from
there. The top's mean arrival at SS and FF (785.7 and 504.1 ps, integration
notes, "Clocks") lies between 0 and 1 ns after the pin, so 500 to 5,000 ps
after the mean covers the tester's window at both corners (714 to 4,214 ps at
SS, 996 to 4,496 ps at FF).

A partition sees the change after the top's wire and buffers to its pin (d)
and counts it from its own mean register arrival, about 820 to 843 ps after the
top's pin at SS and 513 to 531 ps at FF. The earliest change then comes
443 ps + d after a bank's mean at SS and 473 ps + d at FF, so the budget starts
at 300 ps. The latest comes 4,971 ps + d after the order partition's mean at SS
and 4,991 ps + d at FF, so with the budget ending at 5,800 ps the top's scan_en
distribution may take up to about 800 ps to any partition pin. Flat timing
checks that. Each clock's change counts from that clock's own mean arrival, and
the flow's own reading of a partition times the change at 300 ps with one core
cycle, which is tighter than the shift cycle needs:

=====================  =========================  =======================
Reading                Counted from               ``scan_en`` change
=====================  =========================  =======================
tester, at ``acs``     the ``clk`` pin            1,500 to 5,000 ps
``acs``, shift mode    mean register arrival      500 to 5,000 ps
partition, shift mode  mean register arrival      300 to 5,800 ps
=====================  =========================  =======================

Every partition input is launched by a port flop at the top or in another
partition, so its earliest change at the pin is that flop's clock-to-output and
output buffer at FF, less the clock skew that the top allows between levels.
The receiving side is the mirror image. We take the port flop (``SDFHx1``) and
output buffer (``BUFx2``) of the RVT library at FF, with the 5% early derate,
and give the top 25 ps of skew between the clock pins of any two levels, at SS
and at FF alike:

==========================  ===========  ============================================
Term                        FF, early    Source
==========================  ===========  ============================================
clock to ``QN``             28.9 ps      ``SDFHx1``, 20 ps clock slew, 0.95 x 30.4
output buffer               15.5 ps      ``BUFx2`` into about 2 fF, 0.95 x 16.3
input buffer                16.0 ps      ``BUFx2`` ahead of the port flop, 0.95 x 16.8
flop hold time              -0.5 ps      ``SDFHx1``
skew between levels         25 ps        the top's clock tree
==========================  ===========  ============================================

An input's minimum delay is 28.9 + 15.5 - 25 = 19.4 ps, rounded down to 19 ps. An
output's minimum delay is the receiver's input buffer less its hold time and
the skew, 16.0 + 0.5 - 25 = -8.5 ps, rounded down to -10 ps, so an output must
change at least 10 ps after the clock edge. Both apply to core, ring and shift
ports alike, since the ring and scan flops are the same cells. The top's tree
must hold the skew between levels to 25 ps at both corners, and flat timing
judges every path across an edge with the real clocks.

The raw resets have no clock. Each is bounded by a maximum delay of one core
period from the pin and has no hold check.

The assertion of a reset at the gated outputs has a budget of its own, since
the gate flops close the ports at once while the logic behind them goes into
reset on the clock. A partition's ``rst_n`` pin clears the second
synchronising stage at once, the first plain flop takes that at the next
``clk`` edge and the second plain flop at the edge after, which puts the logic
in reset. The first edge can follow the pin by little more than the plain
flop's setup time, so the logic can be in reset one period after the
partition's pin. By then every gate that the pin sets must be closed at its
receiver, with the receiver's setup met. The top's distribution from its west
pin delays a partition's synchroniser and that partition's gates alike, so it
counts on both sides and leaves the budget unchanged. The period after the
partition's pin is split three ways, as for a data port:

======================================  ==========  ============  ==========================================
Term                                    ``clk``     ``ring_clk``  Covers
======================================  ==========  ============  ==========================================
partition, reset pin to gated output    600 ps      3,000 ps      buffer tree, set arc, gate, output buffer
top, gated output to receiving pin      326 ps      4,000 ps      wire, repeaters, clock mismatch
receiver, input share                   250 ps      3,000 ps      input buffer, setup, uncertainty
one period after the partition's pin    1,176 ps    10,000 ps
======================================  ==========  ============  ==========================================

The receiver keeps the input share of a data port. The longest gated wire
between levels is the list channel from bank 0 to the order partition, about
200 um or 150 ps with repeaters, and the top's 326 ps covers it with the
25 ps of skew between levels and room for a detour. Where the receiving flop
is the top's own, the receiver's share is the top's too, so the top has
576 ps from the partition's output pin to that flop, its setup and
uncertainty included. The partition takes the rest. Its ``rst_n`` pin is in
the middle of the south edge, and the gates of the north pins are about
230 um away in the order partition and 250 um in a bank. In the routed order
partition (run 76) the buffer tree reaches the north gates after about
355 ps, and the set arc, the AND gate and two buffers add about 190 ps, so
600 ps leaves it 55 ps. On ``ring_clk`` the ring port shares apply unchanged.

We count the logic as in reset from the second edge, although its registers
clear only at the third, and leave out the clear arc and setup ahead of the
first edge. Both are margin.

The top's own gated outputs (``ing_ready``, ``dsp_valid``, ``rel_ready``, the
AXI4 valids and readies, ``ring_out_valid``) go to the queue manager, the
cluster, the fabric stop and the chip's ring, whose resets are applied
together with the scheduler's. Their share counts from the top's reset pin and is the period less
the port's output delay: 706 ps for ``ing_ready``, 646 ps for the AXI4
outputs, 536 ps for ``dsp_valid`` and ``rel_ready``, and 6,000 ps for
``ring_out_valid``. The dispatch flags ``dsp_unlocked`` and ``dsp_error`` are
the payload's bits ANDed with the gated ``dsp_valid``, so they close with its
gate flop and take its 536 ps.

Sign-off does not time preset and clear arcs to outputs, so our own check
(``make check-reset-assertion``) reads each routed level at the slow corner
with those arcs enabled and holds every gated output to its share. At the top
it also holds the wire from each partition's gated outputs to the receiving
pin.
