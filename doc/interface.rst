Sandalwood-ACS interface
========================

This is what the queue manager, the cluster, the fabric stop and the ring
master see at the ports of ``acs``. All ports except the ring are on ``clk``,
sampled at its rising edge, and every port is registered next to its pin.

Ports
-----

=========================  =====  ======  ====  ==========================================================
Port                       Width  Dir     Side  Function
=========================  =====  ======  ====  ==========================================================
``clk``                    1      in      W     core clock, 850 MHz
``rst_n``                  1      in      W     core reset, active low, asynchronous assertion
``ring_clk``               1      in      W     ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``             1      in      W     ring reset, active low, asynchronous assertion
``scan_en``                1      in      W     scan shift enable
``scan_in``                2      in      W     scan chain inputs, chain 0 on ``clk``, chain 1 on ``ring_clk``
``scan_out``               2      out     W     scan chain outputs
``ing_valid``              1      in      W     ingress descriptor valid
``ing_ready``              1      out     W     ingress ready
``ing_desc``               64     in      W     descriptor: flow ID in 31:0, ordered-read flag in 32
``dsp_valid``              1      out     N     dispatch valid, one cycle per event
``dsp_desc``               64     out     N     descriptor as received
``dsp_ctx``                512    out     N     the flow's 64-byte context, byte 0 in bits 7:0
``dsp_handle``             10     out     N     ``{bank, way, set}`` of the line
``dsp_unlocked``           1      out     N     the event holds no lock and must not be released
``dsp_error``              1      out     N     the context could not be fetched
``dsp_credit``             1      in      N     one dispatch credit returned
``rel_valid``              1      in      N     release beat valid
``rel_ready``              1      out     N     release ready
``rel_handle``             10     in      N     handle of the line released
``rel_half``               1      in      N     half of the context in this beat (0: bytes 0 to 31)
``rel_data``               256    in      N     written bytes of that half
``rel_mask``               32     in      N     byte mask of ``rel_data``
``rel_last``               1      in      N     last beat of the release
``axi_ar*``                       out/in  S     ``arvalid``, ``arready``, ``arid[5:0]``, ``araddr[39:0]``,
                                                ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
``axi_r*``                        in/out  S     ``rvalid``, ``rready``, ``rid[5:0]``, ``rdata[255:0]``,
                                                ``rresp[1:0]``, ``rlast``
``axi_aw*``                       out/in  S     ``awvalid``, ``awready``, ``awid[5:0]``, ``awaddr[39:0]``,
                                                ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``
``axi_w*``                        out/in  S     ``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``,
                                                ``wlast``
``axi_b*``                        in/out  S     ``bvalid``, ``bready``, ``bid[5:0]``, ``bresp[1:0]``
``ring_in_valid``          1      in      W     ring byte valid, on ``ring_clk``
``ring_in_data``           8      in      W     ring byte
``ring_out_valid``         1      out     W     ring byte valid, on ``ring_clk``
``ring_out_data``          8      out     W     ring byte
=========================  =====  ======  ====  ==========================================================

Ingress
-------

A descriptor is taken at an edge where ``ing_valid`` and ``ing_ready`` are both
high. ``ing_ready`` is low in reset, until the tag regfiles and the free list
are initialised (about 300 cycles after reset ends), until ``CONTROL.enable``
has been written, while the order partition holds ingress and while the target
bank's queue is full. The queue manager may keep ``ing_valid`` high while
``ing_ready`` is low.

Dispatch
--------

``dsp_valid`` is high for one cycle per dispatched event, and the other
``dsp_`` outputs are valid in that cycle. The number of dispatches never
exceeds the credits given by ``CREDIT_ADD`` plus the ``dsp_credit`` pulses
received. Events of one flow are dispatched in the order in which they were
taken at ingress. At most one event of a flow is dispatched with
``dsp_unlocked`` low and not yet released at any time.

An event dispatched with ``dsp_unlocked`` low holds the context's lock, and the
cluster must release its handle exactly once. An event with ``dsp_unlocked``
high must not be released. In the base revision that happens only together
with ``dsp_error``, for events whose fill returned SLVERR or DECERR; their
context is all zero.

An uncontended hit (a flow whose line is cached and unlocked, with a credit
available and no other traffic) is dispatched nine cycles after the ingress
edge.

Release
-------

A release is one or two beats taken at edges where ``rel_valid`` and
``rel_ready`` are both high. Each beat carries one half of the context
(``rel_half``), the bytes written by the cluster and their mask. A beat with an
all-zero mask changes no byte. ``rel_last`` marks the last beat, and both beats
of a two-beat release carry the same handle. Beats of different releases do not
interleave. The release takes effect in the bank after its last beat: the bytes
are merged into the line, the line is marked dirty if any mask bit was set, and
the lock passes to the flow's next deferred event or is cleared.

The next event of the flow that is dispatched carries the merged context.
``rel_ready`` is low in reset and until the memories are initialised.

AXI4 master
-----------

A fill is a read burst of two 32-byte beats (``arlen`` 1, ``arsize`` 5,
``arburst`` INCR) at the flow's context address. An eviction is a write burst
of the same shape with all strobes set. IDs are ``{bank[1:0], entry[3:0]}``;
reads and writes may be outstanding on up to ``FILL_ENTRIES`` IDs per bank.
With four fill entries the entry is below 4, so bits 3:2 of ``axi_arid`` and
``axi_awid`` are always zero, and bits 3:2 of ``axi_rid`` and ``axi_bid`` are
not read.
``axi_rready`` and ``axi_bready`` are high outside reset. They rise at the
fourth ``clk`` edge after ``rst_n`` rises, so they are first sampled high at the
fifth. W beats follow the
order of the write addresses. A read of an address is never issued while an
eviction of that address waits for its B response.

Register ring
-------------

The ring carries packets of six bytes on ``ring_clk``: a command byte, an
address byte and four data bytes, least significant first. Bytes of a packet
are sent on consecutive valid cycles, and gaps between bytes are allowed.

=============  ========================================================
Command bit    Meaning
=============  ========================================================
0              1 for a write, 0 for a read
6              set by the answering node when the access failed
7              set by the answering node (done)
=============  ========================================================

Address bits 7:4 count the nodes to pass before the target, and bits 3:0 give
the register. A node answers a packet whose done bit is clear and whose count
is zero, and decrements the count of other packets that are not done. The nodes
are, in ring order: 0 the top, 1 bank 0, 2 bank 1, 3 the order partition, 4
bank 2 and 5 bank 3. A packet that reaches ``ring_out`` with the done bit clear
named no node. Each node delays a byte by three ring cycles when the bytes of
a packet come back to back, because it holds the command byte until the
address byte has arrived. The block's output register adds one cycle, so a
packet sent back to back leaves ``ring_out`` 19 ring cycles after it entered
``ring_in``.

A read returns the register in the data bytes. Each node keeps a copy of its
registers on the ring side, which the core refreshes one register at a time,
all eight in about 24 ring cycles, so a read returns a value at most about 2 us
old. ``ring_rst_n`` alone keeps the copies, so a read right after it returns
the core's values. While the ring side sees the core in reset, the copies hold
the registers' reset values, except the copy that a read is sending, which
keeps its value until the read ends. A ``rst_n`` alone that is shorter than a
ring cycle, or that ends while a read is sending a copy, can leave values from
before the reset in the copies for about 24 ring cycles after it ends. A write
is passed to the core through a request and acknowledge handshake. A node accepts one write at a time, and a write that arrives while
the previous one is still crossing is answered with the error bit. Eight idle
ring cycles at ``ring_in`` between a write's last byte and the next write's
command byte are enough. A write to a read-only
or unused register is answered with the error bit.

Top registers (node 0):

=====  ======================  ====  ====================================================
Index  Register                Type  Function
=====  ======================  ====  ====================================================
0      ``CONTROL``             RW    bit 0 enable; once set it stays set until ``rst_n``,
                                     and a later write is answered without the error
                                     bit and changes nothing
1      ``HASH_SEED``           RW    seed, bits 8:0
2      ``CONTEXT_BASE_LOW``    RW    context base, bits 31:6
3      ``CONTEXT_BASE_HIGH``   RW    context base, bits 39:32 in 7:0
4      ``STATUS``              RO    bit 0 enabled, bit 1 memories initialised
5      ``EVENTS_IN``           RO    events taken at ingress
6      ``EVENTS_OUT``          RO    events dispatched
7      ``RELEASES``            RO    releases taken
=====  ======================  ====  ====================================================

Writes to ``HASH_SEED`` and the context base are ignored, and answered with the
error bit, once ``CONTROL.enable`` is set. All top registers reset to zero on
``rst_n`` only.

Bank registers (nodes 1, 2, 4 and 5):

=====  ======================  ====  =========================================================
Index  Register                Type  Function
=====  ======================  ====  =========================================================
0      ``STATUS``              RO    bits 3:0 fill entries in use, 8:4 slots in use,
                                     bit 9 initialised
1      ``HITS``                RO    ingress events that found their line free
2      ``MISSES``              RO    ingress events that claimed a way
3      ``FILL_ERRORS``         RO    fills answered with SLVERR or DECERR
4      ``EVICT_ERRORS``        RO    evictions answered with SLVERR or DECERR
5      ``EVICT_ERROR_LINE``    RW    bit 31 valid, 29:0 ``{tag, set}`` of the first failed
                                     eviction; any write clears it
6      ``RELEASE_ERRORS``      RO    releases of a line that was not locked
=====  ======================  ====  =========================================================

Order partition registers (node 3):

=====  ======================  ====  =========================================================
Index  Register                Type  Function
=====  ======================  ====  =========================================================
0      ``CREDIT_ADD``          RW    a write adds bits 7:0 to the dispatch credits; a read
                                     returns the credits left
1      ``FREE_ENTRIES``        RO    free list entries
2      ``APPENDS``             RO    events deferred
3      ``REPLAYS``             RO    events replayed
=====  ======================  ====  =========================================================

Counters are 32 bits and wrap. Credits saturate at 255. Bits that a table does
not list, and unused registers, read as zero without the error bit. The data
bytes of a write's answer repeat the written data.

Where requests meet
-------------------

============================================  ===================================================================
Case                                          Outcome
============================================  ===================================================================
Two events of one flow on consecutive cycles  the second sees the first's lock and is deferred behind it
Release and new event of one flow together    the order in the bank's loop is free: the event is deferred and
                                              the release passes the lock on to it, or the release goes first
                                              and the event hits the line free, or is deferred if the release
                                              passed the lock to another event
Release and fill completion in one bank       the fill completion goes first; they cannot name the same line
Ingress event and replay in one bank          the bank alternates context places between them
Two banks ready for dispatch                  round-robin grant, one per cycle
AR and AW of several banks                    round-robin per channel; the order between channels is free
Ring write and core traffic                   the write takes effect at one core edge; the order against
                                              events in flight is free
Seed or base write after enable               ignored, error bit set
============================================  ===================================================================

ECO revision
------------

This section applies to the ECO revision, which carries ECO 1 and ECO 2, and
each of its two parts applies to a revision that carries that change alone.
Everything above holds in the ECO revision except where this section says
otherwise. The ports are the same in every revision.

Ordered reads (ECO 1)
~~~~~~~~~~~~~~~~~~~~~

An event whose ``ing_desc[32]`` is set is an ordered read. Ordered reads keep
their place in the order of their flow like any other event: every event of a
flow is dispatched in the order in which it was taken at ingress.

An ordered read is dispatched in one of two ways, and ``dsp_unlocked`` tells
which:

- It passes, with ``dsp_unlocked`` high and ``dsp_error`` low, when its
  context is cached and no earlier event of its flow is deferred (waiting for
  the fetch or for the lock), whether or not an earlier event of the flow
  holds the context. The cluster must not release it. Its context is the
  context that the holder was dispatched with until the holder's release
  takes effect in the bank, and the context after the last release of the
  flow once it has. Other work of the bank's loop can delay a release, so a
  passing read may carry the holder's context however long after the
  release's last beat it was taken.
- Otherwise it waits like any other event, takes the context when its turn
  comes and is dispatched with ``dsp_unlocked`` low. The cluster must then
  release it exactly once, with an all-zero mask when it wrote nothing.

An uncontended ordered read of a cached line leaves nine cycles after its
ingress edge, like an uncontended hit.

With ordered reads, ``dsp_unlocked`` high without ``dsp_error`` marks a pass.
``dsp_unlocked`` together with ``dsp_error`` still marks an event whose fill
failed, and that includes ordered reads. The rule that at most one event of a
flow is dispatched with ``dsp_unlocked`` low and not yet released still holds.
A passing read counts in its bank's ``HITS``.

===========================================  ===================================================================
Case                                         Outcome
===========================================  ===================================================================
Ordered read right after an event of its     the read passes when that event took the lock at once or passed
flow                                         itself, and leaves after it with the same context; it waits when
                                             that event waits
Release of the holder and a passing read     the order is free while the release's last beat is taken between
of its flow                                  the holder's dispatch and the read's dispatch. The read carries
                                             the holder's context until the release takes effect in the bank,
                                             however long after the last beat the read was taken, and the
                                             context after the release from then on
Ordered read behind a waiting event          waits, and is dispatched with ``dsp_unlocked`` low after that
                                             event
Ordered read after a release that passes     in an otherwise idle block, a read taken up to nine edges after
the lock to the flow's only waiting event    the release's last beat waits and leaves after that event with
                                             ``dsp_unlocked`` low (taken at the ninth, it meets that event's
                                             replay in the bank's loop and goes first); from the tenth edge on,
                                             that event is back in its bank and the read passes, still
                                             leaving after it
Ordered read of a line not cached or still   waits for the fill, and is dispatched with ``dsp_unlocked`` low
being fetched
===========================================  ===================================================================

Deferred-event threshold (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order partition gains one register at node 3:

=====  ======================  ====  =====  ======  ==================================================
Index  Register                Type  Bits   Reset   Function
=====  ======================  ====  =====  ======  ==================================================
4      ``REPLAY_THRESHOLD``    RW    9:0    1023    ``ing_ready`` is held low while more events than
                                                    this are deferred
=====  ======================  ====  =====  ======  ==================================================

Bits 31:10 are ignored on a write and read as zero. The register can be
written at any time, and the write is answered without the error bit unless
the previous write to the node is still crossing. It is reset by ``rst_n``
only, and keeps its value through ``ring_rst_n``.

The deferred events are the events taken at ingress that wait in the order
partition's lists, 512 minus ``FREE_ENTRIES``. ``ing_ready`` is also low while
their number exceeds ``REPLAY_THRESHOLD``, and high again once it is back at
the threshold or below, unless another condition of "Ingress" holds it. Every
value from 512 to 1023 leaves ingress as in the base revision.

In an otherwise idle block, when one event is deferred and lifts the number
above the threshold, ``ing_ready`` is low from the tenth edge after that
event's ingress edge, so events offered at the nine edges in between are still
taken. Appends to the list of one line follow each other at most every second
cycle, so after a burst of deferred events of one flow the hold comes later by
that much. When a release passes the lock to a deferred event and its replay
brings the number back to the threshold, ``ing_ready`` is high from the
eleventh edge after the release's last beat, seven edges before the replayed
event is dispatched.

===========================================  ===================================================================
Case                                         Outcome
===========================================  ===================================================================
Threshold write below the present number     ``ing_ready`` falls before the write's answer comes back on
                                             ``ring_out_data``; events already taken are dispatched as usual
``ring_rst_n`` alone while ingress is held   the threshold and the hold stay
``rst_n`` alone                              the threshold reads 1023 again
===========================================  ===================================================================
