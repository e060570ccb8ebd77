The top inside its frozen outline, with hold and late port registers taken before its detailed route (runs 346 to 360)
======================================================================================================================

The top's layout on the mended RTL (run 328) grew past the outline fixed at
RTL freeze and failed sign-off on hold at FF, data slew, clock-pin slew at
TT, port skew and the die goals (run 332). This record covers the outline,
the partitions built again, the changes to the top's flow and the top's
new layout as far as this session took it.

The outline (runs 348 and 352)
------------------------------

The top's floorplan script derived the die from the row of partitions with a
fixed 21.84 um west strip, rounded up to the 2.16 um grid, and the height
from the 4:3 ratio. The mends added one 0.432 um step to each partition
(bank 86.184 um, order partition 47.736 um), so the row needed 466.472 um,
which rounded to a die of 466.56 x 352.08 um. The script now takes the die
from the top's settings, 464.40 x 349.92 um, and the west strip takes what
the row leaves: 19.768 um on these partitions, with bank 0 at 21.168 um on
the partitions' 0.432 um grid. It stops if less than 18 um would be left.

``scripts/check_floorplan.py`` holds the top's die, in its settings and in a
database, to the die goals of the locked limits. Run 348 repeats run 328's
floorplan with the flow of commit ``9ee6a19`` on this session's netlist and
partition views, and the new flow's floorplan of the same inputs:

.. code-block:: text

   flow at 9ee6a19   floorplan: die 466.560 x 352.080 um, north strip 64.80, south strip 53.44
                     FAIL  die outline: 466.56 x 352.08 um: die_width_um 466.56 outside 464.39 to 464.41;
                           die_height_um 352.08 outside 349.91 to 349.93; die_area_um2 164266.44 outside - to 162503
   this flow         floorplan: die 464.400 x 349.920 um, west strip 19.768, north strip 62.64, south strip 53.44
                     PASS  die outline: 464.40 x 349.92 um, within the outline goals

Run 352 is ``make check-floorplan-layout LEVEL=acs`` on run 351's placed
top: 21 items pass, among them the die outline, the keep-out, the pin sides
and both scan chains, which the check now follows through the five
partitions (5,977 flops on clk and 355 on ring_clk).

The partitions (run 346)
------------------------

``make -j2 handoff-bank handoff-order`` from an empty build folder at
``9ee6a19``, with ``flow/scripts/eco_hold.tcl`` as in ``6af1d5b`` from the
bank's hold ECO on (its new settings are unset for the partitions, and every
partition stage command is the same, compared with ``make -n``). It gave the
signed-off layouts' figures to the last digit again:

.. code-block:: text

   order partition  16_detail_route violations by pass 12,050, 2,201, 1,913, 353, 81, 32, 9, 2, 0
                    17_final        setup +26.60 ps, hold +2.99 ps (flow's reading)
   bank             16_detail_route violations by pass 21,076, 3,851, 3,160, 207, 19, 1, 0
                    16_eco          702 cells swapped, 152 new cells on 304 nets, 37,797 nets routed again;
                                    violations by pass 22,569, 2,574, 1,572, 132, 10, 2, 2, 0
                    17_final        setup +15.44 ps, hold +2.00 ps (flow's reading)

It took 217 minutes, against 117 for run 327, because the trial of run 347,
CI (run 349) and the scratch session of run 350 ran beside it: the order
partition's detailed route took 117.6 minutes and the bank's 88.1 and its
hold ECO 92.0.

The top's flow
--------------

Each change answers a miss of run 328 or 332:

- Hold at global route (``flow/acs/hold.tcl``, stage ``15_hold``). Run 328
  read -53.5 ps at FF at its global route, and its hold ECO on the routed
  database added 2,499 cells and routed every signal net again (122.7 of
  its 294 minutes). The new stage routes again as the global route stage
  does, estimates the route's parasitics once, and then lets the resizer
  estimate from placement only the nets that it changes. Run 350, a scratch
  session on the order partition's global route, showed that the repair's
  first reading then equals the route's own (-3.889 ps), and the repair of
  1,358 buffers took minutes, where repair on the route's own parasitics
  had not ended its first pass in 30 minutes (run 155).
- Hold ECO routes (``flow/scripts/eco_hold.tcl``): at the top they route only
  the nets of the cells that they add, and a last hold ECO after the
  closure stage (``16_eco_final``) also repairs the nets over 97% of the
  slew limit at SS first. The closure's threshold swaps had left hold at FF
  -16.1 ps at 17 endpoints and five data pins over the limit.
- Late port registers (``flow/acs/late_ports.tcl``). The repeater and
  closure stages counted every flop as a port register, since ``scan_en``
  reaches each scan enable; sign-off holds ``scan_en`` low in the
  functional mode. They also judged ``ring_clk``'s registers against
  ``clk``'s mean. Read without the scan ports, against each clock's own
  mean, clk has 1,675 port registers on run 351's tree, 403 of them more
  than 50 ps late at SS in the tree stage's reading (run 355). The late
  registers of a leaf now go in groups at most 30 um across under a new
  BUFx12f (SLVT) on the net above the leaf buffer, a level higher while the
  group stays late, instead of each register onto the net above, which had
  put 127 clock pins over 60 ps at TT (run 332). The hold stage does this
  before the detailed route, and the repeater stage again on the routed
  parasitics for what is left. On ``14_cts.odb`` in the tree stage's
  reading it put the 403 registers under 42 buffers (41 one level up, one
  two) and read them 11.0 to 46.4 ps after the mean, the new nets without
  wire (run 355).
- ``flow/acs/clock_fix.tcl``, ``pin_slew.tcl`` and ``pin_route.tcl`` left the
  build.

The top (runs 347 and 351 to 360)
---------------------------------

Run 347 placed the top on the partitions' placed views in a scratch build
folder while the partitions routed, to see the new floorplan early. Its
tree stage timed the top against views whose clocks are ideal, read setup
at -792 ps, and was stopped; only its floorplan and placement were used.

Run 351 is ``make route-all`` at ``9dafb3c`` after run 346. It placed the
top inside the outline (run 352) and built its tree:

.. code-block:: text

   placement stages   floorplan to detailed placement                                 13.2 min
   14_cts             6,973 hold buffers; flow's reading: setup +27.82 ps, hold +3.27 ps   9.9 min

and was stopped four minutes into its global route, so that the late port
registers' stage could go in ahead of the detailed route (make fixes a
stage's command line when it starts the target). Run 353 is ``make
route-top`` at ``4405873`` from the global route on, with the tree of run
351:

.. code-block:: text

   15_global_route  before repair: setup -338.2 ps (u_release.port_beat[0] to
                    u_registers.release_counted), hold -118.3 ps
                    after repair: 0 overflow, setup -15.51 ps (TNS -121.5 ps),
                    hold -87.36 ps (flow's reading)                                     45.2 min
   15_hold          route again: setup -39.49 ps, hold -90.88 ps;
                    94 port registers over 50 ps after clk's mean (904.8 ps at SS),
                    12 buffers; then EST-0104 at the repair

The hold stage's repair stopped on "inconsistent parasitics state": the
estimator refused it after the late port registers' buffers had changed the
netlist under the route's parasitics. Run 356 (``c6e69fa``) routed those
nets and estimated the parasitics again first, and stopped the same way.
Run 357 (``b01ce70``) places the buffers in one session and repairs in a
second on the written database, as run 350 did:

.. code-block:: text

   15_hold   first session:  94 late port registers under 12 BUFx12f (SLVT), 11 one level up
                             and one two, read 15.0 to 43.4 ps after the mean, new nets unwired
             second session: route again, setup -35.12 ps, hold -91.38 ps;
                             2,820 endpoints short of the 10 ps margin, 7,043 hold cells
             after:          0 overflow; setup -35.34 ps (TNS -700.5 ps),
                             hold +5.48 ps (flow's reading on the route's parasitics),
                             89,750 um2 of cells, 56%                                   24 min

Its detailed route started at 12:04 on the hold stage's guides and was
stopped a minute later, so that the closure stage could take the port
register test from the shared procedures as an input. Run 358 is ``make
route-top`` at ``e5db65c`` from the detailed route on. Its router stopped
at once with DRT-0222 on eight clock buffers' outputs (``wire14720``,
``wire14744``, ``clkbuf_leaf_42`` to ``47`` of ``u_crossbar.port_clk``):
where every register of a leaf was late, the group buffer took them all and
left the leaf buffer driving nothing. The procedures now remove such a leaf
buffer; on run 351's ``14_cts.odb`` in the tree stage's reading that is 28
of them beside 42 new buffers. Run 360 is ``make route-top`` from the hold
stage on with that change, and was running when this record was written.

The tree's reading of run 355 had 403 late port registers on placement
estimates, the global route's 94: the estimate of the long gated leaves
differs between the two, and the stages judge them on the route's.

What was not run
----------------

- The top's detailed route and every stage after it (the repeaters and the
  late port registers on the routed parasitics, the touched-only hold ECO,
  the closure, the last hold and slew ECO), its GDS, its whole
  ``signoff run`` and the ECO revision's top were not reached when this
  record was written, so nothing here says that the new stages close hold,
  slew, clock-pin slew or port skew on a routed top. The top's setup after
  the hold stage, -35.3 ps in the flow's reading, is 50 ps worse than run
  328's at global route; the closure's threshold swaps took run 328 from
  -45.2 ps to +8.8 ps, and whether they do so here is not known.
- The hold stage added 7,043 cells, about three times the 2,499 that run
  328's hold ECO added on the routed top; whether the router takes them
  without violations is not known.
- The top's own checks (flat timing, reset assertion) were not run on a
  layout of this RTL.
- The trial of run 347 gave nothing but a placement: views with ideal
  clocks cannot time the top's tree.
