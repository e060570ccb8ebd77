First full pass: routes, GDS and sign-off runs
===============================================

These runs take every level of the frozen netlist (RTL freeze at
``f9a0f85``) from its clock tree to GDS, however dirty, and run
``signoff run`` on each, so that every class of violation is seen once
before closure starts. Each stage's log is in ``build/flow/<level>/logs``;
the sign-off runs wrote to ``build/signoff_work/signoff/<level>``.

Order partition (runs 28, 30 and 31)
------------------------------------

Run 28 (previous record) routed the order partition to GDS. ``signoff run``
in both modes read it twice.

Run 30 failed ``lvs`` and ``drc`` at once: ``gds/cells`` found 15,851 cells
that differ between the GDS and the database, and ``drc`` found thousands
of base-layer markers (ACTIVE, LIG, LISD) that stock cells never have. A
count of the GDS's instances against the DEF's components found every
component in place and 18,456 instances more. The GDS stage had merged the
partition's previous GDS into the new one: it takes the partitions to merge
from every word ``acs_*`` in the DEF, and the DEF's ``DESIGN acs_order``
line named the level itself. The stage now takes the masters of the DEF's
components only. The rebuilt GDS holds the DEF's instances and nothing
more.

Run 30 also failed ``crossings``: the netlist of the frozen RTL keeps no
name for the 32 ``mirror_value`` registers of the ring node (clk side), so
the qualified entry's pattern matched nothing and 256 crossings into
``mirror_values`` were unlisted. A second qualified entry names the ring_clk
registers that capture them, with the same reason (the value is held from
its toggle until the acknowledge returns, as the ring node's RTL shows).

Run 31, on the rebuilt GDS: ``SIGNOFF OPEN``, 21 checks passed; open:

==============  ===========================================================
Check           Figure
==============  ===========================================================
slack           setup at SS -92.8 ps: ``lst_desc`` inputs through three
                hold buffers each to their port flops (60 of 9,801
                endpoints, -0.83 ns in all); output setup -87.0 ps at
                ``ctx_pop`` (11 of 97); hold at FF +1.0 ps; both modes
electrical      slew 325.4 ps against 320 at ``u_replay.desc_q[56]`` D
clocks          clock-pin slew at TT 78.3 ps against 60 at four spare flops
routing         1,497 router violations, at the north pins
                (x = 24 to 46 um, y = 201 to 208 um)
drc             126 markers, all metal and via spacing beside those pins
lvs             61 shorts, the same nets
==============  ===========================================================

The input paths show the cause: signoff counts the input budget from the
mean clock arrival (252 ps at SS), so 926 ps of the 1,176 ps cycle are
outside, and the port flop's clock arrives 19 ps earlier than the mean (233 ps).
Three hold buffers (183 ps with the input buffer) sit in each path. They
were inserted at the tree stage, on estimated parasitics, for a minimum
input delay of zero against a clock that arrives later at the port flop
than at the mean.

Own checks on the routed partition: ``make check-scanshift LEVEL=acs_order``
passes at ``17_final`` (chains of 4,469 and 319 flops), and
``make check-layout LEVEL=acs_order`` passes (start utilisation 49.8%,
SLVT 0%, final utilisation 56.1%).

Bank (runs 29 and 32)
---------------------

Run 29 is the bank's global route on the clock tree of run 24, with a first
detailed pass that a session stop cut short. Before repair the route left
106,730 overflows; repair (898 slew buffers, 1,266 resized cells, hold and
setup on the worst fifth) raised them to 208,924, with setup at SS
-311.7 ps (TNS -106.7 ns) and hold at FF -46.8 ps on the route's parasitics.
The standard cells fill 75% of the core outside the macros, against 46% at
the start. Of 7,117 um2 of standard cells, 1,864 um2 are 17,671 buffers,
8,451 of them hold buffers (663 um2); those drive 3,300 scan inputs and
1,914 data inputs of flops, and 3,705 further hold buffers.

.. figure:: acs_bank_congestion.png

   Congestion of the bank's global route (run 29). Left: M2, M4 and M6;
   right: M3 and M5. Purple gcells have more demand than tracks.

The vertical layers overflow from the north edge down to about mid-height
of the channel between the RAM columns, and the horizontal layers over the
tops of the RAM columns at the north. Vertical guide crossings counted from
the route guides at three horizontal cuts, by the driver's name:

======  ========  ===================================================
Cut     Guides    Largest drivers
======  ========  ===================================================
190 um  10,263    hold buffers 1,932; release beats 1,330; context
                  entries 940; placement buffers 760; long-wire
                  buffers 645; output buffers 592
150 um  3,555     long-wire buffers 1,322; placement buffers 802;
                  release beats 447; line RAMs 335
100 um  2,134     placement buffers 609; long-wire buffers 365
======  ========  ===================================================

The demand is the north pins' traffic: the context queue, the release
beats and their hold-buffered inputs all connect north-band pins with
logic spread down the 45 um channel. Hold buffers are the largest single
share at the north cut. This is the bank's open closure item: the hold
buffers on port inputs and scan links (skew between gated and ungated
branches, 146 ps at FF after the tree), the release beats' fan-out from the
``rls_data`` pins, and the north band's share of the outline.

Run 32 routes it anyway. The router's first pass took 96 minutes on four
threads (17 GB) and left 459,072 violations, the same count as the cut-short
pass of run 29.

Top (runs 33, 34 and 35)
------------------------

Run 33 took the top's clock tree of run 27 into global route. The route had
no overflow, but on its parasitics setup at SS was -1,240 ps and hold at FF
-475 ps (TNS -277 ns and -389 ns), where the tree stage had estimated hold
at +3.2 ps; it was stopped in hold repair. The worst paths showed why. The
tree's buffers stood in the channels between the partitions, and a net
between two channels has no way across there: the partitions take M1 to
M6, and M7 runs north to south only. The route of ``clk`` from the west pin
to the tree's root in the channel east of bank 0 went round through a strip,
and three such nets took 160 to 240 ps each. ``scan_en`` went the same way
(411 ps on one net).

Run 34 keeps the top's rows beside the partitions only in the west strip
(``flow/acs/macros.tcl``), so that no top cell stands in a channel or east of
the row. A first try with placement blockages over the channels left the end
caps that tapcell puts there outside any row (DPL-0004, 7,850 cells). With
the rows trimmed the top placed at +10.3 ps (SS), and its tree at -4.6 ps of
hold after repair, the worst setup again only on the flow's free
``scan_en``. Its global route had no overflow after the router's 50 extra
passes (58 minutes with repair of slew), but hold at FF was -131.0 ps
before repair: partition outputs (``u_order/init_done``) and the AXI
``axi_wready`` input into top flops whose clock arrives at 658 ps, against
247 ps at the order partition's clock pin plus 271 ps from its view. The
top tree's own nets still carry 60 to 160 ps of wire delay on the route's
parasitics. Hold repair had not finished its first pass after 20 minutes,
so the stage was stopped.

Run 35 is the same global route with slew and capacitance repair only
(``flow/acs/groute.tcl``), for this first pass: hold at FF -85.4 ps and
setup at SS -481.8 ps, only on ``scan_en``, on the route's parasitics.

.. figure:: acs_congestion.png

   Congestion of the top's global route. The file now holds run 39's map
   (``12_clock_branches.rst``); run 35's is the one committed at ``5a43e80``.
   Left: M2, M4 and M6;
   right: M3, M5 and M7. The partitions are grey on the left, where no
   horizontal track crosses them. The hatched square is the keep-out.

The north and south strips (design review R10), wires across vertical cuts
every 10 um counted from the route guides:

===================================  ===============  =====  ====  ====  ====
Cut                                  Wires / tracks   Share  M2    M4    M6
===================================  ===============  =====  ====  ====  ====
North, busiest (x = 280 um)          2,058 / 4,162    49%    888   747   423
South, busiest (x = 260 um)          1,565 / 3,649    43%    688   565   312
North, beside the keep-out (400 um)  696 / 4,162      17%    227   315   154
North, beside the keep-out (410 um)  589 / 4,162      14%    173   269   147
===================================  ===============  =====  ====  ====  ====


Bank, routed (runs 32 and 36)
-----------------------------

The router's second pass (``-droute_end_iter 1`` runs passes 0 and 1) took
another 121 minutes and raised the violations to 559,723; the stage kept
them. Fill, extraction, the GDS and the hand-off views followed without
error. On the stage's own extraction, setup at SS was -408.6 ps (TNS
-216.9 ns) and hold at FF -33.8 ps.

Run 36, ``signoff run`` in both modes on that GDS: ``SIGNOFF FAIL``. Every
check that failed did so only because its pending row (written before the
bank was routed) had nothing left under it; those rows are removed, and
gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, IR drop, corners, parasitics, sdc, constrained and
exceptions pass. Open:

==============  ===========================================================
Check           Figure
==============  ===========================================================
slack           setup at SS -385.7 ps (3,040 of 17,926 endpoints, -157.5 ns
                in all), output setup -406.7 ps at ``lst_desc`` (627 of
                998); hold at FF -34.7 ps from ``rls_set`` into the release
                entries (180 endpoints)
electrical      slew up to 566.9 ps against 320 at 588 pins (SS)
clocks          clock-pin slew at TT 83.8 ps against 60 at 13 release-entry
                flops; port-register skew at SS 65.9 ps against 58.8 at 25
                of 4,073 port registers
routing         68,476 router violations in the database, 78% of them north
                of y = 170 um
drc             17,551 markers, metal and via spacing
lvs             348 shorts
==============  ===========================================================

Power at the bench's workload was 43.1 mW and the static drop 0.73%.

Own checks: ``make check-scanshift LEVEL=acs_bank`` passes at ``17_final``
(chains of 8,336 and 311 flops), and ``make check-layout LEVEL=acs_bank``
passes (start utilisation 45.8%, SLVT 0%, final utilisation 61.7%).

Top, routed (runs 35 and 37)
----------------------------

The top's detailed route stopped after its ten passes with 1,059 violations
(36,000 after the first pass, 115 minutes on eight threads). Fill,
extraction and the GDS, which merges the routed partitions' GDS, followed.
On the stage's own extraction, hold at FF is -133.3 ps on internal paths
(``u_ingress.port_desc`` and ``u_release.port_beat`` into the top's flops)
and -153.9 ps on the free ``scan_en``; setup misses only on ``scan_en``
(-357 ps), which sign-off holds constant in the functional mode.

Run 37, ``signoff run`` on it, started at 20:35. Its gate-level build stopped
at once: the netlist has a cell and a net both named
``ring_clk_top_delay_0``, which Verilog does not allow, so the checks that
read the final netlist (rtl, structure, crossings, equiv, gatesim) could not
run. The top's tree stage gave the delay buffers ahead of the tree and their
output nets one name; ``flow/acs/cts.tcl`` now names the nets
``<clock>_top_delay_net_<n>``, which takes effect when the top's tree is
built again. Run 37 reads the database of run 35, built before that change.
Run 37 then ended without a verdict: the kernel stopped it for memory
after 741 s (46.8 GB resident), while the flat timing sessions of run 38 and
the routed picture ran beside it on the same 47 GB machine. Before that,
lock, size, design, bench, coverage and mutants passed and antenna had
nothing to report; power and IR drop stopped on the same netlist. Timing,
DRC, LVS and the layout checks of the top were not reached, so the top has
no full sign-off run yet. The next one should run alone on the machine.

Flat timing (run 38)
--------------------

``make check-flat FLAT_INPUTS=final`` read the final netlists and SPEF of
all three levels (each partition's SPEF by instance path) in OpenSTA, one
session a mode and corner, about four minutes each. It fails:

==========  ==========  ===========  ==========  =============  ============  ========
Mode        Setup (ps)  Hold (ps)    Failing     Across edges   Across edges  clk
and corner                           endpoints   setup (ps)     hold (ps)     spread
==========  ==========  ===========  ==========  =============  ============  ========
func SS     -385.7      -48.0        2,311       -176.6         -48.0         327.0 ps
func FF     +142.2      -131.7       1,729       +277.6         -84.8         267.4 ps
shift SS    +111.5      -48.0        97          +111.5         -48.0         327.0 ps
shift FF    +530.1      -131.7       1,729       +530.1         -84.8         267.4 ps
==========  ==========  ===========  ==========  =============  ============  ========

The clk spread is that of the mean clock latency over the levels. Two sets
of SPEF warnings fail it too: 43 lines where the top's SPEF names pins of
``ring_clk_top_delay_<n>``, which is both a cell and a net (see run 37), and
16 lines where the bank's SPEF has its ``ctx_valid`` port not connected to
the net ``u_bankN/ctx_valid``. The second was not traced further.

.. figure:: acs_routed.png

   The routed top, with the routed partitions' outlines. The file now holds
   run 39's picture; run 35's is the one committed at ``5a43e80``.
