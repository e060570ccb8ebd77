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
