Clock trees of the partitions, and the top's views
==================================================

These runs took the bank and the order partition from their placed databases
(runs 19 and 20) into the clock tree and global route stages, and tried the
top's tree once on the placed partitions' views. Each row below is the tree
stage on the same placed database, with setup at SS and hold at FF.

Spare flops and memory clocks
-----------------------------

The tree stage stopped at once on the order partition with
``ODB-0370 Attempt to disconnect term CLK of dont_touch instance spare_21_9``.
The stage joins the spares' supplies with ``dont_touch`` lifted and then set
it again on every spare, flops included. It now sets it on the spare gates
only, as the spare stage does. In the bank it stopped on the tag regfile,
whose clock pins are ``wclk`` and ``rclk``, so every clock pin of a kit memory
is now taken off the tree and hung on a register leaf afterwards.

Hold margin
-----------

The order partition's first route (run 22) missed hold by 14.6 ps at FF, so
the margin was raised from 4 to 12 ps. That doubled the hold buffers and cost
setup, because thousands of flop-to-flop paths sit between 4 and 12 ps of
hold slack:

==========================  ==========  ==========  ===========  =========
Order partition, tree       Hold        Setup       TNS          Hold
stage                       buffers     (SS)                     (FF)
==========================  ==========  ==========  ===========  =========
Margin 12 ps                3,922       -36.4 ps    -0.49 ns     +2.7 ps
Margin 5 ps                 2,198       -16.3 ps    -0.15 ns     -1.1 ps
Margin 5 ps, roots moved    2,314       -6.6 ps     -0.01 ns     +3.4 ps
==========================  ==========  ==========  ===========  =========

The margin is 5 ps, and the last hold misses are left for a repair on the
routed database.

Bank
----

The bank came out of the tree 68.5 ps short of setup with a TNS of -40.7 ns,
against -12.6 ps at placement with ideal clocks. Of 1,344 failing paths
before repair, 892 ran from ``rls_data`` into the release beat entries and
256 from ``evt_desc`` into the event entries:

::

     926.0 1292.1 ^ input external delay
      25.2 1317.3 ^ rls_data[72] (in)
      52.9 1370.2 ^ wire182/Y (BUFx10_ASAP7_75t_R)
      96.4 1466.6 ^ place5147/Y (BUFx3_ASAP7_75t_R)
       0.5 1467.1 ^ u_release.u_beats.g_entry[3].data[72]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     ...
     -52.3   slack (VIOLATED)

These ports are not a single flop beside the pin. Each bit fans out to the
eight gated entries of the release buffer (four of the event queue), so the
path holds a wire across the bank and a buffer tree. The input delay counts
from the register at the mean clock arrival (``-reference_pin``), and the
launch through that pin and the capture at an entry share only the clock
port and the root buffer, so the 5% derates on both sides of about 400 ps of
latency cost some 40 ps that no reconvergence credit gives back.

The tree builder had placed the root buffer at the middle of the sinks, and
the port's ``BUFx2`` driver then drove the whole root wire (24.5 fF, 198 ps
of slew, 103.6 ps of delay). The root buffers now stand beside the clock
pins. Neither ``-balance_levels`` nor ``-no_insertion_delay`` helped: the
first changed nothing, the second clocked the gated flops 170 ps later than
the others (setup -65.9 ps and hold -103 ps in the order partition).

==========================  ==========  ===========  ==========  =========
Bank, tree stage            Setup       TNS          Hold        Hold
                            (SS)                     (FF)        buffers
==========================  ==========  ===========  ==========  =========
Before repair               -68.5 ps    -40.7 ns     -50.8 ps
Roots moved, before repair  -64.0 ps    -32.3 ns     -48.1 ps
Roots moved, repaired       -47.6 ps    -5.9 ns      -24.5 ps    4
==========================  ==========  ===========  ==========  =========

Hold repair at the tree stage inserted only four buffers in the bank, because
nearly every hold miss sits on an input path that also misses setup. The
bank's port paths need a register beside each pin (or a budget that the
fan-out fits in), which is an RTL change after freeze and is left open.

Global route
------------

With a quarter of every layer held back, the order partition's global route
left 398 overflows after 50 extra passes, in a band at the north edge where
the ``lst_desc`` pins and their hold buffers stand. With 15% held back it
routed with none. The full setup repair that followed took 50 minutes, and
the incremental route after it stopped with ``GRT-0232`` (congestion too
high) at the same pins. Global route now repairs slew and hold, and setup on
the worst fifth of the failing endpoints only, and the incremental route may
end congested for the detailed router.

The top on placed views
-----------------------

The top's tree was tried once on the placed partitions' views. Those views
were written with ideal clocks inside the partition, so the bank's clock pin
carries a ``max_clock_tree_path`` of 1,734 ps. The tree builder balanced the
top's flops against it with chains of more than a hundred ``delaybuf``
buffers, and setup read -5.4 ns. The top is therefore placed on the placed
views, whose arcs start at an ideal clock like its own, and from the tree on
it reads the routed partitions' hand-off views.

Not checked here: detailed route, extracted timing and sign-off of these
databases, which follow in the next records.
