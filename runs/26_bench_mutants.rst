Bench against the top's surviving mutants
=========================================

The top's mutant draw left four survivors of 30 in both revisions, against a
bar of 26, and the control draw two (base) and three (ECO revision) of 20.
We went through each one against the specification and repeated its bench
runs outside sign-off with a trace of every output of ``acs``. One of them,
a control survivor of the ECO revision, falls to a new part of
``test=ring``. The four of the main draw cannot be caught by a test of the
ports, for the reasons below.

Run 200 (``signoff run signoff/acs.toml --only mutants``) and run 201 (the
same for ``acs_eco``) are the draws before the change, run 202 the ECO
revision's draw after it, and run 203 the design and bench groups
after it.

The main draw's survivors
-------------------------

==============================================  ==================================================================
Survivor (number in both revisions)             Finding
==============================================  ==================================================================
context ``entry_valid`` of bank 2 (4)           Equivalent. The drawn comparator is the copy for place 1, whose
                                                constant is 1 (``{sum[1], sum[0] & ~on[4]} > 1'h1`` in the mutated
                                                netlist). For a two-bit sum, greater than 1 depends on bit 1 alone,
                                                so the stuck bit 0 changes nothing for any input. Its proof stopped
                                                undecided, with an empty log, so the draw counts it as a survivor.
                                                The reason given so far (``ctx_valid`` left open at the top) fits
                                                place 0, not the drawn copy.
order partition's credit gate (16)              In the base's twelve runs every output is the same as without the
                                                mutant, cycle for cycle. The top gates ``dsp_credit`` at once when
                                                ``rst_n`` falls, so the extra credit is a pulse that the top took
                                                before the pin fell, and the logic's reset clears it two edges
                                                later. It could only show in a ring copy of ``CREDIT_ADD`` taken in
                                                those two edges, and a read may return a value up to about 2 us
                                                old, so the specification allows both answers.
bank 3's ``init_done`` gate without its set     The same: no output differs in any run. The top's ``init_all``
(25)                                            stays low, because the other partitions' gates close at once. Bank
                                                3's ``STATUS`` bit 9 stays set for one edge into the reset, which
                                                only a ring copy taken at that edge would carry, and a read during
                                                the reset may return the value from before it anyway.
``read_next`` on a one-entry list (2)           Seen at the ports in every run, as a cycle lost by a list operation
                                                or a replay that shares a list RAM port with the extra link read.
                                                In ``test=directed`` a bank 1 dispatch of the nine-follower case
                                                leaves at cycle 12,055 instead of 12,054, and the workload's
                                                warm-up takes 136 cycles longer (14,182 against 14,046). Every case
                                                that the specification times (the uncontended hit, and the ECO
                                                revision's edges after a release in an otherwise idle block) is
                                                unchanged, and no stated figure covers a pop beside other list
                                                traffic, so no test may fail on it.
==============================================  ==================================================================

The control draws keep ``HITS`` bit 22 (4 million hits) and bank 3's ring
input gate (bank 2's ``ring_out_valid`` is gated at once, so no byte reaches
it) as before.

Ring reads of a counting bank
-----------------------------

The ECO revision's control draw also left mutant 98, which takes the read
stall off bank 1's ring node, so that a copy from the core can land in the
middle of a read and the answer mixes bytes of two values. The workload
reads every bank's ``HITS`` while it counts, but only bank 0 gets the dense
stream in which the counter moves at every copy, and a mix only shows when
the copy lands between the first and second data byte and carries into the
second. That is about one byte time in a batch, so the stream's few carries
rarely met it.

``test=ring`` now ends with a stream of 1,200 hits into each bank alone, its
``HITS`` read four times a round. The ring master gained a pause after the
first data byte (``data_gap``, 20 ring cycles here, about one round of the
node's copies), which the ring allows, and the bound of each answer leaves
out the bank's events that had not hit before the stream. On a copy of the
draw's mutated netlist the stream caught mutant 98 with seeds 1 to 8, where
the same stream without the pause caught it with 4 of them, and in
run 202 it is caught by ``test=ring``. The ECO revision's bench patches
still apply without fuzz. The workload's run is left as it was, so
``bench_cycles`` (14,046) and the power run keep their recorded figures. The
twelve runs take 10.8 s together (run 203).

=========  =======  ===========  ===========
Revision   Draw     Before       After
=========  =======  ===========  ===========
base       all      26 of 30     26 of 30
base       control  18 of 20     18 of 20
ECO        all      26 of 30     26 of 30
ECO        control  17 of 20     18 of 20
=========  =======  ===========  ===========

.. code-block:: text

   run 200   PASS  mutants      2 of 2 items passed, 1086 s
               note: survivor 2 (all): rtl/acs_order_lists.sv:191: '!execute_single' stuck at 1, ...
               note: survivor 4 (all): rtl/acs_bank_context.sv:153: bit 0 of 'position + PLACE_BITS'(stage_valid)' stuck at 0 ...
               note: survivor 16 (all): rtl/acs_order.sv:99: u_order.u_reset.reset_port stuck at 0 in '!reset_port' ...
               note: survivor 25 (all): rtl/acs_port_gate.sv:19: ... stuck at 1 at pin SETN of u_bank3.u_loop.u_init_done_gate.u_gate
   run 201   PASS  mutants      2 of 2 items passed, 1189 s
               note: survivor 98 (control): .../acs_ring_node.sv:226: u_bank1.u_registers.u_ring_node.packet_write
                     inverted in '~packet_write', in the logic of u_bank1.u_registers.u_ring_node.mirror_stall
   run 202   PASS  mutants      2 of 2 items passed, 1076 s
               98,control,caught,test=ring,".../acs_ring_node.sv:226: u_bank1.u_registers.u_ring_node.packet_write
                     inverted in '~packet_write', in the logic of u_bank1.u_registers.u_ring_node.mirror_stall"
   run 203   PASS  design       14 of 14 items passed, 7 s
              PASS  bench        16 of 16 items passed

Not done
--------

The base draw was not run again after the change. The change only adds
checks at the end of ``test=ring`` and leaves every earlier step and every
other run as it was, so no mutant caught before can pass now, and its
survivors can only be those above. The ECO revision's design and bench groups were
not run on their own; its draw runs every bench run without a mutant first.
The port traces and the seed trials ran on scratch copies of the bench that
were not kept. Coverage and the gate-level runs were not repeated.
