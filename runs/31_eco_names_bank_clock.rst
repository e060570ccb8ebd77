ECO patches on the mended RTL, and the bank's last clock pin (runs 259 to 275)
===============================================================================

The bank was laid out again with the corrected pin range, the ECO patch
generator was mended where the new netlists broke its register matching, and
both partitions' ECO revisions were laid out on the mended RTL. The top was
started on the new partitions.

Bank with the corrected pin range (runs 259, 265, 269 and 270)
--------------------------------------------------------------

``make handoff-bank`` took run 251's stages up to the detailed route as they
stood and went on from the hold ECO (run 259). The hold ECO found 96
endpoints short at FF, added 96 buffers and routed clean after its passes
(84.4 minutes on 8 threads). The threshold swap read setup +17.9 ps and hold
-0.7 ps in the flow's reading.

Its whole sign-off run failed on one clock pin (run 265):

.. code-block:: text

   FAIL  clocks  14 of 16 items passed
         fail slew/func/TT: 62.185 ps (at most 60), u_context.ctx_error$_SDFFE_PP0P_/CLK; 1 of 9038 pins over

The tree put ``ctx_error`` on a leaf whose other loads are two spare flops
and a load inverter, 57 um south of it. The leaf buffer (``BUFx8``, LVT)
drives that wire alone. We read the pin at TT on the routed parasitics with
each candidate driver in place:

==========================  ============
Leaf driver                 slew at TT
==========================  ============
BUFx8, LVT (routed)         62.2 ps
BUFx8, SLVT                 59.7 ps
BUFx12, LVT                 56.4 ps
BUFx16f, LVT                53.1 ps
==========================  ============

Only the SLVT swap keeps the footprint, so no wire changes. A new stage
after the threshold swap (``flow/scripts/clock_slew.tcl``, argument 13 of
``detail_route_and_finish``) reads every register clock pin at TT and moves
the driver of each pin over 57 ps one flavour faster (run 269). It swapped
the one leaf buffer and left the worst clock pin at 59.7 ps. Its margin to
the limit is 0.3 ps, and our reading of the routed pin matched sign-off's to
0.001 ps before the swap. A larger buffer or a shorter wire needs a placement
change and a route, which the stage does not make.

The whole ``signoff run --record`` on that layout gave **SIGNOFF PASS**, 27
checks (run 270): setup +16.3 ps at SS, hold +3.8 ps at FF, shift setup
+461.3 ps, port skew 38.1 ps, clock pins 59.7 ps at TT, IR drop 0.78%, 41.4
mW, 38,692 placed cells. Its own checks passed (run 275): 8,710 and 313 flops
shifted, start utilisation 45.8%, 63 SLVT cells, reset assertion met.

ECO patch generation on the new netlists (runs 260 to 264, 267 and 271)
------------------------------------------------------------------------

ECO 2's rectification on the order partition of run 255 read 843 changed
sinks, and 120 points left 446 of them wrong (run 260). ECO 2 changes 84
sinks on the earlier RTL. Three faults of the register matching in
``flow/eco/cones.py`` caused the rest:

- Registers that synthesis numbers itself (``_39476_``) were matched by
  their number, which is given afresh in every run. The new netlist's
  ``_39476_`` and ``_39477_`` are twins of two list registers, and the
  database's are ring node registers, so every list sink behind them read as
  changed.
- The cell suffix that is stripped before matching by name allowed no digit,
  so ``mirror_values[128]$_SDFFE_PP0P_`` did not meet its new form
  ``$_SDFFE_PP1P_``.
- One netlist names the replay grant counters by element and bit
  (``grants[1][0]``) and the other by the array's flat bit
  (``grants[0][2]``).

With numbered names left to colour refinement, digits allowed in the suffix
and bits matched by their flat index, 84 sinks change (run 261). Two more
faults then showed:

- A numbered register of the new netlist with no match (``_39475_``, a
  ring_clk flop of a decoded command bit) shared its name with a database
  register, so its new sink took the old one's place. Such a cell now takes
  the patch's prefix (``eco2_39475_``).
- After that, two ring node sinks (``packet_accepted``, ``ring_out_data[6]``)
  failed the proof in every attempt (runs 262 and 263). Their point took a
  net that matched the new value on the few patterns where the sink is
  sensitive, and each attempt found another such net. A sink that fails three
  attempts, or one attempt once the patterns are full, now takes a copy of
  its eco cone, and a source that a failed cone reads and its reference cone
  does not is left out of the next attempt.

.. code-block:: text

   run 260  cones: 5233 sinks, 843 changed ... FAIL, 120 rectification points leave sinks wrong in simulation
   run 264  cones: 5249 sinks, 84 changed, 2 of them found by proof
            cones: attempt 4, 73 points, 151 nets reused, 0 of them not proved equal
            cones: the written patch on the database netlist, 5309 sinks compared by proof, 0 not proved equal

ECO 1 on the bank of run 259 reads 238 changed sinks, as before, but takes
12 to 14 points where run 248 took 101 (runs 267 and 271). Its fifth attempt
ran out of room for patterns with two sinks left wrong (run 267), which the
forced copy above now takes up: 80 new gates and three new registers, every
sink proved (run 271).

The self-test of ``cones.py`` gains one case, one logic under the names of
two synthesis runs. The committed ``cones.py`` before these changes read 4
changed sinks there and failed with no point allowed. The case does not
cover the prefix or the forced copy, which only the partitions' runs show.

With the forced copy, ECO 2's layout added 284 cells and moved one, and its
route ended with no violation (run 264). Its whole sign-off run failed on
hold alone, -0.23 ps at FF on a scan link of the lists (run 273):

.. code-block:: text

   FAIL  slack  hold/shift/FF: -0.23 ps, u_lists.head[48][6]/QN -> u_lists.head[53][3]/SI

A stage after the slew swap (``flow/eco/hold.tcl``, ``16_hold``) moves the
driver of each endpoint short of 3 ps at FF one flavour slower where setup
keeps 20 ps. It crashed twice on its own units before it ran (runs 274 and
276), and then took ten scan-link flops from LVT to RVT (run 277). The whole
run then gave **SIGNOFF PASS**, 29 checks, with 285 cells added or moved
against 487 allowed, setup +3.3 ps and hold +3.5 ps (run 278).

ECO 1's layout with that stage swapped nothing, because the one endpoint
that the flow read short (-0.04 ps) is driven by RVT buffers, which have no
slower flavour here (run 279). Its whole run failed on the frozen check
alone, on the one new flop that took a clock leaf (run 280). Every other
check passed, hold +4.0 ps and setup +3.7 ps among them:

.. code-block:: text

   FAIL  frozen  4 of 5 items passed
         fail clock_tree: 1 changes: u_context.stage_passed$_DFF_P_ (added)

The flop has no spare of its kind, since the spares are flops with a reset
and an enable, so the configuration now lets the clock tree gain it, as ECO
2's names its own new flops. CI passed in a fresh clone of ``fe38c0b`` (run
281).

What was not run
----------------

The top was not routed on these partitions: its route-all run reached a
global route with no overflow, setup +6.3 ps and hold -20.5 ps before its
hold repair (run 272), and was stopped in the detailed route. Runs 266 and
268 were stopped early. ECO 1's sign-off was not run again with the new
frozen exception, because the next RTL change lays both partitions out
again. All of these layouts are superseded by the ones of run record 32.
