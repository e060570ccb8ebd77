First placement of every level
==============================

The bank's RAM columns now sit low (the north band takes 65% of the height
that the columns leave, about 26 um, the south band about 14 um), so the
context chains have room at the north-east corner. The top was placed for the
first time, with the partitions as macros whose LEF and Liberty views were
written from their own placed databases. Three faults of the top's stages
came out on the way, each fixed before the run below:

::

    [ERROR MPL-0005] Couldn't align pin u_bank1/ctx_unlocked from the RightWayOnGridOnly layer M5 with the track-grid.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...
        [INFO GPL-1012] Total routability artificial inflation: 5915.06 (+136.82%)
    Error: chains.tcl, 20 chains: u_bank0 is clocked by clk and ring_clk

``place_macro`` refused the mirrored banks at every location, although their
M5 pins land on the top's M5 tracks once the partition width is an odd
multiple of 0.024 um. The macro stage now places the partitions through odb
and fails if any partition M5 pin is off its track (none is). The placer's
routability mode counted every net over a partition as if M1 to M6 were
free there, inflated the top's cells by 137% and diverged, so the top places
without it and its congestion is left to global routing. The chain stage
took the partitions for registers of both clocks, and now skips blocks.

=================  ==========  ========================  ========================
Level              Cells       Global placement          Placed
=================  ==========  ========================  ========================
``acs_bank``       31,182      -76 ps, -0.34 ns          -49 ps, -0.14 ns
``acs_order``      22,227      +13 ps, 0 ns              +0.3 ps, 0 ns
``acs``            18,810      -339 ps, -0.91 ns         -70 ps, -0.10 ns
=================  ==========  ========================  ========================

The bank's 12 failing endpoints are ``evt_credit`` (-49 ps) and ``init_done``
(-21 ps), whose flops sit with the tag loop at the north end while their pins
are on the south edge, behind the port gate that the trace to the pin does
not pass, and 10 context bits (-18 ps at worst). The top's two failing
endpoints are ``scan_en`` to the ``scan_en`` pins of banks 2 and 3 (-70 and
-27 ps). The flow's SDC leaves ``scan_en`` free on ``clk`` with the full cycle
less the partition's 250 ps share, which 400 um from the west edge does not
meet. In the functional sign-off mode ``scan_en`` is held at 0, and in shift
mode it has 10 ns, so the flow's constraint is the one to change.

Not checked: hold, the clock trees (all clocks are ideal here), global and
detailed routing, congestion of the strips and channels, the off-grid M3 pins
of the mirrored banks, and the top's timing through the partitions' views,
which come from placed databases with ideal clocks and so are estimates.
