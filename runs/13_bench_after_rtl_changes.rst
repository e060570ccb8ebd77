Bench after the RTL changes, and the scan enable window
=======================================================

The four RTL changes after freeze (port registers on the bank's ``evt_*`` and
``rls_*`` pins, ``EVENTS_OUT`` counted in the crossbar, entry fields of
``ENTRY_BITS``, a gate flop on every ``ring_out_valid``) left every bench run
passing at all three levels with the same figures. None of them changes a
latency or a register read at the ports. The bench was brought in line with
the two statements that are new at the ports:

- bits 3:2 of ``axi_rid`` and ``axi_bid`` are not read, so the memory model
  now fills them with junk in the random runs and in the random part of
  ``test=errors``. Junk in bits 1:0 instead fails five runs with stale
  contexts, so the junk does reach the block.
- ``EVENTS_OUT`` is now counted beside the dispatch port, so the workload
  reads it over the ring while it counts, next to ``EVENTS_IN`` and the
  banks' ``HITS``.

The reference model's ``FILL_ENTRIES`` was still the planned eight and is now
this revision's four.

Mutants
-------

"Before" is the frozen RTL with the previous bench, "after" the changed RTL
with this bench, each from ``signoff run --only mutants -j 2``. The runs
before left the bank's
and the top's ring nodes with survivors that mirror a register into the ring
side in the middle of its read. The read then returns bytes of two values.
``test=errors`` now writes each bank's ``EVICT_ERROR_LINE`` and reads it back
to back while a failed eviction sets it, four times a bank, and every answer
must be the cleared line or the failed one. That write also catches a bank
whose node refuses writes to its one writable register.

==========  =================  =================  =================
Level       Draw               Before             After
==========  =================  =================  =================
acs_bank    all                28 of 30           28 of 30
acs_bank    control            19 of 20           20 of 20
acs_order   all                27 of 30           27 of 30
acs_order   control            20 of 20           20 of 20
acs         all                26 of 30           26 of 30
acs         control            16 of 20           18 of 20
==========  =================  =================  =================

The survivors left change nothing that the ports of ``acs`` show in legal
operation, so no test of the bench can reach them:

==================================================  =============================================================
Survivor                                            Why no port sees it
==================================================  =============================================================
context ``entry_valid`` (bank 5, top 4)             ``entry_valid[0]`` only drives the bank's ``ctx_valid``, which
                                                    the top leaves open; ``entry_valid[1]`` only loads a stale copy
                                                    into an empty place, which the next context overwrites
``w_valid`` gate flop's data stuck open (bank 13)   the gate opens three edges early while the fill unit behind it
                                                    is still in reset and drives 0
channel ``fill[3]`` (order 0)                       a ninth list operation in one channel needs a ninth credit
replay's link read made a write (order 18)          it writes the link word of the entry being freed, which is
                                                    rewritten before it is read again, and the RAM returns the old
                                                    word on a write
head-load hazard of bank 3's slot (order 20)        it matters only for a second pop of one slot within two cycles
                                                    of the first, and a second pop waits for the first one's replay,
                                                    dispatch and release
``read_next`` on a one-entry list (top 2)           an extra link read of a list that is empty after the pop; it
                                                    costs a cycle at most, and no specified latency covers it
credit input gate of the order partition (top 16)   credits taken in the two edges before the logic's own reset
                                                    asserts are cleared by it
``init_done`` gate without its set (top 25)         the gate closes one edge late while the top is in reset too
bank 3 ring input gate (top 104)                    bank 2's ``ring_out_valid`` is gated at once, so no byte arrives
``HITS`` bit 22 (top 106)                           needs 4 million hits
==================================================  =============================================================

The top's draw catches exactly the 26 of 30 that its bar asks for, so a new
draw with one more survivor of this kind would fail it.

Scan enable window
------------------

The top's functional constraints give ``scan_en`` a multicycle of 8 core
cycles in the flow's reading. The scan shift simulation now lowers
``scan_en`` for a capture before and after the shift, and ``scan_enable_check``
fails when a clock rises within 9,408 ps after a change. The selftest runs the
procedure without a design: a change 600 ps after the edge (9,400 ps before
the next) and a procedure that never changes ``scan_en`` both fail, and the
default (300 ps) and 592 ps pass.

The routed databases are not under this worktree's build folder, so
``make check-scanshift`` was not run on them (it fails there for the missing
database, as it should). Instead the netlists that earlier shift runs left in
the main build folder were simulated with the new procedure, read only, by the
same script with its database step skipped: the bank's (written from its
routed database), the order partition's and the top's with its partitions
(both written for the top's shift run). All three pass:

::

    scan_en: 3 changes, no clock rose within 9408 ps after any of them
    SCANSHIFT PASS: acs_bank at 17_final, chain 0 8336 flops, chain 1 311 flops, every scan flop shifted
    SCANSHIFT PASS: acs_order at 17_final, chain 0 4469 flops, chain 1 319 flops, every scan flop shifted
    SCANSHIFT PASS: acs at 17_final, chain 0 43812 flops, chain 1 1916 flops, every scan flop shifted

The stage in these lines is the script's label, not the database read. With
the 600 ps case the bank's netlist still shifts correctly, because the
simulation has no delays, and fails on the window at each of the three
changes. The top took 1,884 s. Not run: any level laid out from the changed
RTL, and the shift through a database rather than an old netlist.
