Integration notes
=================

These notes are for the chip team that places ``acs`` next to the queue
manager, the cluster and the fabric stop. The ports are listed in
:doc:`interface`, and the floorplan, pins and budgets in :doc:`floorplan`.

Clocks and resets
-----------------

``clk`` runs at 850 MHz and ``ring_clk`` at 100 MHz, and the two are
asynchronous. In scan shift both run at 100 MHz with ``scan_en`` high. The
layout gives a change of ``scan_en`` eight core cycles (9,408 ps) to reach
every flop, so the tester must change it only where no clock rises in the
following 9,408 ps. At the 10 ns shift period, with both clocks in phase,
that is within 592 ps after a rising edge.

``rst_n`` must be the same reset as the one of the queue manager's ingress
port, the cluster's dispatch and release logic and the fabric stop's
``ARESETn``. A transfer in flight on any of these interfaces cannot be
recovered once this block forgets it, so resetting one side alone leaves
stale R beats, W beats, credits or releases acting on new state. Hold
``rst_n`` low for at least four ``clk`` cycles. ``ring_rst_n`` may be applied
alone at any time and leaves the core running. Hold it low for at least four
``ring_clk`` cycles. At power-up, when both are low together, keep ``rst_n``
low until the fourth ``ring_clk`` edge after ``ring_rst_n`` fell, so that the
ring side has cleared its write request before the core looks at it.

Bring-up
--------

After ``rst_n`` we expect the ring master to do the following, in this order:

1. Write ``HASH_SEED``, ``CONTEXT_BASE_LOW`` and ``CONTEXT_BASE_HIGH`` at the
   top (node 0).
2. Write ``CREDIT_ADD`` at the order partition (node 3) with the number of
   dispatch slots the cluster offers, at most 255.
3. Write ``CONTROL`` with bit 0 set.

``ing_ready`` rises once the memories are initialised and the enable is set.
The seed and base cannot change after that until the next ``rst_n``.

Dispatch credits
----------------

The cluster returns one ``dsp_credit`` pulse for each dispatch slot that it
frees. A credit must never wait for a release: releases depend on dispatches
already made, and the block only dispatches with a credit in hand.

Memory
------

Each flow's context occupies 64 bytes at ``base + flow * 64``. The block
reads and writes whole contexts with two-beat bursts and never issues a read
of a context while its write-back waits for the B response. The fabric must
keep R and B ordered per ID, as AXI4 requires, and return every burst in
full.
