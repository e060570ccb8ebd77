Pin groups on the trial bank
============================

The first pin stage ran on a trial netlist with the bank's real ports and
macros, before the bank's RTL existed. It gave every group of the pin plan to
the IO placer as an ordered group in a region of the north or south edge.
The placer put four of the eight groups in its fallback mode and then stopped:

::

    [INFO PPL-0100] Group of size 587 placed during fallback mode.
    [WARNING PPL-0078] Not enough available positions (7) in section (15.165, 235.44)-(0.837, 235.44) at edge TOP to place the pin group of size 145.
    [ERROR PPL-0107] Invalid pin placement.

A group takes consecutive slots on one layer, so the 145 pins of the list
channel needed 10.4 um of M3 at two tracks apart, and the groups that had
fallen back had already taken slots in that span. Without groups the order of
the bits along the edge would be lost, and the mirrored banks need it so that
bit i of both banks in a pair meets at the same distance from their common
channel.

We now place every pin by script with ``place_pin``: each group is spread
evenly over its span in bit order, neighbouring pins alternate between M3 and
M5, and each pin snaps to its layer's track. The stage fails with the span
that a group would need when it does not fit.

=====================  ===============================  ===============================
                       IO placer groups                 Pins by script
=====================  ===============================  ===============================
north edge, 1,032      4 groups in fallback, then       placed, 0.07 to 0.10 um apart
pins                   PPL-0107
bit order              lost in fallback                 kept, west to east
=====================  ===============================  ===============================

Not checked here: pin access by the router, which waits for global and
detailed routing.
