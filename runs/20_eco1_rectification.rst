ECO 1 patched at a few nets of the bank (runs 120 and 121)
==========================================================

Run 106 copied the whole fan-in cone of every register input that ECO 1
changes, 1,991 gates for 237 inputs, because the hit test of the tag loop
reaches the 160 bits of the outstanding-fill entries, the slot flags and the
queue counters, and each of them took its own copy of the logic behind it.
Most of those inputs change only because one decision net changes.

``flow/eco/cones.py`` now rectifies the database instead. It finds the
changed inputs as before, by simulation and then by proof, and turns each
counterexample of the proof into simulation patterns (236 of the 237 inputs
only differ when the tag compare hits, which random values never do). It
then forces a candidate net to 0 and to 1 on every pattern and keeps the net
that sets the most wrong inputs right without setting a right one wrong. The
new logic for that net is an existing net, a cone copied from the new
netlist down to nets that the database already has, one AND or OR of two
such nets, or one gate over the net's old value and one of those. Every
reused net is proved equal to its counterpart, every input of the patched
netlist is proved equal to the new netlist's, and the written patch is
applied to the database's netlist and proved once more. A sink that fails a
proof adds its counterexample to the patterns and the search starts again,
and one that cannot be proved stops the stage.

Both runs are ``make eco-bank`` on run 100's routed database with 4 threads.
Run 120 had no AND or OR of two nets. Run 121's cones stage (5.4 min, five
searches before every input was proved):

.. code-block:: text

   cones: 10741 sinks, 237 changed, 236 of them found by proof, 0 undecided, 1936 patterns from counterexamples
   cones: point 2 net _16440_: 211 of 224 wrong sinks set right, old value or (net _16368_ and eco net _16513_), about 7 gates
   cones: attempt 5, 9 points, 26 nets reused, 0 of them not proved equal
   cones: 10777 sinks compared by proof after the patch, 0 not proved equal
   cones: the written patch on the database netlist, 10777 sinks compared by proof, 0 not proved equal

The nine points are the nets ``net6777`` (13 inputs), ``_16440_`` (211),
``_16567_`` (6) and ``_16648_`` (2), and five inputs taken one by one: the
``ctx_unlocked`` port, ``u_loop.last_write[30]`` and ``[62]``, and the tag
regfile's ``wdata_in[30]`` and ``[62]``. The ECO stage (1.2 min) then placed
the patch:

.. code-block:: text

   eco: 35 gates and 3 flops copied in, 2 dead cells swept
   eco: 13 spares taken (... spare_28_9, spare_31_9, spare_27_9)
   eco: 31 cells added, 1 moved, 2 resized, 2 removed, 174 nets to route again

=================================  ==============  ==============  ==============
Figure                             Run 106         Run 120         Run 121
=================================  ==============  ==============  ==============
Changed register and macro inputs  237             237             237
New gates                          1,991           40              35
New flops                          3               3, on spares    3, on spares
Spares taken                       68              16              13
Dead cells swept                   1,307           8               2
Cells added plus moved (max 795)   not reached     39 + 1          31 + 1
Levels added on the worst input    not measured    7 (24 to 31)    4 (24 to 28)
=================================  ==============  ==============  ==============

The levels are unit-delay logic levels from the memories and flops to the
outstanding-fill entries, counted on the database's netlist with and
without the written patch.

Two faults showed on the way. The setup repair stopped on ``ODB-0372`` as in
run 106, now on a pin swap (``_41069_/A`` on the held net ``_16366_``), so
``eco.tcl`` repairs setup without pin swaps. Run 120's first patch also tied
the ``ctx_unlocked`` port straight to its new inverter, and the sweep took
the port's output buffer and one isolation buffer with the old driver. A sink
taken one by one is now rewired at the input of the buffers that drive it
alone.

The point ``_16440_`` is the hit test after the tag compare, so its new logic
lengthens the paths from the tag regfile into the outstanding-fill entries.
Run 120 read the compare through nine copied gates, run 121 through one AND
and one OR. At SS with placement parasitics, the rows other than the ECO's
repair log read in an OpenROAD session of their own with the ECO stage's
constraints, outside the make targets:

=================================================  =========  ============  =================
Design                                             WNS        Failing ends  ``[0][4]`` slack
=================================================  =========  ============  =================
Run 100's database, no patch                       -18.9 ps   276           +101.6 ps
Run 120, after the ECO's repair                    -170.9 ps  not counted   not measured
Run 121, before the ECO's repair                   -123.1 ps  904           -123.1 ps
Run 121, after the ECO's repair                    -42.4 ps   314           -42.4 ps
=================================================  =========  ============  =================

The last column is the entry ``u_slots.outstanding[0][4]``, run 121's worst
endpoint.

We also tried weighting the logic levels that a point's logic adds and
counting inputs set right on only part of the patterns, so that one point
per way could be taken. Neither gave fewer levels than the AND and OR of
two nets, and neither was kept. The per-way terms ``_16278_`` and
``_16279_`` would set 207 inputs right, but nothing that the search builds
gives the function that they need.

Run 120's detailed route was stopped in its third pass, after 1,329
violations at the end of the first and 233 at the end of the second, to
take run 121's patch. Run 121's route (39 min) ended clean, and the rest of
``make eco-bank`` ran through the final stage, the GDS and the hand-off
views:

=====================  ==========  ================
Route pass (run 121)   Violations  Time
=====================  ==========  ================
0                      947         14.1 min
1                      211         13.7 min
2                      187         3.1 min
3                      6           3.1 min
4                      0           0.4 min
=====================  ==========  ================

.. code-block:: text

   eco: 4 drivers swapped
   worst slack max -82.98
   worst slack min -15.16
   tns max -4865.63

With extracted parasitics the worst setup path is the patched one, from the
tag regfile to ``u_slots.outstanding[0][4]`` at -83.0 ps, and the next ones
end in the other outstanding-fill entries and ``u_fill.victim_index``. Hold
at -15.2 ps is on the context queue's second entry, the base's own miss
(-13.6 ps at sign-off, run 102). ECO 1 therefore does not meet setup yet.
Its patch needs shallower logic at ``_16440_``, or the repair on the routed
database that the base flow uses.


Sign-off was not run on the ECO layout, and the bench was not run on the
ECO netlist. The hold repair left -45.2 ps on scan inputs, as in the base
under the same estimates.

On run 122's bank (runs 124, 127 and 128)
-----------------------------------------

``make eco-bank`` on the signed-off bank (run 122's database, 8 threads)
found the same 237 changed inputs and the same nine points, and placed the
patch with 31 cells added and 1 moved. The route of the ECO's own 163 nets
then stopped improving (run 124):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1355.
   [INFO DRT-0199]   Number of violations = 717.
   [INFO DRT-0199]   Number of violations = 704.
   [INFO DRT-0199]   Number of violations = 597.
   [INFO DRT-0199]   Number of violations = 596.   (and six passes more at 596)

The markers (226 shorts, 204 end-of-line keep-outs, 118 spacings) lay in
the tag loop's area at x = 35 to 55 um and y = 135 to 200 um, where the
base's second route leaves a wire that stays no room to move. The ECO flow
of the bank now takes every signal net up again from its guides after the
patch (``flow/eco/route_all.tcl``), with the clock nets' wires kept, and the
base flow's threshold swap by slack follows the slew swap. Run 124's swap
had taken setup in the flow's reading from -36.2 to +0.3 ps with 220 cells.

Run 127 (the same target with those stages) routed clean:

.. code-block:: text

   eco: 38216 signal nets to route again
   [INFO DRT-0199]   Number of violations = 21901, 2165, 1386, 75, 10, 8, 8, 0
   eco: 0 router violations left
   eco: 2 drivers swapped
   vt_swap: pass 1, 198 cells on failing paths, 189 swapped, 222 SLVT
   worst slack max 1.23
   worst slack min 1.46

The route took 57.7 min, most of it in its first two passes while CI ran
beside it. The flow's figures above read the port budgets from the register
chosen before the wires; run 128 is ``signoff run
signoff/acs_bank_eco.toml`` on this layout.

``signoff run signoff/acs_bank_eco.toml -j 6 --record`` on run 127's layout
first failed its structure check on two allowances for entry-field bits that
the base's configuration had already dropped (run 128, stopped), then only
on its pending row, which no longer matched a miss (run 129). With both gone
(run 130):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 110 s
   PASS  slack        42 of 42 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 654 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS acs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  =================
Figure (run 130)                        Value
======================================  =================
Cells added plus moved (at most 793)    32
Setup at SS                             +13.9 ps
Hold at FF                              +3.8 ps
Cell area                               6,239 um2
Power at the workload                   41.5 mW
======================================  =================

