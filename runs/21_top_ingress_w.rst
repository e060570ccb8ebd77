The top's ingress, W register, route and sign-off in groups (runs 131 to 148)
=============================================================================

Run 119 left the top's global route with three groups of setup misses at SS
and a hold repair that stopped after five buffers:

.. code-block:: text

   -246.6  u_ingress.skid_valid -> u_bank3/evt_set[0]
   -177.4  u_ingress.skid_valid -> u_ingress.g_bank[2].u_queue.g_entry[2].u_gate.u_cell
   -171.5  axi_wready -> u_axi.u_w_gate.u_cell
   hold at FF -57.8 ps, 5 hold buffers for 1,692 endpoints

Ingress
-------

The skid flag chose the older of the port and skid registers for all 64
descriptor bits, then the flow hash (three XOR levels) and the bank's queue
decided the event's way to its bank. About 390 ps of the path was the flag's
buffer tree to its 73 selects, 284 ps the hash, and 310 ps the wire to
bank 3 on the far side of the die.

The hash is now taken from the ``ing_desc`` pins inside the ingress input
budget (470 ps of 1,176), and the port register keeps the index beside the
descriptor. The port register also always holds the older event. A new event
that arrives while it waits goes to the skid register, and the skid's event
moves to the port register when the older one leaves. The ready, the order
and the cycle in which each event reaches its bank are the same as before, so
the hit stays at nine cycles. The path to the banks starts at the port
register and passes only the queue's bypass. A first version (runs 131 and
132) moved only the hash. A review of it by reading showed that the skid
flag's select alone had missed by 170.6 ps in run 119 (design review, T1),
so it was not routed.

W register
----------

The W output register's clock gate took its clock 244 ps ahead of the 257
flops behind it and has 69.5 ps of setup at SS, which left ``axi_wready``
less than 300 ps after its 530 ps budget. The register now loads through a
multiplexer in front of each flop. The enable has the register's own clock
edge, at the mean arrival, to reach the multiplexers.

Hold repair at global route
---------------------------

In the flow's reading ``scan_en`` is free, with a multicycle of 8 into the
``clk`` registers. The crossing bound of one core period into ``ring_clk``
took precedence for the ring flops and gave -648.7 ps paths from
``scan_en``. Run 119's hold repair inserted five buffers and stopped with
"Unable to repair all hold checks within margin". The top's SDC now bounds
``scan_en`` into ``ring_clk`` by the same 9,408 ps as into ``clk``, in the
flow's reading only. On run 119's database with that SDC, the same repair
command took hold at FF from -57.8 ps to +5.0 ps with 2,343 buffers (trial
run 137, two threads, outside the make targets).

The top's global route stage also repaired no setup, so every path across
the partition row kept the cell sizes that placement had chosen on its
estimates. It now repairs setup after hold and then hold once more.

Function (runs 132 and 134)
---------------------------

``signoff run signoff/acs.toml --only lock,design,bench,coverage,mutants`` on
the final RTL (run 134): lock, design, bench 16 of 16, coverage and mutants
pass, with 1,000 dispatches per 1,000 cycles, no bubbles and a hit latency
of 9 cycles. The mutants' survivors are those of run 118. The top
synthesises to 18,752 cells (3,098 um2), against 19,065 in run 118.

Global route (run 135)
----------------------

``make flow-top`` (run 133) and ``make groute-top`` (run 135), 8 threads, on
run 116's bank views and run 56's order partition. Detailed placement ended at
+8.9 ps with ideal clocks, and the tree stage at +35.3 ps.

.. code-block:: text

   after the route, unrepaired   setup -198.0 ps (u_ingress.port_index[7] -> u_bank3/evt_valid)
                                 hold -144.9 ps, 1,903 endpoints
   slew and capacitance          983 buffers, 413 cells resized
   hold                          15 buffers, -108.3 ps left on u_crossbar.pair_payload[891]/SI
   setup                         136 cells resized, 2 buffers, +11.5 ps
   hold again                    36 buffers, +5.0 ps
   after the incremental route   setup -8.3 ps (1 endpoint), hold -35.8 ps, no overflow

The one setup miss runs from bank 3's queue count at the top to its event
pins. The hold misses after the incremental route are scan links from the W
beat places, on a gated branch, to ``w_empty`` and ``claimed``, whose
clocks arrive 153 ps later at FF, and links among the crossbar's pair
registers. The route left 28 pins over the 320 ps slew limit at SS, worst
393.7 ps.

=====================================  ===========  ===========
Path group, setup at SS                Run 119      Run 135
=====================================  ===========  ===========
skid flag or port register to bank 3   -246.6 ps    -8.3 ps
skid flag to the entry clock gates     -177.4 ps    met
``axi_wready`` to the W register       -171.5 ps    +1.1 ps
``axi_wready`` to ``claimed``          -96.8 ps     met
hold at FF                             -57.8 ps     -35.8 ps
=====================================  ===========  ===========

Detailed route (run 136)
------------------------

``make route-top`` on run 135's database, 8 threads. The detailed route
started at 25,914 violations and ended with none after 98.5 minutes. The
threshold swap moved 7 cells to a faster flavour, and the final stage read
setup at +11.8 ps and hold at -29.5 ps in the flow's reading. The GDS merges
the partitions' own. The top has 40,071 instances without taps and fillers,
the five partitions among them.

Sign-off on run 136's layout (runs 138, 139, 143 and 144)
---------------------------------------------------------

``signoff run signoff/acs.toml --only ...`` on a copy of run 136's build
(``-D top=...``), every group but the function groups of run 134, DRC and
LVS (run 138, six jobs), DRC alone (run 139, seven jobs), LVS alone (run
143, 611 s at about 6 GB, where signoff 1.6 and earlier had run out of
memory) and structure and levels with the configuration brought up to date
(run 144):

.. code-block:: text

   PASS  size, design, equiv, rtl, gatesim, placement, grid, crossings, power,
         parasitics, corners, ir, exceptions, sdc
   FAIL  structure    4 constant outputs and 4 unread inputs not listed (the ID bits 3:2); passes in run 144
   PASS  lvs          (run 143)
   OPEN  levels       the partitions' own runs read the top's RTL files, changed since (run 144)
   FAIL  goals        die 466.56 x 352.08 um against at most 464.41 x 349.93
   FAIL  macros       nothing fails under the pending row acs:macros: remove the row
   FAIL  constrained  nothing fails under the pending row acs:constrained: remove the row
   FAIL  drc          nothing fails under the pending row acs:drc: remove the row
   OPEN  slack        setup met at SS, TT and FF in both modes
                      hold/func/FF -28.4 ps, 268 of 15,878 endpoints, -1.10 ns in all
                      hold/func/TT -10.9 ps (5), hold/func/SS -2.4 ps at scan_in[0] into u_bank0 (1)
   OPEN  electrical   slew/func/SS 278 pins over 320 ps, worst 458.0 ps at _18472_/Y; 2 pins at TT and FF
   OPEN  clocks       port-register skew at SS 67.9 ps against 58.8 (10 of 1,673)
                      clock-pin slew at TT 156.3 ps against 60 at u_crossbar.pair_payload[387] (116 of 6,344)

The DRC ran on 339 of the die's 1,692 windows in 1,837 s, and every marker
lies in the 17 rules that stock blocks break too. The ID bits 3:2 of
``axi_arid``, ``axi_awid``, ``axi_rid`` and ``axi_bid`` carry nothing since
the RTL after freeze sized the entry field to ``FILL_ENTRIES``, and the
configuration now lists them with that reason.

The hold misses are scan links between the gated places of the W queue or
the crossbar's pair registers and their neighbours on the register leaves,
whose clocks come 60 to 150 ps later at FF. The clock pins over the slew
limit sit on leaves of the crossbar's pair registers, whose nets run far from
their buffers. Both are the tree's, and neither was taken further here.

Flat timing and reset assertion (runs 140, 142, 146 and 147)
------------------------------------------------------------

``make check-flat`` on the routed levels (run 140): func SS setup -46.0 ps
(11 endpoints) from bank 3's queue count at the top into the bank's event
port register, and -8.9 ps from ``axi_wready`` into the W register; func FF
hold -28.4 ps (81 endpoints), the scan links above. Every port net is joined.
It also failed because four of the top's input ports had no parasitics. They
are the unread ID bits, with no load and so no net in the SPEF, and the check
now leaves inputs with no load out as it did outputs. Run 147 repeats it with
that change, with the same slack and no parasitics failure. The change's
first version asked sta for a port's net by the port object, which sta does
not take, and stopped the session. The self-test's ``ctx_valid`` case still
passed on the failures reported before the stop, so both cases now also fail
when the session stops early, and both pass with the fix (run 146). The
partitions take their clock 16.5 to 29.5 ps after the top's own registers at
SS.

``make check-reset-assertion LEVEL=acs`` on run 136's layout (run 142),
the first top database that matches its synthesis: it fails. ``rst_n``
reaches ``ing_ready`` in 1,007.3 ps against 706, ``dsp_valid`` in 1,158.2
against 536 and ``rel_ready`` in 1,251.8 against 536, the AXI valids and
readies in 690 to 823 ps against 646, and five of the wires from a bank's
gated outputs to the top's registers take 434 to 551 ps against 326. It
also finds ``rst_n`` reaching ``dsp_error`` and ``dsp_unlocked``, which have
no gate flop. The top's reset tree was not looked at further here.

Hold on the routed top (run 141)
--------------------------------

``route-top`` now repairs hold on the routed database as ``route-bank``
does (``flow/scripts/eco_hold.tcl``, then the slew swap of
``flow/eco/slew.tcl``), and ``make route-top`` ran again from run 136's
detailed route, 8 threads. The ECO stage swapped 10 cells for 15 ps of setup
margin, found 475 endpoints under 5 ps of hold at FF and added 492 cells, and
the router took every signal net again: 27,105 violations after its first
pass, 24 after its fifth and none after its eighth, in 103.6 minutes. The
slew swap then moved 423 drivers to a faster flavour, and the threshold swap
83 more. The final stage reads setup at +29.1 ps and hold at +3.6 ps in the
flow's reading, with 40,563 instances and 604 SLVT cells.

Partitions on the top's new RTL (runs 148 and 149)
--------------------------------------------------

Each partition's own whole run reads the top's RTL files (its bench is the
top's), so the top's levels check found neither run current after the RTL
change (run 144). ``signoff run`` with ``--record`` on the unchanged
partition layouts: the bank (run 148) and the order partition (run 149) give
SIGNOFF PASS, 27 groups each, with the same figures as runs 123 and 59.

Sign-off on run 141's layout (runs 150 and 151)
-----------------------------------------------

``signoff run signoff/acs.toml --only slack,electrical,clocks,levels -j 10``
on a copy of run 141's build (run 150):

.. code-block:: text

   OPEN  slack        hold/func/FF and hold/shift/FF: -3.5 ps, ing_desc[16] to u_ingress.port_desc[16],
                      1 of 15,878 endpoints; every other setup and hold item met
   OPEN  electrical   slew/func/SS 22 pins over, worst 410.1 ps at wire14375/A; 3 pins at TT and FF
   OPEN  clocks       port-register skew at SS 67.4 ps against 58.8 (10 of 1,673)
                      clock-pin slew at TT 157.9 ps at u_crossbar.pair_payload[387] (118 of 6,344)
   FAIL  levels       both partitions' runs current (148 and 149); the stale acs:levels row, now gone
   figures: setup_slack_ns=0.046381 hold_slack_ns=-0.003504

=====================================  ===========  ===========
Sign-off item                          Run 138      Run 150
=====================================  ===========  ===========
hold at FF                             -28.4 ps     -3.5 ps
endpoints missing hold at FF           268          1
pins over the slew limit at SS         278          22
worst slew at SS                       458.0 ps     410.1 ps
=====================================  ===========  ===========

The hold miss is an ingress port bit that the ECO's own reading, 5 ps of
margin on its own extraction, had met. The slew misses are the north strip's
long wires into the crossbar's pair registers that a threshold swap alone
cannot bring under the limit.

``make check-flat`` on run 141's layout (run 151): func SS setup -29.7 ps on
2 endpoints, from bank 3's queue count at the top into the bank's event port
register, and func FF hold -5.7 ps on 24 endpoints, from bank 1's
``ar_line`` outputs into the AXI unit's read request places. The second is
inside the bank's timing view, which the top's own sign-off reads instead of
the bank's netlist, so only flat timing shows it.

What was not run
----------------

The routing check, DRC and LVS did not run on run 141's layout, nor the top's
ECO revision, its hand-off views or a whole run of the top. The clock tree's
misses (clock-pin slew on the crossbar's leaves, port-register skew) and the
die outline were not worked on. The outline needs a floorplan change and a
new build of the top from its floorplan.
