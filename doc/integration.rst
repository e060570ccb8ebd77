Integration notes
=================

``acs`` is a hard block of 464.40 x 349.92 um in ASAP7, routed on M1 to M7,
that sits between the queue manager, the cluster and the fabric stop. It
holds four context banks (``acs_bank``) and the order partition
(``acs_order``), each hardened on M1 to M6 and placed as a macro. The ports
are listed in :doc:`interface`, and the floorplan and pin sides in
:doc:`floorplan`. The block is delivered in two revisions, the base and the
ECO revision, with the same outline and pins. In the base revision every
level gives SIGNOFF PASS (the top in run 171, on run 170's layout). The
project's own flat timing and the top's reset assertion still miss. The
ECO revision's partitions give SIGNOFF PASS (runs 156 and 158); its top,
the base top's database with the ECO partitions' layout merged in, has no
sign-off result. The README lists each miss.

Hand-off views
--------------

``make handoff REVISION=base`` (or ``eco``) writes the views of every level
to ``build/handoff/<revision>/<level>/``. The chip needs only those of
``acs``. The partitions' views are there for flat timing across the
hierarchy and for checking an ECO. The ECO revision's partitions come from
the ECO flow's routed databases. Where that flow writes no top database of
its own, the top's ECO views are the base top timed on the ECO partitions'
models, and its GDS takes the ECO partitions' layout in place of the base
partitions'.

=========================  =====================================================================
File                       Use
=========================  =====================================================================
``acs.gds``                layout for the chip's GDS, with the partitions' layout merged in
``acs.lef``                abstract with pins and obstructions on M1 to M7, for placement and routing
``acs_slow.lib``           timing model at SS, 0.63 V, 100 C, for setup
``acs_typical.lib``        timing model at TT, 0.70 V, 25 C
``acs_fast.lib``           timing model at FF, 0.77 V, 0 C, for hold
``acs.v``                  netlist, with the partitions as instances of ``acs_bank`` and ``acs_order``
``acs_<corner>.spef``      parasitics of the top's own nets at that corner
``acs.sdc``                constraints of the functional mode
``acs_shift.sdc``          constraints of the scan shift mode
=========================  =====================================================================

Each timing model is written in an OpenROAD session that loads only its own
corner, because with several corners loaded the fast model took the slow
clock-to-output and hid hold misses at the level above. The models come from
the functional constraints with every ``set_driving_cell`` removed, so the
chip's own drivers and loads apply. The top's models are built on the
partitions' models of the same corner. The platform has one set of
extraction rules, so the three SPEF files of a level hold the same RC, and
only the cell libraries differ between corners.

A timing model gives its setup and hold at each input pin as one figure,
taken at one input slew, and its input pins carry no slew limit. A slow
edge at a pin slows the first cell behind it, which the model does not
see: on run 170's layout 2,077 of the partitions' input pins had more than
320 ps of slew at SS, up to 1,117.6 ps, and flat timing missed setup by
12.9 ps behind one of them, where sign-off's reading of the bank's model
gave +105.6 ps (runs 173 and 178). Flat timing reads the slew at the
partitions' first cells against the kit's 320 ps and fails on the
signed-off layout. A stage that keeps every partition input pin under
250 ps at SS, leaving room for the wire inside the partition, is built as
a trial (``make route-top PIN_SLEW=1``, ``flow/acs/pin_slew.tcl``) and not
yet in the delivered layout: its route left 34 violations and hold misses
of up to 3.8 ps (run 181). The top's own models are written the same way,
so the chip should drive each input of ``acs`` with an edge no slower than
the ``BUFx2_ASAP7_75t_R`` of the port budgets below gives at the pin.

The kit's memories have no layout. Their cells in the GDS are empty, and the
memories have a typical Liberty view only, so they are derated by 10% instead
of 5% at every corner.

The SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off installation,
which provides ``at_mean_arrival``. Set the Tcl variable ``clock_tree_built`` to 1 before
reading them to get propagated clocks. The functional file holds ``scan_en``
at 0 when the environment variable ``SIGNOFF_MODE`` is set, and otherwise
gives it the tester's window and a multicycle path of 8, as the flow reads it.
The shift file times the window into both clocks.

For flat timing, read ``acs.v`` with the partitions' netlists and each
partition's SPEF with ``read_spef -path`` and the instance name
(``u_bank0`` to ``u_bank3``, ``u_order``). The top leaves each bank's
``ctx_valid`` and ``w_last`` unconnected, because it does not use them. A
timer that is given no net on those pins drops the bank SPEF's port node of
the two nets with warning 1655, so join each such pin to a net of its own
first, as the project's flat timing does.

Clocks
------

``clk`` runs at 850 MHz and ``ring_clk`` at 100 MHz, and the two are
asynchronous. In scan shift both run at 100 MHz, in phase, with ``scan_en``
high. The tester changes ``scan_en`` from 1.5 to 5 ns after a rising edge of
the shift clocks at the pins. The shift mode of sign-off times setup and hold
of that change into both clocks at SS and FF. A change closer to the edge can
reach the SE pins before the registers have taken that edge.

==============  ============  ==========  =====================================================
Clock           Port          Period      Relation
==============  ============  ==========  =====================================================
core            ``clk``       1,176 ps    850 MHz
ring            ``ring_clk``  10 ns       100 MHz, asynchronous to ``clk``
scan shift      both          10 ns       both clocks at 100 MHz with ``scan_en`` high
==============  ============  ==========  =====================================================

Every crossing between ``clk`` and ``ring_clk`` passes through two-flop
synchronisers and is bounded by one core period, without a hold check.

The figures below were measured on the layouts of the earlier RTL, before
the tag loop's order and the ring copies changed, in the hand-off sessions of
``make handoff REVISION=base``: the partitions' in run 164 on the routed
databases of runs 122 (bank) and 56 (order partition), the top's in run 191
on run 170's routed top, the one that sign-off passed (run 171), with its
own registers only; all come with extracted parasitics. Each
is the clock's arrival at the registers' clock pins, midway between the
early and the late arrival, counted from the level's own clock pin, as the
mean with the least and the most in parentheses. The memories' clock pins
hang on the register trees and are timed with their typical view at every
corner, so the partitions' figures at SS and FF are estimates.

=============  ============  =====================  =====================  =====================
Level          Clock         SS (ps)                TT (ps)                FF (ps)
=============  ============  =====================  =====================  =====================
``acs_bank``   ``clk``       328.8 (287.3-367.3)    249.9 (217.2-285.8)    204.6 (177.4-238.4)
``acs_bank``   ``ring_clk``  96.5 (93.0-98.8)       72.7 (70.1-74.7)       59.2 (56.1-61.4)
``acs_order``  ``clk``       237.7 (211.1-277.9)    184.2 (160.8-215.3)    153.2 (131.5-179.8)
``acs_order``  ``ring_clk``  86.9 (84.5-89.1)       65.1 (63.1-67.1)       52.6 (50.8-54.5)
``acs``        ``clk``       785.7 (703.7-858.5)    603.5 (533.3-662.5)    504.1 (438.9-555.9)
``acs``        ``ring_clk``  501.7 (496.3-529.2)    389.4 (385.4-411.3)    325.9 (322.1-344.6)
=============  ============  =====================  =====================  =====================

In the ECO revision (``make handoff REVISION=eco``, run 165) the bank's
figures are within 2.5 ps of these, and the order partition's ``clk``
arrives 3.0 to 4.0 ps later at the mean (241.7, 187.6 and 156.2 ps), with
16 more registers on the clock (4,505).

The top's tree delivers the clocks to the partitions' clock pins as follows
(run 191, the same sessions). These arrivals rest on the partitions' timing
models and are estimates. The order partition's ``clk`` pin takes its clock
later than the banks', through delay buffers, because its own tree is
about 90 ps shorter at SS.

=============  ==============  ==============  ==============  ===================
Pin            ``clk`` SS      ``clk`` TT      ``clk`` FF      ``ring_clk`` SS/FF
=============  ==============  ==============  ==============  ===================
``u_bank0``    491.2 ps        374.3 ps        308.2 ps        410.3 / 271.1 ps
``u_bank1``    502.9 ps        382.6 ps        315.8 ps        395.6 / 261.2 ps
``u_order``    577.5 ps        437.7 ps        361.4 ps        413.4 / 263.2 ps
``u_bank2``    514.4 ps        390.8 ps        322.6 ps        410.4 / 269.9 ps
``u_bank3``    488.0 ps        372.9 ps        308.3 ps        387.9 / 254.2 ps
=============  ==============  ==============  ==============  ===================

Flat timing of every level's netlist and SPEF together (run 49) gives the
mean ``clk`` arrival from the pin of ``acs`` at SS and FF: 614.7 and 413.6 ps
at the top's own registers, 807.0 to 827.2 and 534.8 to 555.0 ps at the
banks' and 744.0 and 471.0 ps at the order partition's, the partitions'
figures being estimates for the reason above. The timing models
carry these insertion delays in their arcs. The port budgets below count from
the mean arrival at the registers, which is 785.7 ps after the ``clk`` pin at
SS and 504.1 ps at FF (run 191), so a chip that times ``acs`` without its models must add that
delay to the clock of the logic on the other side.

Port budgets
------------

Every port of ``acs`` is registered next to its pin. The delays below are the
time outside the block, counted from the mean clock arrival at the block's
registers. The minimum delay is 0 at every port.

==============================================  ============  ===========  ============
Ports                                           Clock         Input delay  Output delay
==============================================  ============  ===========  ============
``ing_valid``, ``ing_desc``, ``ing_ready``      ``clk``       470 ps       470 ps
``rel_*``, ``rel_ready``, ``dsp_credit``        ``clk``       590 ps       640 ps
``dsp_*`` outputs                               ``clk``                    640 ps
``axi_*``                                       ``clk``       530 ps       530 ps
``scan_in[0]``, ``scan_out[0]``                 ``clk``       470 ps       470 ps
``ring_*``, ``scan_in[1]``, ``scan_out[1]``     ``ring_clk``  4,000 ps     4,000 ps
==============================================  ============  ===========  ============

In the shift mode both clocks run at 10 ns and the scan ports take 4,000 ps
on either chain. The raw resets have no clock. Each is bounded by a maximum
delay of one core period from its pin and has no hold check. Inputs are
timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load in
the block's own sign-off.

Resets
------

Both resets are active low. They assert asynchronously and release through
two-flop synchronisers in every partition, then through two further flops,
so a reset ends at the fourth rising edge of its own clock after the pin
rises.

==============  ============  =====================  ====================================================
Reset           Clock         Minimum length         Also
==============  ============  =====================  ====================================================
``rst_n``       ``clk``       4 ``clk`` cycles       applied together with the queue manager's ingress
                                                     port, the cluster's dispatch and release logic and
                                                     the fabric stop's ``ARESETn``
``ring_rst_n``  ``ring_clk``  4 ``ring_clk`` cycles  may be applied alone at any time, and the core keeps
                                                     running
==============  ============  =====================  ====================================================

When both resets are low together, as at power-up, ``rst_n`` must stay low
until the fourth ``ring_clk`` edge after ``ring_rst_n`` fell. Otherwise the
core can take the ring side's power-up state as a write. A master on another
clock than the reset's sends its first transfer at the fifth edge of that
clock after the pin rose, because a pin without a timed relation to the clock
can end the reset one edge later. No port accepts a transfer while the logic
behind it is in reset.

``rst_n`` alone clears every core register, including the configuration kept
on ``clk``, and a ring write that is crossing into the core at that moment is
lost. ``ring_rst_n`` alone clears the ring side of every node and drops the
packets in flight, but keeps the nodes' copies of their registers, and the
configuration stays. After either reset the ring
master waits eight ring cycles before it writes configuration.

Bring-up
--------

After ``rst_n`` the ring master does the following, in this order:

1. Write ``HASH_SEED``, ``CONTEXT_BASE_LOW`` and ``CONTEXT_BASE_HIGH`` at the
   top (node 0).
2. Write ``CREDIT_ADD`` at the order partition (node 3) with the number of
   dispatch slots that the cluster offers, at most 255.
3. Write ``CONTROL`` with bit 0 set.

``ing_ready`` rises once the memories are initialised and the enable is set.
The seed and base cannot change after that until the next ``rst_n``.

The cluster returns one ``dsp_credit`` pulse for each dispatch slot that it
frees. A credit must never wait for a release, because releases depend on
dispatches already made and the block only dispatches with a credit in hand.

Each flow's context occupies 64 bytes at ``base + flow * 64``. The block reads
and writes whole contexts with two-beat bursts and never reads a context while
its write-back waits for the B response. The fabric must keep R and B ordered
per ID, as AXI4 requires, and return every burst in full.

Register map
------------

The ring reaches node 0 (the top), then node 1 (bank 0), 2 (bank 1), 3 (the
order partition), 4 (bank 2) and 5 (bank 3). The base revision has these
registers, described in full in :doc:`interface`:

==========  =====================================  ===========================================================
Node        Index and register                     Use
==========  =====================================  ===========================================================
0           0 ``CONTROL``, RW                      bit 0 enables ingress, and stays set until ``rst_n``
0           1 ``HASH_SEED``, RW                    hash seed, bits 8:0, fixed once enabled
0           2 and 3 ``CONTEXT_BASE_LOW``/``HIGH``  context base, bits 39:6, fixed once enabled
0           4 ``STATUS``, RO                       bit 0 enabled, bit 1 memories initialised
0           5 to 7, RO                             ``EVENTS_IN``, ``EVENTS_OUT``, ``RELEASES``
1, 2, 4, 5  0 ``STATUS``, RO                       fill entries and slots in use, initialised
1, 2, 4, 5  1 to 4 and 6, RO                       ``HITS``, ``MISSES``, ``FILL_ERRORS``, ``EVICT_ERRORS``,
                                                   ``RELEASE_ERRORS``
1, 2, 4, 5  5 ``EVICT_ERROR_LINE``, RW             first failed eviction, cleared by any write
3           0 ``CREDIT_ADD``, RW                   a write adds dispatch credits, a read returns those left
3           1 to 3, RO                             ``FREE_ENTRIES``, ``APPENDS``, ``REPLAYS``
==========  =====================================  ===========================================================

The ECO revision adds one register, and every other register keeps its
address and meaning. An ordered read that passes a held lock counts in its
bank's ``HITS``.

=====  ===============================  ======  ======  =======================================================
Node   Index and register               Bits    Reset   Use
=====  ===============================  ======  ======  =======================================================
3      4 ``REPLAY_THRESHOLD``, RW       9:0     1023    ingress is held while more events than this are
                                                        deferred, and only ``rst_n`` resets it
=====  ===============================  ======  ======  =======================================================

A threshold from 512 to 1023, the reset value included, leaves ingress as in
the base revision, since no more than 512 events can be deferred. The ring
address byte of the new register is ``0x34``.

Memory for sign-off
-------------------

With ``signoff`` 1.6d the top's sign-off fits in the 47 GB machine it was
run on. Its whole run took about 67 minutes at 14 jobs (run 161) and 63
minutes at 6 jobs beside a detailed route of the top (run 167). On run 136's layout the command's LVS of the top took 611 s and its
process stayed at about 6 GB (run 143), and its DRC took 1,837 s at seven
cores on the 339 windows that it draws (run 139). The other groups took
about an hour at six cores, grid, crossings and the routing check being the
longest (run 138), with the flow's detailed route of the ECO beside them
(about 25 GB).

The earlier versions of the command needed far more. With signoff 1.6 and
earlier, on run 39's layout, the kernel stopped the top's whole run and its
LVS, and the figures below are the command's own process at that moment.

======  =================================  ==============  ===================
Run     What ran                           In memory       Address space
======  =================================  ==============  ===================
40      whole run, -j 8, no swap           46.5 GB         not recorded
48      LVS alone, no swap                 49.0 GB         not recorded
50      whole run, -j 8, 64 GB of swap     38.5 GB         107.7 GB
55      LVS, -j 4, 64 GB of swap           45.7 GB         113.4 GB
======  =================================  ==============  ===================

The partitions' sign-off runs fit in 47 GB (the order partition's whole run
took about eight minutes at eight cores, run 59).
