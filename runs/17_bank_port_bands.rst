Bank port bands at an even fill (runs 96 to 100)
================================================

Run 79's detailed route of the bank did not converge (31,635 violations after
its fifth pass, "Bank pins by line RAM column and the north band"). Its
markers lay at y = 200 to 206 um in the north band and in the south band's
east half. The cell area in the bands of run 69's global route, counted from
the database's cell boxes (taps and fill left out; an ad hoc count in 1.08 um
bins, made before ``flow/scripts/band_rows.tcl`` existed), shows why:

=====================================  =========
Part of the band (run 69)              Cells
=====================================  =========
north band, top 8.6 um                 92%
north band, the 13 um below            58%
south band, bottom 6.5 um              94%
south band, the 8.6 um above           60%
channel between the columns            48%
=====================================  =========

The north band as a whole was 71% full (1,321 of 1,849 um2), but its rows
along the edge were nearly packed. The router's shorts
and end-of-line misses on M2 to M4 sat where those packed rows meet the
logic below them. The global route does not see it: it counts tracks, not
pin access.

Three steps put the rows there. ``place.tcl`` packs each edge's port chains
into the rows nearest it, with a gap behind each chain; the global
placement's other cells already stand in those rows, and detailed placement
fills the gaps with them. At the east end of an edge, where a chain's pin
lies within a chain's width of the core's edge, the nearest-row search
pushed the chain back over the row's last one, so those chains overlapped.
And ``buffer_ports`` in ``repair.tcl`` then adds a buffer at every pin
(1,650 in the bank, 1,031 on the north edge), placed at the pin, so that
legalisation stacks 254 um of buffers into the north band's top eight rows.

Each change was judged at global route, each in a build folder of its own
(97 to 99 on 7 threads outside the make targets, 96 and 100 in the make
targets on 8).

===========  ======================================================  ===========  =========  ========
Run          Change                                                  Overflow     Setup SS   Hold FF
===========  ======================================================  ===========  =========  ========
69           (before)                                                266          -41.9 ps   -9.8 ps
96           chains placed again at 55% and held (FIRM) while a      0            -70.9 ps   -1.0 ps
             second global placement spreads the rest
97 (trial)   as 96, the chains' rows blocked to other cells during   0            -3.6 ps    -2.7 ps
             that placement
98 (trial)   as 97, no chain laid over another at the row's end      0            -23.9 ps   -19.8 ps
100 (= 99)   chains dealt out over the fewest rows that hold them    0            +12.3 ps   -1.9 ps
             at 55%, port buffers moved to a slot at each chain's
             head (``port_buffers.tcl``)
===========  ======================================================  ===========  =========  ========

Setup and hold are after the global route's repair, at SS and FF on the
global route's parasitics. Run 96's -70.9 ps is one endpoint (``ctx_desc[4]``
through a slow ``QN`` net); its next worst were ``lst_desc`` at -17.8 ps.
Run 96's detailed route was started as a fallback and gave 31,162
violations after its first pass (run 79: 53,529); it was stopped once run
99 had shown the even fill.

In run 98 the chains filled rows 0 to 27 of the north edge at 53 to 59% when
they were placed, and rows 0 to 7 stood at 89 to 98% after detailed
placement. The 1,650 port buffers made the difference; 262 um2 of new cells
arrived in those rows and none of the chains' own cells moved up.

Run 100 (``flow/scripts/port_chains.tcl`` and ``port_buffers.tcl``,
commit 0cd5934):

.. code-block:: text

   port_chains: north edge 1031 chains, 544.9 um2 with their port buffers in 45 rows (12.15 um), at most 4.79 um from their pins along the edge
   port_chains: south edge 684 chains, 372.4 um2 with their port buffers in 32 rows (8.64 um), at most 10.68 um from their pins along the edge
   port_buffers: 1650 port buffers moved to their chains, 0 without a chain head in the band

Cell area in each 1.08 um of the bands, from the core's edge inwards, by
``flow/scripts/band_rows.tcl`` on run 100's databases (% of the row's width;
the south band's rows beyond 15 um run beside the RAMs, whose width counts
here too):

.. code-block:: text

   north, placed        57 53 54 55 54 53 55 54 56 54 54 43 56 52 55 54 49 52 48 48
   north, tree          76 66 67 64 64 60 61 59 62 59 58 46 59 55 58 56 51 54 52 50
   north, global route  80 74 70 64 64 60 61 59 62 59 59 46 59 56 58 56 51 54 52 50
   south, placed        53 51 56 50 49 51 53 56 51 50 46 50 48 50 30 29 32 30 31 30
   south, tree          62 64 72 61 55 57 58 59 57 53 50 56 52 52 32 32 33 34 33 32
   south, global route  62 64 72 61 55 57 58 59 57 53 50 56 52 53 32 32 33 34 33 32

The tree's buffers and the hold buffers of the tree stage and the global
route add up to 23 points along the north edge.

Detailed placement ended at +7.2 ps and the tree stage at +19.5 ps (SS),
and the global route's first pass had no
overflow, setup +0.3 ps and hold -8.2 ps; its repair added 252 hold buffers
and ended with no overflow, setup +12.3 ps and hold -1.9 ps, 39,752 cells.
The bank's routing rule (no overflow, setup within about 30 ps) is met, and
the detailed route was started on it.

The top's LVS with signoff 1.6d (run 101)
-----------------------------------------

The top's LVS had not finished in the machine's memory with earlier versions
of the command (runs 50 and 55). It was run again with signoff 1.6d, ``--only
lvs`` on two cores, on run 39's top (GDS, database and netlist copied aside)
and copies of the partitions' current views, in a memory group of 24 GB
beside the bank's route:

.. code-block:: text

   OPEN  lvs          1 of 3 items passed, 606 s
           fail gds/cells: 1 cells differ between the GDS and the database: acs_order is not drawn as in its library
           error run: the connections were not traced, since the cells differ

The top's GDS merged the order partition of its day, and the order
partition's GDS has been rebuilt since (run 56), so the command stopped
before tracing, at about 1 GB. What the trace needs on a top built from the
current views is not known until such a top exists.

Detailed route and first sign-off (runs 100 and 102)
----------------------------------------------------

The shared detailed route (ten passes at most, 8 threads) on run 100's
global route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20224.   pass 0
   [INFO DRT-0199]   Number of violations = 3473.    pass 1
   [INFO DRT-0199]   Number of violations = 2751.    pass 2
   ...                                    126         pass 4
   [INFO DRT-0199]   Number of violations = 1.       passes 5 to 7 (a short to VSS on M3 at (56.5, 132.3) um)
   [INFO DRT-0199]   Number of violations = 0.       pass 8

It took 52 minutes, against about 20 minutes a pass without convergence in
run 79. The threshold swap then took setup from -889 ps of TNS on the
route's parasitics to +2.5 ps with 235 cells (65 SLVT), and the final stage
read hold at -15.1 ps at FF on 20 endpoints, all of them into the context
queue's second entry, whose gated clock reaches it about 80 ps after the
loop's registers (a leaf of 63.6 ps at FF).

``signoff run`` on that database (run 102, both modes, SS, TT and FF):

=======================  ==================================================
Group                    Result
=======================  ==================================================
routing                  0 router violations; passes but for its pending row
drc                      0 markers in 40 of 198 windows (16,267 in the 15
                         rules that stock blocks break, not judged); passes
                         but for its pending row
lvs, structure           pass but for their pending rows
electrical               passes but for its pending row
slack                    setup at SS -7.8 ps (5 endpoints, ``rpl_slot[1]``
                         into the replay entries), hold at TT -6.8 ps and at
                         FF -13.6 ps (59 endpoints, the second context entry:
                         its scan links and the loop's registers into it)
clocks                   clock-pin slew at TT 83.7 ps against 60 at 8 pins
                         (``u_slots.outstanding[0..1]`` and a spare flop,
                         a leaf of 11 sinks over 39 um beside the tag
                         regfile); port-register skew 31.1 ps, passes
ir, power                0.54% drop; 41.5 mW at the bench's workload
every other group        passes
=======================  ==================================================

The flow reads the port paths about 10 ps more kindly than sign-off (+2.5
against -7.8 ps on ``rpl_slot[1]``).

Repair on the routed database (runs 103 to 105)
-----------------------------------------------

``eco_hold.tcl`` had not run in any level's flow; its one trial (run 43, on
the top) had ended in a detailed route over the whole design. For the bank
it now takes, on the routed database before the threshold swap: cells on
paths with less than 15 ps of setup slack one threshold flavour faster
(20 ps of hold kept at the output, SLVT under 30%); every clock leaf whose
sinks see more than 70 ps at SS split, with a copy of its buffer beside the
farther half of its sinks (60 ps at TT is about 81 ps at SS here); hold
repaired with a 5 ps margin; the new cells legalised with the others locked;
and only their nets routed again.

Trial run 103, outside the make targets, extracted the parasitics in the
ECO's own session, as the script then did. The detailed route found 796,849
violations at 40% of its first pass, at 20 GB; it was stopped. Extraction
drops the router's patches from the database in memory (the threshold swap
works round the same loss), so the route took up the whole bank again. The
extraction now runs in a session of its own and the ECO reads its SPEF.

Trial run 104 then swapped 398 cells for the margin (98 SLVT in all) and
split 4 leaves, added 364 hold buffers and routed 728 nets: 1,174 violations
after the first pass, 263 after the second, and the router stopped in its
third on ``DRT-1231`` (no access point at ``u_context.wanted[5]``'s ``SE``,
a pin that no new cell's net touches). New cells now keep a site free on
each side, and a route stopped by ``DRT-1231`` runs again without the wires
of the nets at the pins that it names. That trial also named the leaves'
far sinks to the timer with their escapes doubled, so its split buffers may
have taken fewer loads than meant (it was not checked before the database
was overwritten). With the names as the database keeps them, the repeated
trial found 337 endpoints short of hold and added 658 buffers (662 new
cells, 1,317 nets to route).

The repeated trial's route in the make targets (run 105, the same database
and thread count) stopped on ``DRT-1231`` at the same pin in its third pass
(1,822 violations after the first, 396 after the second). Its second try,
with that pin's net (``scan_enable_0_71``) unrouted, had 13,156 violations
at 80% of its first pass, and it was stopped. The repair on the routed
database is therefore out of the bank's flow again, and the bank stays at
run 100's route with run 102's misses: hold at FF -13.6 ps, setup at SS
-7.8 ps and 8 clock pins over 60 ps at TT. Two causes are left to look at:
the hold repair of the flow's reading also buffers the scan enable, which
sign-off holds constant in both modes, and new cells beside a locked flop
can take its pin's only access.

ECO 1 on run 100's bank (run 106)
---------------------------------

``make eco-bank`` on run 100's routed database. The patched RTL's synthesis
and the cone comparison ran:

.. code-block:: text

   registers: 9052 in the database, 9022 in the new netlist, 9019 matched, 3 new
   changed sinks: 237
   eco: 1991 gates and 3 flops copied in, 1307 dead cells swept
   eco: 68 spares taken

The change asks for about 60 gates and a flop, but the patched tag loop
resynthesises into different cones for 237 register inputs, so the copy
brings 1,991 gates, over the 795 cells (2% of the base's 39,752) that the
ECO may add or move, before any repair. The repair then stopped on
``ODB-0372`` (a hold fix that disconnects a pin of a net held
``dont_touch``, ``net6753``). ECO 1 needs a patch that keeps the base's own
gates where the logic is unchanged, for example a gate-level patch of the
loop's decision written against the base netlist, before its layout can
be judged.

The order partition's build folder
----------------------------------

``pins.tcl`` took bus ranges for the bank's pin plan (run 64), after the
order partition's signed-off build (run 56), so ``make flow-top`` ran the
order partition's pin and tap stages again. Its power grid stage, run by
hand from the new tap database, wrote a database identical byte for byte to
run 56's, so the order partition's later stamps were written again from
their inputs without running the stages (the order partition's layout is
run 56's). The bank's settings then took a comment that describes the
dealt-out band (commit 6eebebd); its floorplan stage, run by hand, wrote a
database identical to run 100's, and the bank's stamps were written again
in the same way. A rebuild from a clean checkout runs every stage.

The top on run 100's bank (run 107)
-----------------------------------

``make flow-top`` and ``make groute-top`` on the routed hand-off views of
run 100's bank and run 56's order partition, 8 threads. Detailed placement
ended at +10.3 ps (SS, the flow's free ``scan_en`` aside). The tree of clock
trunks along the strips (trial runs 80 to 87) gave, from the tree stage's
log:

.. code-block:: text

   cts: clk at slow, top registers 957.8 ps (890.9 to 1123.5), u_bank0 1022.6, u_bank1 1031.2, u_bank2 1000.8, u_bank3 1016.8, u_order 1019.6
   cts: clk at fast, top registers 519.2 ps (471.8 to 613.6), u_bank0 552.5, u_bank1 550.8, u_bank2 548.5, u_bank3 548.8, u_order 548.9

The partitions stand 43 to 73 ps after the top's registers' mean at SS and
30 to 34 ps at FF, against 26.7 and 16.3 ps in trial run 87, which was
balanced to the bank's placed views. The tree stage added 11,683 hold
buffers. The global route's first pass had no overflow; before its repair
the worst functional setup was -233.9 ps on nine paths from the release
port registers into ``u_registers.releases`` (across the partition row), and
hold -115.2 ps (``u_crossbar.pair_payload`` scan links, 1,497 endpoints in
all). ``scan_en``'s paths, free in the flow's reading and held constant by
sign-off, read -827.1 ps. The repair at global route fixed 1,240 slew
violations with 1,041 buffers and added 599 hold buffers; the stage took
46.6 minutes and ended with no overflow, 40,984 cells, hold at FF -21.7 ps
(``u_crossbar.pair_payload`` scan links) and functional setup at SS:

.. code-block:: text

   8   -230.1  u_release.port_beat[*] -> u_registers.releases[*]   (across the partition row)
   1   -196.7  axi_wready -> u_axi.u_w_gate.u_cell
   7   -184.5  u_ingress.skid_valid -> u_bank3 (event pins)

With setup 200 ps short the top was not routed in detail (the routing rule
asks for timing nearly met first). The paths across the row want the
designed repeater sites of the flow's channel rows, and the clock wants the
partitions matched to the top's registers on the routed views again.

The repair with the whole route taken again (runs 113 to 115)
-------------------------------------------------------------

Trial run 113 (7 threads, outside the make targets) repeated run 105's
repair and then took the wires off every signal and clock net, keeping
their guides, so that the router worked over the whole bank as in its own
route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20187.
   [INFO DRT-0199]   Number of violations = 3588.
   [INFO DRT-0199]   Number of violations = 2561.
   [INFO DRT-0199]   Number of violations = 101.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The threshold swap and the final stage followed by hand (setup +8.2 ps,
hold -31.7 ps at FF in the flow's reading), and ``signoff run --only
slack,clocks,electrical`` on that database (run 115, SIGNOFF FAIL on
electrical) gave:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _29354_/A1 0.3289 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed
           fail setup/func/SS: -0.008009 ns, rpl_slot[1] to u_replays.g_entry[1].data[65]$_DFF_P_/D; 11 endpoints
           fail hold/func/TT: -0.005853 ns, u_context.g_entry[1].g_last.data[329]$_DFF_P_/QN to spare_17_9/SI; 18 endpoints
           fail hold/func/FF: -0.02985 ns, u_release.u_beats.g_entry[7].data[126]$_DFF_P_/QN to g_line_ram[2].u_line_ram.u_macro/wd_in[126]; 379 endpoints
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 117.92 ps (at most 60), spare_17_9/CLK; 5 of 9031 pins over

The split leaves did not clear the clock-pin slew: a spare flop's clock pin
went from 83.7 to 117.9 ps at TT. One split had also moved line RAM 2's
clock pin behind its new buffer (36 fF, 41.7 ps of wire), so the RAM took
its clock about 60 ps later and its write inputs missed hold; memory pins
now stay on the leaf.
Setup on ``rpl_slot[1]`` did not move (the margin swap has no cell of its
own on that input's path but the port buffer), and four data pins went 9 ps
over the slew limit. ``route-bank`` had taken the repair (run 114, the same
database on 8 threads; 20,187 and 3,588 violations after its first two
passes) and was stopped on these figures. The repair stays out of the
bank's flow, and the bank stays at run 100's layout with run 109's
figures.
