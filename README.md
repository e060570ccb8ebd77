# Sandalwood-ACS

Sandalwood-ACS is the ordered atomic-context scheduler of the DPU event engine.
It takes atomic events from the queue manager, finds each flow's 64-byte
context in one of four context banks, and dispatches the event with its locked
context to the cluster, one event per cycle, with the events of one flow in
arrival order. Contexts live in memory behind a 256-bit AXI4 master, and each
bank caches 256 of them. The design is in ASAP7 at 850 MHz: a top level with
the ingress hash, dispatch crossbar, release fan-out and AXI4 master, four
hardened context banks and one hardened order partition, with 24 SRAMs.

<img src="runs/acs_placed.png" width="400" alt="Placed top level inside its 464.40 x 349.92 um outline, run 351, on this checkout's RTL; not yet routed or signed off">

## Targets and results

Both partitions' signed-off layouts are of this checkout's RTL: the bank of
run 302 (commit `1e3dd6a`, whole `signoff run --record` in run 307) with its
ECO revision (run 313, `make eco-bank` at `c0806b0`, whole run 317 at
`179dd1a`), and the order partition of run 295 (commit `bbe8e88`, whole run
297) with its ECO revision (run 296, whole run 304). Built again from an
empty build folder at commit `569e539` (run 327) and again at `9ee6a19`
(run 346), both gave those layouts' figures at global route, detailed
route and final stage. **The top is not signed off on this RTL.** Its
layout of run 328 grew to 466.56 x 352.08 um, past the frozen outline, and
its whole `signoff run --record` (run 332, commit `a15af22`) gave SIGNOFF
FAIL; its figures are in the table as "run 328's top". The flow now holds
the outline, and the top's new layout was not routed when these figures
were written: run 358 stopped at the start of its detailed route on clock
leaf buffers that the late port registers had left without a sink, and run
360 (`make route-top` at the commit that removes them) was running from
the hold stage on (see Open). The top's other sign-off figures come from the
last signed-off top layout, `make route-top` at commit `3c115de` (run 170),
with its whole `signoff run --record` (run 171, commit `d8df4df`). That
layout is of the RTL from before the changes of
[runs/28_loop_order_ring_copies.rst](runs/28_loop_order_ring_copies.rst)
and [runs/32_torn_read_two_beat.rst](runs/32_torn_read_two_beat.rst), so
its ring node 0, which holds the copies of the top's own registers, still
returns zero for reads soon after `ring_rst_n` alone and can return bytes of
two values for a read that meets `rst_n` alone; these two faults stay open
in the delivered top, and its figures are marked "top of the earlier RTL".
Function figures come from the bench on this
checkout's RTL, and the sustained rates over seeds from `make
check-workload-seeds` (run 287).
Routed figures are from `signoff run` in both modes with extracted
parasitics, setup at SS (0.63 V, 100 C) and hold at FF, with 35 ps of setup
uncertainty and 5% derates. Every run is in [runs/runs.rst](runs/runs.rst),
whose records give each run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, base revision | SIGNOFF PASS at every level | bank **SIGNOFF PASS** (27 checks, whole run with `--record`), after a stage that moves registers that the clock tree left on branch nets to a leaf net (its run before that stage failed on one such clock pin alone, 84.5 ps at TT against 60, run 298); order partition **SIGNOFF PASS** (27 checks, whole run with `--record`), after a threshold swap that keeps 25 ps of setup and a hold stage on its routed database (its run before them failed on three port budgets and four hold endpoints, run 291); top **not signed off on this RTL**: the whole run on run 328's layout failed on hold, data slew, clock-pin slew, port skew and the die size that its goals read (SIGNOFF FAIL, run 332), and the new layout inside the outline (run 360) was not finished; run 171 gave SIGNOFF PASS on run 170's layout of the earlier RTL, and the rebuilt top of run 208 failed (run 211) | 298, 307, 291, 297, 332, 171, 211 |
| Sign-off, ECO revision | SIGNOFF PASS at every level | bank (ECO 1) **SIGNOFF PASS** (29 checks, whole run with `--record`); order partition (ECO 2) **SIGNOFF PASS** (29 checks, whole run with `--record`); top: no result | 317, 304 |
| Core clock, setup at SS, routed | 1.176 ns, WNS >= 0 | bank +11.4 ps; order partition +12.1 ps; run 328's top met in both modes (worst path in its reports +6.5 ps, shift mode); top of the earlier RTL +21.7 ps | 307, 297, 332, 171 |
| Hold at FF, routed | >= 0 | bank +3.9 ps in both modes; order partition +3.4 ps in both modes; run 328's top **-16.1 ps** at 17 endpoints in both modes (scan links into `u_release.credits`, `u_axi.r_port_valid`, the AXI write stage and ring node 0's copies); top of the earlier RTL +0.4 ps | 307, 297, 332, 171 |
| Scan shift at 100 MHz with the tester's `scan_en` window | setup and hold in shift mode at SS and FF | bank: shift setup +485.3 ps at SS, hold +3.9 ps at FF, with `scan_en` timed into both clocks from 0.3 to 5.8 ns after the mean arrival; order partition: shift setup +514.1 ps, hold +3.4 ps at FF, the same window; top: not timed on a layout | 307, 297 |
| Global route | no overflow, setup near met | bank 0, +5.0 ps; order partition 0, -15.7 ps (flow's readings, with their margins, before the route's repairs); top inside the outline 0, setup -15.5 ps and hold -87.4 ps after the route's setup repair (flow's reading, run 353's global route stage), and after the hold stage on the route's parasitics 0 overflow, hold +5.5 ps and setup -35.3 ps (TNS -0.70 ns) with 7,043 hold cells and 12 clock buffers for 94 late port registers (run 357), which the detailed route follows | 302, 282, 353, 357 |
| Routing, DRC, LVS | clean | bank: 0 router violations, 0 DRC markers in the windows checked, LVS clean; order partition: the same; run 328's top: DRC and LVS pass, routing check not ended; top of the earlier RTL clean (run 171) | 307, 297, 332, 171 |
| Slew, as sign-off reads it | 320 ps data, 60 ps clock pins at TT | bank met (clock pins 27.0 ps); order partition met (clock pins 57.6 ps); run 328's top **missed** at 5 data pins, worst 346.7 ps, **missed** at 127 of 6,346 clock pins at TT, worst 86.8 ps; top of the earlier RTL met (run 171) | 307, 297, 332, 171 |
| Slew at the partitions' first cells, flat | 320 ps | **missed** on the earlier RTL's layouts: 2,269 pins over the limit at SS, worst 1,141.8 ps; sign-off reads the partitions through models that have no input slew limit | `make check-flat`, 190 |
| Port-register skew | per the limits | bank 26.2 ps; order partition 16.5 ps; run 328's top **missed**: 102.8 ps against 58.8 at SS at `u_axi.claimed[0]`, 2 of 1,673 port registers; top of the earlier RTL 52.6 ps against 58.8 | 307, 297, 332, 171 |
| Static IR drop | 3% per rail, shared between levels | bank 1.08%; order partition 0.37%; top of the earlier RTL 0.84% | 307, 297, 171 |
| Power at the bench's workload | per the limits | bank 41.4 mW at TT; order partition 23.1 mW; top with the earlier partitions 203.7 mW | 307, 297, 171 |
| Sustained dispatch, one-beat releases | 1,000 per 1,000 cycles with no bubble on every seed from 1 to 100 | **met**: 1,000 with no bubble on every seed | `make check-workload-seeds`, 287 |
| Sustained dispatch, two-beat releases | 500 per 1,000 cycles (600 in the window) on every seed from 1 to 100 | **met**: 600 on every seed (22 of 100 before the tag loop's two-beat rule) | `make check-workload-seeds`, 287, 289 |
| Uncontended hit, ingress to dispatch | <= 10 cycles | 9 on every bank | bench, 307 |
| Reads right after `ring_rst_n` alone | the core's values | 114 reads at 0 to 20 ring cycles after the fourth edge return the core's values, 120 in the ECO revision | bench `test=reset_ring`, 222, 307 |
| Reads that meet `rst_n` alone | the value before the reset or the reset value | 60 of 60 reads whole (31 torn before the ring node's mend) | bench `test=reset_core`, 288 |
| Resets from a random start state | every bench run passes | **met**: the twelve runs pass on the RTL from all ones and from random seeds 1 to 3, 48 of 48 | `make check-starts`, 342 |
| Cells, order partition | <= 40,000 (20,000 planned) | 22,571 synthesised, 24,539 placed and routed | 297 |
| Cells, bank | <= 44,000 (22,000 planned) | 31,504 synthesised, 39,104 placed and routed | 307 |
| Cells, top's own logic | <= 20,000 (10,000 planned) | 18,983 synthesised | 309 |
| Utilisation at start | bank 46%, order partition 50% | bank 45.8%; order partition 49.6% | layout check, 308, 300 |
| Channels between partitions | <= 12 um | 10.152 um, all four | run 27, layout check |
| Die | 464.40 x 349.92 um, 4:3, long side east-west | earlier RTL's top 464.40 x 349.92 um (signed off); run 328's top **466.56 x 352.08 um** in sign-off's goals (the flow then widened the die with the partitions' growth); the new top's placed floorplan 464.40 x 349.92 um with a 19.768 um west strip, not yet routed or signed off | 171, 332, 352 |
| SLVT share | <= 35% of cells | bank 0.2% (84 of 39,104); order partition 0.2% (60 of 24,539); top of the earlier RTL 2.5% | layout check, 308, 300; 170 |
| Keep-out, north-east | 45 x 45 um, no cells, no M1-M4 | no cell and no M1-M4 shape (earlier RTL's top) | run 27, layout check |
| Flat timing across the hierarchy | setup and hold >= 0 in every mode and corner, slew within the limit | **missed** on the earlier RTL's layouts: func SS setup -12.9 ps at 2 endpoints, and the slew row above; not run on this RTL | `make check-flat`, 190 |
| Scan chains | every flop on a chain, shift through every chain | bank 8,710 and 313 flops shifted on its routed database; order partition 4,469 and 321 | `make check-scanshift`, 308, 300 |
| ECO 1, bank | equivalent to its patched RTL, at most 2% of cells added or moved, SIGNOFF PASS | **met**: its patch proved equal on all 10,784 sinks (238 changed, 24 points in the generator's tenth attempt), 217 cells added and 4 moved against 782 allowed, SIGNOFF PASS with setup +12.0 ps and hold +3.8 ps | 311, 313, 317 |
| ECO 2, order partition | as ECO 1 | **met**: its patch proved equal on all 5,309 sinks (84 changed, 73 points), 288 cells added and none moved against 487 allowed, SIGNOFF PASS with setup +13.4 ps and hold +3.8 ps | 296, 304 |

## Release 1.0

Release 1.0 is the tag `release-1.0` (commit `5088ecd`). It delivers both
revisions of the earlier RTL with their hand-off views (`make handoff
REVISION=base` and `REVISION=eco`, runs 164, 165, 191 and 192;
[doc/integration.rst](doc/integration.rst)). Every level of its base
revision and both partitions of its ECO revision gave **SIGNOFF PASS** in a
whole `signoff run` (runs 59, 123, 171, 156 and 158), the top on run 170's
layout, and its four partition layouts passed `signoff run --release` again
after a rebuild on another machine (runs 194 to 198 and 204 to 207). Its
top's ECO revision had no sign-off result. The release does not have this
checkout's tag loop, ring copies and `scan_en` window, which mend faults
found after it: slots lost in the sustained workload on 23 of seeds 1 to
100, reads of zero right after `ring_rst_n`, reads torn by `rst_n`, and a
`scan_en` change timed from an instant that the tester was not given.

## What is closed and what is open

Closed: the specification and interface, the design review with its tests
([doc/design_review.rst](doc/design_review.rst)), the two Murphi models, the
Python reference model, the RTL of all three levels with its changes after
freeze, the bench and its figures, its runs from all ones and random
starts (run 342), both sustained rates on every seed from 1
to 100 (run 287), coverage and the mutant bars, constraints for the
functional and shift modes with derived port delays and the tester's
`scan_en` window, the scan chains through the whole
hierarchy, the ECO patches and their tests, which CI runs on every landing
(`make ci-eco-function`, `make check-eco-runs`), the order partition in
both revisions on this RTL, which gives **SIGNOFF PASS** in a whole run and
passes its own checks (runs 297, 300 and 304), and the bank in both
revisions on this RTL, which gives **SIGNOFF PASS** in a whole run and
passes its own checks (runs 307, 308 and 317).

Open:

- **The top on this checkout's RTL.** Its layout of run 328 (`make
  route-all` at `569e539`) reached its GDS, but its whole sign-off (run
  332) failed on hold at FF (-16.1 ps at 17 endpoints), five data pins over
  the slew limit, 127 clock pins over 60 ps at TT, port skew at two AXI
  registers and the die goals, since the flow had derived the die from the
  row of partitions with a fixed west strip and the mended partitions grew
  it to 466.56 x 352.08 um
  ([runs/34_rebuild_top_hold_eco.rst](runs/34_rebuild_top_hold_eco.rst)).
  The flow now takes the 464.40 x 349.92 um outline and shrinks the west
  strip, the floorplan check fails a die outside the outline (run 348) and
  passes the new placed top (run 352), hold is repaired on the global
  route's parasitics before the detailed route, late port registers take
  clock buffers of their own there, the hold ECOs route only what they
  change, and a last hold and slew ECO follows the closure
  ([runs/36_top_outline_hold_stages.rst](runs/36_top_outline_hold_stages.rst)).
  None of that has been judged on a routed top: the new layout (run 360)
  was in its hold stage when this was written, and it has no sign-off.
  So the last signed-off top layout is still run 170's at commit
  `3c115de`, which lacks the ring nodes' mends: reads of zero after
  `ring_rst_n` alone and reads torn by `rst_n` alone stay open in the
  delivered top. The scan_en window of the shift mode has not been read at
  the top on a layout.
- **The top's ECO revision** (`acs_eco`). Neither ECO changes the top's
  own logic (0 rectification points on this RTL, run 333, as on the earlier
  RTL, run 177), so its database is the base top's, copied, and sign-off's
  frozen check stops on such a copy with "frozen.start is the final layout
  itself" (runs 184, 209 and 334). That stays a pending row whose reason
  starts with 'tool:', and `make check-eco-top-unchanged`, a byte
  comparison of the two databases, stands in (runs 186, 210 and 333). The
  ECO revision's top has no whole sign-off run on this RTL.
- **Flat timing across the hierarchy** (own row `flat_timing`), on the
  earlier RTL's layouts: setup -12.9 ps at two endpoints and 2,269 partition
  input pins over the slew limit (run 190). The partitions' timing models
  carry one setup value for each input arc and no maximum transition on
  inputs, so neither the top's flow nor sign-off sees the slow edges at
  those pins. The fix at the cause, a 320 ps maximum transition on every
  partition input pin and setup tables over input slew, is not built.
- **Reset assertion at the top** (own row `reset_assertion_ports`): met in
  the order partition and the bank, missed at the top (run 174 on run 170's
  layout).

Known weaknesses:

- The two-beat workload needs all eight release places: with its releases
  ahead of ingress events, at most six are in use with the beat passed on,
  and `rel_ready` needs two more (specification, "Releases", run 285). A
  workload that sends two-beat releases to one bank faster than the
  sustained one lowers `rel_ready`, as the handshake allows.
- The bench's resets start at a random instant that can meet a `clk` edge,
  and the scoreboard then counts that edge one off and reports a port active
  in reset. The reads across `rst_n` start half a cycle after an edge to
  avoid it, and the older reset tasks keep the random start.
- The four-state check cannot see a register that misses its reset when
  its input is known at the first edge. Its flops start unknown, so the
  synchronised reset is unknown at that edge, and Icarus takes the else
  branch of an `if` on an unknown condition. It also reads no counter over
  the ring. `make check-starts` runs the bench from all ones and from random
  starts for such registers
  ([runs/35_bench_random_starts.rst](runs/35_bench_random_starts.rst)).
- From zeros, the start of the bench in sign-off, a lost reset of the
  top's ring return register at the pins (`return_port_valid`) passes every
  run. No reset of a running block can leave that register set, because the
  last bank's ring output is gated when `ring_rst_n` falls and the register
  loads that 0 before its synchronised reset rises. `make check-starts`
  catches it from all ones and from random seed 1 (run 344).
- The resets behind held misses in `test=reset_core` send only misses, to
  bank 0 alone. A lost reset of the banks' other pulse registers (hits,
  fill and eviction errors, release errors) or of the top's release pulse
  rests on `make check-starts` and on the random instants of the other
  resets in mid-traffic, and no such fault was run.
- A `rst_n` alone that is shorter than a ring cycle can pass the ring
  nodes' synchroniser of the core reset unseen, and one that ends while a
  read is sending a register copy leaves that copy out of the reset load.
  In either case the register copies show values from before the reset for
  about 24 ring cycles after it ends, within the 2 us that the interface
  allows.
- The ECO-added bench runs (`ordered`, `threshold` and the rest) are not in
  the ECO revision's sign-off, whose bench list is the base's twelve runs,
  which is the most that sign-off allows. `make check-eco-runs` runs them in
  CI instead (run record 30).
- The partitions' timing models carry one setup value for each input arc,
  at one input slew, and no maximum transition on inputs, so only flat
  timing sees a slow edge at a partition pin (above).
- Four mutants of the top's draw survive, and no test of the ports can fail
  on them ([runs/26_bench_mutants.rst](runs/26_bench_mutants.rst)): an
  equivalent comparator whose proof ends undecided, two port gates that
  change no output in any run, and a list read that costs a cycle that no
  figure of the specification covers. The draw passes its bar with them.
- Four mutants of the order partition's draw survive on this RTL, which
  passes its bar with them (26 of 30): bit 3 of a list channel's fill count,
  which only a ninth operation in its eight places could use; a constant in
  the link RAM's write enable for a replay beside a return to the free
  stack, which the replay's own condition excludes; and two forms of the
  head-load compare in the lists, which only a second pop of a list within
  the cycles of its head's read could show, while a pop waits for the last
  event's replay, dispatch and release. A second round of the contention
  run's busy flows caught a fifth, a free-stack push that lost its link
  write (run 252).
- The W path that the top pulls from the banks carries about four beats in
  seven cycles, and no run measures eviction bandwidth.
- Every bank stands upright: a mirrored bank's M3 pins stand half a track
  off the top's grid, so the context paths of banks 0 and 1 (2 and 3) meet
  in the north strip.
- The scan_en window rests on the shift mode's constraints and on an
  assertion in the scan shift simulation, which checks the project's own
  shift procedure, not a tester's program.
- The order partition's detailed route needed more than ten passes on this
  RTL (128 violations left after ten, run 241; none after twenty, run 247).
  The stage that routes the nets around any markers again
  (`flow/scripts/droute_repair.tcl`) had none to act on, so its rounds have
  not run on a real layout. The hold ECO route of the bank and the top ends
  after its passes even with violations left, and nothing routes them
  again, so a short can reach the GDS (run 211).
- The order partition's port budgets at SS count from a register whose
  clock comes 14.5 ps earlier in sign-off's reading than in the flow's, so
  its threshold swap keeps 25 ps of setup to spare (run 291), a margin
  fitted to that one difference. The hold stages swap only cell flavours,
  and a short endpoint whose path holds no cell with a slower flavour and
  setup to spare is left as it is.
- The order partition's worst clock pin is 2.4 ps under the 60 ps clock
  slew limit at TT (57.6 ps, run 297).
- The ECO patch generator's self-test covers twin registers and names of
  another synthesis run, but not the prefix of numbered names or the copy of
  a whole eco cone, which only the partitions' runs show.
- The top's scripted ECO stage (`flow/acs/clock_fix.tcl`) was fitted to one
  route's misses: it names run 163's nets and short inputs, and it is
  outside the build; it runs in `make route-top` at commit `3c115de` (run
  170). The repeaters into the partitions' pins (`flow/acs/pin_slew.tcl`,
  `flow/acs/pin_route.tcl`) are outside the build too; they run in `make
  route-top PIN_SLEW=1` at commit `c8dddd8` (run 181).
- The final stage's fill did not return on ECO 1's routed database, while it
  took under a second on the base bank's and on a fresh database read from
  the same database's DEF (run 311). The bank's ECO flow therefore goes
  through DEF (`flow/eco/fresh.tcl`), which keeps the counts of instances,
  nets and pins and every route; the cause inside the database was not
  found.
- ECO 1's patch on run 302's bank took ten attempts of the generator, an
  hour on one core (run 311), where ECO 1 on the bank before the mends of
  run record 32 took 12 to 14 points.
- The top's global route does not repeat: run 193 read otherwise than run
  159 on the machine that replaced the first one, and run 328 read +6.1 ps
  of setup where run 309 read +10.4, from tree stages with the same reading
  (+25.7 ps, -6.1 ps of hold). The partitions' global routes, detailed
  routes and final stages repeat to the last digit (runs 320, 327 and 346
  against runs 302 and 295).
- The top's hold stage routes the whole top again from its tree, since a
  new session cannot estimate parasitics from the stored guides, and that
  route read worse setup than the global route stage's own (-39.5 against
  -15.5 ps in run 353, flow's reading); the detailed route follows the hold
  stage's route.
- The late port registers' buffers were judged only in the tree stage's
  reading, with their new nets unwired (run 355), and the touched-only hold
  ECO route and the last hold and slew ECO after the closure have not run
  on a top.
- The floorplan stops when the west strip would be under 18 um. That bound
  was chosen, not derived: the strip has been routed at 24.0 and 21.84 um,
  and 19.768 um is what the outline leaves on these partitions.

## Changes after RTL freeze

The RTL was frozen at commit `f9a0f85`. From there on an RTL change needs a
reason from a report, a review or a failing test. Each change since has
answered a finding of a run or a review: a port register on every bank
`evt_*` and `rls_*` pin bit, the dispatch count kept beside the dispatch port
and fed by a registered copy of the valid, entry fields sized to
`FILL_ENTRIES`, a gate flop of its own on every ring node's
`ring_out_valid`, the release count fed by a registered copy of the
last-beat pulse (run 107), and the flow hash taken at the ingress pins with
the older event kept in the port register, and the W register loaded through
a multiplexer instead of a clock gate (run 119). After the first layouts, the
bank's tag loop takes ingress events ahead of releases and replays (runs 214
to 218), and the ring nodes keep their register copies through a ring reset
and hold the reset values while the core is in reset (runs 222 and 223),
which laid the partitions out again. Then a release of two beats goes ahead
of the ingress event, and the copy that a read is sending waits for the
read's end before it takes a core reset (runs 283 to 289), and both
partitions were laid out once more. The die outline
is fixed at 464.40 x 349.92 um (specification, "Die outline"). The two ECOs
are patches in `eco/` with a layout flow of their own (`flow/eco/`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels and the memory, clock gate and synchroniser wrappers |
| `sim/macros/` | behavioural models of the three memory macros |
| `sim/cells/` | behavioural models of the two kit cells in the RTL, for the bench outside sign-off |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the two Murphi protocol models |
| `constraints/` | SDC of every level, functional and shift modes |
| `flow/` | synthesis settings and every stage from floorplan to GDS, with the partitions' hand-off views and the layout pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state reset, bench runs from random starts, scan shift, layout targets (SLVT, utilisation, channels, keep-out, pin sides, IR share) and flat timing |
| `doc/` | specification, interface, floorplan, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in slang front end, OpenSTA, Verilator, Icarus Verilog and Python 3.
`make model` also needs Rumur, from the Debian package `rumur`.
With `signoff` 1.6d the top's whole sign-off fits in 47 GB of memory (its LVS
about 6 GB); the memory each run took is in the integration notes.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`; about 29 minutes on 15 cores with nothing beside it, run 345) |
| `make model` | the Murphi protocol models, outside CI |
| `make signoff` | rebuilds every level from a clean checkout and runs the sign-off |
| `make route-all` | every level to its GDS, the partitions first with their hand-off views |
| `make handoff REVISION=base` (or `eco`) | the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in `build/handoff/` |
| `make eco-sources`, `make eco-order`, `make eco-bank`, `make eco-top`, `make eco-all` | the patched sources of each ECO revision, each ECO applied to a copy of its partition's routed database, and the top's ECO revision on their views |
| `make check-flat`, `make check-scanshift LEVEL=...`, `make check-layout LEVEL=...`, `make check-floorplan-layout LEVEL=...` | the project's own checks: flat timing, the scan shift through every chain, the layout targets, the placed floorplan against its targets (the top's die against the outline among them) |
| `make check-flat-eco`, `make check-eco-top-unchanged` | flat timing of the ECO revision's levels, and the byte comparison of the ECO top's database with the base top's that stands in for sign-off's frozen check |
| `make check-starts` | every bench run on the RTL from all ones and from random seeds 1 to 3 (`STARTS=...` for others; part of `make ci`, about 4 minutes on four jobs, run 342) |
| `make check-workload-seeds` | the sustained workload with one-beat and with two-beat releases on each of seeds 1 to 100 (`WORKLOAD_SEEDS=...`, `WORKLOAD_TESTS=...` for others), outside sign-off |
| `make check-eco-runs` | the runs that the ECO bench patches add, on the bench of each ECO revision (part of `make ci`, about 2 minutes on three jobs) |

`build/` is the build folder. On a development machine it is a link into
`/var/cache`, and CI creates it empty.
