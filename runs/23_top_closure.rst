The top closed in sign-off's readings (runs 163 to 173)
=======================================================

Run 161, the top's first whole ``signoff run``, left three groups open on
run 160's layout:

.. code-block:: text

   OPEN  slack       setup/func/SS -26.0 ps, axi_wready to u_axi.axi_wdata[43], 62 of 15,893 endpoints
   OPEN  electrical  slew/func/SS 3 pins, worst repeater_10/A 535.1 ps, pair_payload[704]/D 333.7 ps
   OPEN  clocks      port_skew/func/SS 72.8 ps at u_axi.w_empty (3 of 1,673); clock slew/TT 82.5 ps (27 of 6,344)

Diagnosis
---------

Setup. The flow reads the SDC at SS and FF in one session. Its port budgets
count from the register nearest the mean clock arrival at both corners
together, and in run 160's final database that register launched the
inputs at 800.4 ps at SS. Sign-off reads one corner per session and chose
``u_axi.g_place[2].place_beat[165]``, which launches them at 856.0 ps. The
same path from ``axi_wready`` into ``u_axi.axi_wdata[43]`` therefore read
+29.5 ps in the flow and -26.0 ps in sign-off. A session of the flow that
reads the routed database at SS alone, with ``SIGNOFF_MODE`` set and the
same extraction, reads -26.05 ps and -582.68 ps in all, sign-off's figures
to the hundredth. The three hold buffers on the path (about 130 ps) were
put in by the hold ECO for the flow's -15 ps input minimum and for the
96 ps by which the W register's leaf leads the place registers' gated
branch at SS.

Slew. ``repeater_10`` stood beside its load: the repeater stage walked its
net's guides from the centre of the driver's guide, which was the long one.
The script now walks from the driver's pin (commit ``86497a7``).

Clocks. The 27 clock pins over 60 ps at TT and the late port registers hang
on leaves whose wire runs 30 um or more from their buffer; several of these
buffers are the tree builder's wire buffers (``wire146xx``). A trial of the
closure stage below on run 160's database moved every such leaf driver to
SLVT: the worst pin went from 82.2 to 80.3 ps, and 27 pins stayed over. The
slew is the wire's, not the driver's.

Changes
-------

``flow/acs/repeaters.tcl``, on the detailed route before the hold ECO, now
also changes the clock leaves:

- a port register more than 85% of the skew limit after the mean arrival at
  SS takes its clock from the net above its leaf buffer where it stands
  within 30 um of that buffer, and otherwise, with the other late port
  registers of its leaf, from a new ``BUFx6f`` (SLVT) beside them on that
  net;
- a leaf with clock pins over 90% of the TT limit (read at TT in a session
  of its own, ``flow/acs/close_read.tcl``) hands its farther half of sinks
  to a new ``BUFx4`` at their centre;
- the changed clock nets lose their wires, and the hold ECO's detailed
  route routes them on the guides made in the stage.

``flow/acs/close.tcl``, a new stage ``16_close`` after the threshold swap,
reads the routed top as sign-off does, one corner per session and without
the flow's margins, and moves cells between threshold flavours, which
changes no wire: clock buffers of slow or late leaves one flavour faster;
cells of setup paths under 10 ps at SS (80 ps from an input port, for flat
timing, whose budget reference was 40 ps later than sign-off's in run 162)
and drivers of slew pins one or two flavours faster where their output
keeps 15 or 30 ps of hold at FF in both modes; and, where hold at FF misses
by itself, the last cells of each missing path one flavour slower where
they keep 30 ps of setup at SS. Every change is read again at FF in both
modes, and swaps that make an endpoint miss that met before are undone.

Trial on run 160's database (not a run: the stage's script at
``16_vt.odb`` of run 160, three threads):

.. code-block:: text

   close: before, in sign-off's functional reading at SS
   worst slack max -26.05
   close: 15 clock buffers swapped; hold at FF 2.1 ps, 0 endpoints miss
   close: 205 endpoints under 10 ps of setup at SS, or 80 ps from an input
   close: 764 data cells, 14 kept for hold, 749 swapped, 1288 SLVT
   close: hold at FF 2.1 ps, 0 endpoints miss, after 0 slower cells
   worst slack max 49.26
   close: 3 standard cells' input pins over the slew limit at SS: repeater_10/A _19871_/B1 u_crossbar.pair_payload[704]$_DFF_P_/D
   close: 27 clock pins over 60 ps at TT after the swaps

Run 163: ``make route-top`` with both stages
--------------------------------------------

From the detailed route of run 160, which stays (12 threads):

.. code-block:: text

   16_repeaters  23 buffers on long two-pin nets (repeater_10 now at the middle of net10937)
                 7 port registers take their clock one level up, 4 buffers for 7 more, 8 leaves split,
                 26 clock nets lose their wires                                          1.6 min
   16_eco        1,267 endpoints short of hold, 1,847 hold buffers, 43,803 nets routed again,
                 0 violations after the tenth pass                                      102.0 min
   16_slew       70 drivers one flavour faster                                            1.3 min
   16_vt         flow's reading: setup +35.83 ps, hold -55.84 ps, nothing to swap
   16_close      sign-off's reading at SS before: setup -7.91 ps (-17.51 ps in all);
                 hold at FF -24.4 ps at 22 endpoints
                 after 532 swaps (1,022 SLVT of 40,801 cells): setup +19.09 ps,
                 hold -13.4 ps at 8 endpoints, 1 pin over the slew limit (_19871_/B1, 323.0 ps),
                 4 clock pins over 60 ps at TT, worst 103.4 ps at u_axi.r_port_valid

The crossbar's leaves came out as planned, but the move of late port
registers one level up did not: where the leaf's buffer was one of the tree
builder's wire buffers (``wire14624``, ``wire14625``), the net above it is
the same long leaf. ``clknet_leaf_25_clk_registers_south_net`` came to span
146 um, from the buffer that the stage gave two late registers at x = 142 um
to the one it gave ``u_axi.w_empty`` at x = 289 um, and its east pins took
103.4 ps of slew at TT. Seven of the eight remaining hold misses are scan
links into crossbar registers that the leaf splits moved later; their paths
hold only RVT hold buffers and the launching flop, so no threshold swap was
left to take them up.

The repeater stage is not changed for this: a change would send the build
through the hold ECO's route again (102 minutes). A scripted ECO stage on
the routed database, ``16_fix`` (``flow/acs/clock_fix.tcl``), takes the
names that this route gives, which repeat at a fixed thread count, checks
each of them, and:

- hangs ``u_axi.r_port_valid``, ``u_axi.send_select[0]`` and
  ``u_axi.w_empty`` under one new ``BUFx12f`` (SLVT) beside them on the net
  above the leaf's clock buffer, and removes ``clk_split_port_1``;
- moves ``clk_split_port_3`` onto that net, beside which it stands;
- puts one hold buffer in front of each of the seven short scan inputs;
- routes the 17 changed nets on their guides with every other wire kept,
  as the ECO flow's route does.

The closure stage then runs again on its result.

Run 166: ``make route-top`` with the ECO stage
---------------------------------------------

.. code-block:: text

   16_fix    3 port registers under clk_fix_1 at 263.16 46.98 on clknet_3_3_0_clk_registers_south_net
             clk_split_port_3 on clknet_3_3_0_clk_registers_south_net, 7 hold buffers, 17 nets routed again
             router violations by pass: 338, 251, 251, ..., 2, 2, 0                    33.7 min
   16_close  sign-off's reading at SS before: setup -8.48 ps (-19.53 ps in all); hold at FF -24.1 ps at 23 endpoints
             after 535 swaps (1,045 SLVT of 40,808 cells): setup +37.00 ps; hold -11.3 ps at 3 endpoints;
             1 pin over the slew limit (_19871_/B1, 323.0 ps); 0 clock pins over 60 ps at TT  9.7 min

Every clock pin now meets the TT limit in this reading. Three endpoints
still miss hold: two scan links into the AXI unit's bank credits
(``u_axi.u_read.bank_credit[3]/SI`` -11.3 ps, ``u_axi.u_write.bank_credit[1]/SI``
-5.1 ps), whose clock the new buffer's load on the net above moved, and
``u_axi.r_port_valid/D`` (-1.8 ps). The pin over the slew limit is the
load of ``ctx_data[1672]``, a 141 um net from bank 3's context port that
the repeater stage had left under 95% of the limit. The ECO stage takes all
four in its second version: a hold buffer in front of each of the three
inputs, and a repeater at the middle of that net's guides (run 168).

Sign-off on run 166's layout (run 167)
--------------------------------------

``signoff run signoff/acs.toml -D top=<copy of run 166's build> -j 6
--record``, while the next build ran beside it:

.. code-block:: text

   SIGNOFF FAIL acs (not signed off): 26 passed; failed: clocks; open: slack, electrical
   FAIL  clocks      16 of 17 items passed: nothing fails under the pending row acs:clocks: remove the row
   OPEN  slack       hold/func/FF and hold/shift/FF -11.349 ps, place_request[10] -> u_axi.u_read.bank_credit[3]/SI,
                     3 of 15,878 endpoints
   OPEN  electrical  slew/func/SS and shift/SS 1 pin, _19871_/B1 323 ps

Setup is met in both modes at every corner, and the clock tree passes: the
port-register skew and the TT clock-pin slew are within their limits. The
closure stage's readings gave the same hold and slew figures to the tenth
of a picosecond. The pending rows for the clocks and for slew are removed.

Run 168: the ECO stage's second version
---------------------------------------

.. code-block:: text

   16_fix    as run 166, with 10 hold buffers and a repeater on ctx_data[1672] at 331.74 298.37,
             25 nets routed again, router violations by pass 390, 253, ..., 1, 0   36.3 min
   16_close  before: setup -7.78 ps; hold at FF -12.4 ps at 17 endpoints
             after 528 swaps (1,032 SLVT of 40,812 cells): setup +21.42 ps, hold -4.8 ps at
             1 endpoint (u_axi.u_read.stage_valid/D, functional mode), 0 pins over the
             slew limit, 0 clock pins over 60 ps at TT                             8.8 min

The last hold miss is an input path from the AXI port with four hold
buffers, whose cells had less than 12 ps of setup to give for a slower
threshold. A second tier in the closure stage (one cell where it keeps
12 ps) found none either, and the stage wrote the same database.

Flat timing on run 168's layout (run 172)
-----------------------------------------

``make check-flat`` on the routed levels of runs 168, 122 and 56:

.. code-block:: text

   func slow: setup -12.8 ps, TNS -18.9 ps, hold 11.4 ps, failing endpoints 2, crossing setup -12.8 ps, hold 40.1 ps
   func fast: setup 281.0 ps, hold 0.4 ps, failing endpoints 0, crossing setup 390.8 ps, hold 6.7 ps
   shift slow: setup 68.7 ps, hold 11.4 ps, failing endpoints 0
   shift fast: setup 510.5 ps, hold 0.4 ps, failing endpoints 0
   FLAT FAIL

The paths from ``axi_wready`` into the W register, -66.7 ps in run 162,
now pass. Hold is met in every mode and corner, and every port net is
joined. The two misses cross into bank 3: from
``u_ingress.g_bank[3].u_queue.count[1]`` into ``u_bank3/u_events.port_data[53]``,
-12.8 ps, the crossing that missed by -29.7 ps in run 151. The closure stage
had left that path alone, because sign-off's reading of the bank's model
gave it more than its 10 ps margin; the flow's own margin for these paths
(110 ps of setup uncertainty at the partitions' clock pins) is one that the
closure stage does not read. The closure stage now takes its larger margin
(80 ps) on paths that start or end at a partition's pin too, from run 170 on.

Sign-off on run 168's layout (run 169)
--------------------------------------

``signoff run signoff/acs.toml -D top=<copy of run 168's build> -j 8
--record`` (its database is the build's to the byte: the same MD5 for
``16_close.odb`` and ``acs.gds``), about 71 minutes beside the next build:

.. code-block:: text

   SIGNOFF FAIL acs (not signed off): 26 passed; failed: clocks, electrical; open: slack
   FAIL  electrical  13 of 14 items passed: nothing fails under the pending row acs:electrical: remove the row
   FAIL  clocks      16 of 17 items passed: nothing fails under the pending row acs:clocks: remove the row
   OPEN  slack       hold/func/FF and hold/shift/FF -4.766 ps, axi_arready to u_axi.u_read.stage_valid/D,
                     1 of 15,878 endpoints

Setup +21.4 ps at SS, slew at SS 304.7 ps at worst, clock pins 57.4 ps at
TT, port-register skew 52.6 ps against 58.8, IR drop 0.84%, DRC, LVS and
the routing check clean. The run read the pending file as it stood when it
started, before commit ``1b2ecb6`` removed the rows for the clocks and
slew. The one miss left is the one that the closure stage reported.

Run 170: the ECO stage's third version
--------------------------------------

``make route-top`` at commit ``3c115de``: the ECO stage also buffers
``u_axi.u_read.stage_valid/D``, and the closure stage takes its 80 ps
margin on paths from or to a partition's pin.

.. code-block:: text

   16_fix    as run 168, with 11 hold buffers, 27 nets routed again,             38.7 min
             router violations by pass 391, 254, 252, ..., 13, 0
   16_close  before: setup -8.73 ps; hold at FF -12.4 ps at 16 endpoints
             after 531 swaps (1,028 SLVT of 40,813 cells): setup +21.70 ps, hold +0.4 ps,
             0 pins over the slew limit, 0 clock pins over 60 ps at TT             11.8 min

Sign-off on run 170's layout (run 171)
--------------------------------------

``signoff run signoff/acs.toml -j 12 --record`` on the build of run 170, with
the top's pending row for slack removed before it started (commit
``d8df4df``), in about 63 minutes:

.. code-block:: text

   SIGNOFF PASS acs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  slack       36 of 36 items: setup +21.7 ps at SS (+252.7 ps in shift), hold +0.4 ps at FF in both modes
   PASS  electrical  13 of 13 items: slew 304.7 ps at SS at worst
   PASS  clocks      16 of 16 items: port-register skew 52.6 ps against 58.8, clock pins 57.4 ps at TT
   PASS  drc, lvs, routing, ir (0.84%), power (203.7 mW at TT), levels, goals

The top is signed off. Its figures are in ``runs/signoff.csv``. A first
start of this run at commit ``3c115de`` read the pending row for slack,
which would have failed the slack group once hold passed, and it was
stopped after 14 minutes and started again at ``d8df4df``.

Flat timing on run 170's layout (run 173)
-----------------------------------------

.. code-block:: text

   func slow: setup -12.9 ps, TNS -18.8 ps, hold 11.4 ps, failing endpoints 2, crossing setup -12.9 ps, hold 40.1 ps
   func fast: setup 281.0 ps, hold 0.4 ps, failing endpoints 0, crossing setup 390.8 ps, hold 6.8 ps
   shift slow: setup 68.7 ps, hold 11.4 ps, failing endpoints 0
   shift fast: setup 510.5 ps, hold 0.4 ps, failing endpoints 0
   FLAT FAIL

The same two endpoints as in run 172. The closure stage's 80 ps margin on
paths at a partition's pin did not reach this path, so sign-off's reading
of the bank's model gives it more than 80 ps where flat timing gives
-12.9 ps. The flow's own margin for these paths is 110 ps of setup
uncertainty at the partitions' clock pins, which the closure stage could
take over as its margin at those pins; that is not built.

Reset assertion on run 170's layout (run 174)
---------------------------------------------

``make check-reset-assertion LEVEL=acs`` on the build of run 170 fails as on
run 136's layout (run 142): ``rst_n`` reaches the top's gate flops through
the placer's buffers, in 777.8 to 1,207.2 ps against shares of 536 to
706 ps, and five wires from banks' gated outputs take 458.2 to 503.0 ps of
their 326 ps. Nothing in this record changes the reset's distribution.
