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

The map leaves out the routers' own rules for pin access, wire widths of
non-default rules beyond a whole number of tracks, and cell pins, which are
all on M1.

What was measured
-----------------

Both partitions' global route stages were started again at 07:35 and had not
finished when this was written. The bank has no routed database yet, and the
top stopped in its clock tree stage, so it has neither a global route nor a
routed database. Only the order partition was measured. We used its global
route of 04:02, from which the current ``17_final.odb`` and GDS were routed
(run 22, the order partition's first route). That global route held back 25%
of each layer, so the map was made with ``--adjustment 0.25``. The stage has
overwritten its log since then, so the router's figures below are the ones
recorded for run 22. The make target refuses a level whose stage stamp is
missing, so these files were made by calling the two scripts directly.

Order partition
---------------

.. figure:: acs_order_routed.png

   The routed order partition (M1 grey, M2 blue, M3 green, M4 orange, M5 red,
   M6 purple), with the four list RAMs outlined in dark blue.

.. figure:: acs_order_congestion.png

   Global route congestion of the order partition. The left panel sums M2,
   M4 and M6, the right panel M3 and M5. Grey gcells have no free track in
   that direction, purple ones more demand than tracks.

The vertical layers are busiest in the north band above y = 200 um, where
the list channels and the replay and dispatch strobes leave. There the median
gcell uses 73% of the derated tracks and a tenth of them 95% or more. Next
comes the strip from x = 19 to 28 um between the pin edges of the two RAM
columns, with a median of 67%. Elsewhere the vertical median is 14%. Outside
the north band, 99% of the gcells use less than 56% of the horizontal tracks.

=====  ===  ========  =========  ========  ==========  ============
Layer  Dir  Tracks    Resource   Demand    Our usage   Router usage
                      at 25%                           (run 22)
=====  ===  ========  =========  ========  ==========  ============
M2     H    270,823   192,795    75,660    39.2%       44.9%
M3     V    330,062   245,968    120,791   49.1%       48.8%
M4     H    239,986   178,189    33,447    18.8%       17.1%
M5     V    340,920   253,211    58,131    23.0%       27.4%
M6     H    230,508   155,189    4,515     2.9%        2.9%
=====  ===  ========  =========  ========  ==========  ============

Our usage is within 1.7 points of the router's on M3, M4 and M6, and 5.7 and
4.4 points lower on M2 and M5. The difference is in the capacity, not in the
demand. The global route that was stopped at 07:35 ran on a later placement
with the same floorplan, macros and grid, and printed the router's track
counts before its adjustment:

::

    Layer     Direction    Resources     Resources    Reduction (%)
    M2         Horizontal     230168        187086          18.72%
    M3         Vertical       333930        271353          18.74%
    M4         Horizontal     247909        205775          17.00%
    M5         Vertical       292019        241314          17.36%
    M6         Horizontal     235068        181606          22.74%

Against those, we count 18% more M2 and 17% more M5 tracks, and 1 to 3%
fewer on the other layers. On M2 we lose one of the seven tracks of a row to
the 18 nm rails, and the router's total fits about two. Its demand on that
placement was within 4% of ours on the older one for M2, M3 and M5, 14% below
ours on M4 and 10% above on M6.

We count 565 units of overflow on 428 edges, where the router reported none.
137 edges have no capacity at all in our count, 116 of them the M4 edges into
the east RAM column at x = 27.93 um, whose obstruction covers the RAMs' pins
where the guides end. The others are one to five tracks over: 143 in the
north pin band, 22 at the west core edge, and about 100 on M3 in the gcell
columns of the M5 straps (x = 8.3, 13.4, 19.1, 24.2, 29.9, 35.1 and 40.2 um),
where the straps' via stacks down to the rails take M3 tracks. Two thirds of
those are at x = 19.1 and 24.2 um, between the pin edges of the RAM columns.
The purple marks therefore show where our capacity is lower than the
router's, not router overflow.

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

The bank, the top and the order partition's current global route were not
measured, because their databases did not exist yet. The routed wire counts
across the strips need the top's ``17_final.odb``. Our capacity model was
compared with the router's only through its per-layer totals, and the rule
by which it takes two M2 tracks per row was not traced.
