Congestion maps and routed pictures
===================================

``make route-pictures`` draws each routed level from its GDS and maps the
congestion of its global route. The map is computed from the route guides
that the global router keeps in ``15_global_route.odb``. A guide that covers
several gcells (0.57 um square here) along its layer's direction uses one
track on every gcell edge between its first and last gcell. The capacity of
an edge is the number of tracks of the layer's track grid that no supply wire,
supply via, macro or partition obstruction or routing blockage touches
between the two gcell centres. A track counts as touched when the obstacle
comes within the layer's spacing plus half a wire of it. The share that the
router holds back (15% in the current global route stage) is taken off each
edge. Each gcell of the map shows the busier of its two edges, with demand
and capacity summed over the layers of one direction. At the top the same
script counts the wires across vertical cuts every 10 um in the north and
south strips, from the guides and, once it exists, from the routed wires.

The map leaves out the router's own rules for pin access, wire widths of
non-default rules beyond a whole number of tracks, and cell pins, which are
all on M1.

What was measured
-----------------

The order partition's global route was run again at 07:35 and finished at
07:44, and ``make congestion-acs_order`` mapped it. Its routed database and
GDS are older (run 22, routed from a global route that held back 25%), so
``make route-pictures`` refuses the level. The routed picture below was made
by calling ``route_picture.py`` directly on that database. The bank's global
route had not finished when this was written, and the top stopped in its
clock tree stage, so neither was measured.

Order partition
---------------

.. figure:: acs_order_routed.png

   The routed order partition of run 22 (M1 grey, M2 blue, M3 green, M4
   orange, M5 red, M6 purple), with the four list RAMs outlined in dark blue.

.. figure:: acs_order_congestion.png

   Congestion of the order partition's global route of 07:44. The left panel
   sums M2, M4 and M6, the right panel M3 and M5. Grey gcells have no free
   track in that direction, purple ones more demand than tracks.

The vertical layers are busiest in the north band above y = 200 um, where
the list channels and the replay and dispatch strobes leave. There the median
gcell uses 82% of the derated tracks and a tenth of them 100% or more. Next
comes the strip from x = 19 to 28 um between the pin edges of the two RAM
columns, with a median of 65%. Elsewhere the vertical median is 13%. Outside
the north band, 99% of the gcells use less than 57% of the horizontal tracks.

The last congestion report in the stage's log comes from the incremental
reroute after repair, which wrote the guides that we read:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              187086         75263           40.23%             0 /  0 /  0
    M3              271353        129671           47.79%             0 /  0 /  0
    M4              205775         37000           17.98%             0 /  0 /  0
    M5              241314         57352           23.77%             0 /  2 / 23
    M6              181606          6414            3.53%             0 /  0 /  0

=====  ===  ========  =========  ========  ==========  ============  ============
Layer  Dir  Tracks    Resource   Demand    Our usage   Router's      Router's
                      at 15%                           tracks        usage
=====  ===  ========  =========  ========  ==========  ============  ============
M2     H    270,823   226,812    75,263    33.2%       230,168       40.2%
M3     V    330,062   267,403    129,668   48.5%       333,930       47.8%
M4     H    239,986   197,686    37,000    18.7%       247,909       18.0%
M5     V    340,920   281,340    57,352    20.4%       292,019       23.8%
M6     H    230,508   177,526    6,414     3.6%        235,068       3.5%
=====  ===  ========  =========  ========  ==========  ============  ============

Our demand equals the router's on every layer but M3, where it is 3 lower.
The usage differs only through the capacity: it is within 0.8 points on M3,
M4 and M6, and 7.1 and 3.4 points lower on M2 and M5. We count 18% more M2
and 17% more M5 tracks than the router before its adjustment, and 1 to 3%
fewer on the other layers. On M2 we lose one of the seven tracks of a row to
the 18 nm rails, and the router's total fits about two. The older global
route of run 22, mapped with 25% held back, gave 39.2, 49.1, 18.8, 23.0 and
2.9% against the 44.9, 48.8, 17.1, 27.4 and 2.9% recorded for that run.

We count 971 units of overflow on 634 edges, where the router reports 23 on
M5. 155 edges have no capacity at all in our count, 114 of them the M4 edges
into the east RAM column at x = 27.93 um, whose obstruction covers the RAMs'
pins where the guides end. The others are one to four tracks over: 252 in
the north pin band, 42 at the west core edge, and about 150 on M3 in the
gcell columns of the M5 straps (most at x = 13.4, 19.1, 24.2 and 35.1 um),
where the straps' via stacks down to the rails take M3 tracks. The purple
marks therefore show mostly where our capacity is lower than the router's,
not router overflow.

Top strips
----------

The wire counts across the north and south strips (design review R10) are
open, since the top has no global route. The tracks that a wire can cross a
cut on were counted on the placed top (``12_detail_place.odb``), with the
strips taken between the partition row and the die edges: the north strip is
73.72 um and the south strip 64.52 um high.

=============================  ======  ======  ======  =======
Cuts                           M2      M4      M6      Total
=============================  ======  ======  ======  =======
North, x = 10 to 410 um        1,644   1,535   983     4,162
North, x = 420 to 460 um       640     597     983     2,220
South, x = 10 to 460 um        1,441   1,344   864     3,649
=============================  ======  ======  ======  =======

The table gives the count that most cuts of a group have. The cuts through
the keep-out keep only the 28.7 um of M2 and M4 below it, about half the tracks. The four cuts
within 45 um west of it (x = 380 to 410 um) have 4,162. Cuts that fall on an
M5 strap lose one M4 track per row to the via stacks down to the rails, about
one in six (x = 100 and 370 um keep 1,269 M4 tracks in the north strip and
1,114 in the south). The design review's estimate in finding R10, about
1,150 tracks at the north strip's busiest cut, is well below these counts,
which take every horizontal layer over the whole strip height.

Not checked
-----------

The bank and the top were not measured, because their global routes did not
exist yet, and the order partition's routed picture is of run 22, not of its
current global route. The routed wire counts
across the strips need the top's ``17_final.odb``. Our capacity model was
compared with the router's only through its per-layer totals, and the rule
by which it takes two M2 tracks per row was not traced.
