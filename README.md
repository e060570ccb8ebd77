# Sandalwood-ACS

Sandalwood-ACS is the ordered atomic-context scheduler of the DPU event engine.
It takes atomic events from the queue manager, finds each flow's 64-byte
context in one of four context banks, and dispatches the event with its locked
context to the cluster, one event per cycle, with the events of one flow in
arrival order. Contexts live in memory behind a 256-bit AXI4 master, and each
bank caches 256 of them. The design is in ASAP7 at 850 MHz: a top level with
the ingress hash, dispatch crossbar, release fan-out and AXI4 master, four
hardened context banks and one hardened order partition, with 24 SRAMs.

<img src="runs/acs_routed.png" width="400" alt="Routed top level on its outline, run 170">

## Targets and results

The figures come from the runs named in each row of
[runs/runs.rst](runs/runs.rst), whose records give each run's commit. The
order partition's are from `signoff run` at commit `01050a9` (run 59, whole
run) and `--release` runs at `01050a9` (run 60) and `a6212bb` (run 175). The
bank's are from `signoff run` (run 123, at commit `ef74988`) on its layout
of run 122 (`make handoff-bank` at that commit), with `--release` at
`a6212bb` (run 176). The top's are from the whole `signoff run --record`
(run 171, commit `d8df4df`) on the layout of `make route-top` at commit
`3c115de` (run 170, on the global route of run 159 at commit `2f91164`),
and where a row names them from the whole runs 161, 167 and 169 on the
layouts of runs 160, 166 and 168. Flat timing is `make check-flat` (run
190) and `make check-flat-eco` (run 185) at commit `6f5fb87` on those
layouts. ECO 2's figures are from `signoff run --record` (run 156) on the
layout of `make eco-order` at commit `4f1f929` (run 153), and ECO 1's from
`signoff run` (run 158, at commit `4f1f929`) on the layout of
`make eco-bank` on the signed-off bank (run 127); both passed with
`--release` at `a6212bb` (runs 182 and 183). Routed figures are from
`signoff run` in both modes with extracted parasitics, setup at SS
(0.63 V, 100 C) and hold at FF, with 35 ps of setup uncertainty and 5%
derates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, base revision | SIGNOFF PASS at every level | order partition **SIGNOFF PASS** (27 checks; 28 with `--release`); bank **SIGNOFF PASS** (27 checks; 28 with `--release`); top **SIGNOFF PASS** on run 170's layout, its whole run with `--record` (29 checks), with the levels check passing; both partitions again with `--release` after the rebuild on a new machine, and again on the bench with the new ring test; the top rebuilt on the new machine is not signed off (below) | 59, 60, 175, 123, 176, 171, 194, 195, 204, 205, 208 |
| Sign-off, ECO revision | SIGNOFF PASS at every level | order partition (ECO 2) **SIGNOFF PASS** (30 checks with `--release`); bank (ECO 1) **SIGNOFF PASS** (30 checks with `--release`); top: **no result**, its whole run failed the mutants (25 of 30 caught, under the bar of 85%) before the bench gained a test that catches the survivor, and the run after it was cut off by the machine's shutdown (below); both partitions again with `--release` after the rebuild, and on the new bench | 156, 182, 158, 183, 187, 189, 197, 198, 206, 207 |
| Core clock, setup at SS, routed | 1.176 ns, WNS >= 0 | order partition +8.9 ps; bank +13.2 ps; top +21.7 ps (+252.7 ps in shift; run 161 on run 160's layout: -26.0 ps on 62 endpoints from `axi_wready`) | 59, 123, 171 |
| Hold at FF, routed | >= 0 | order partition +2.5 ps; bank +3.8 ps; top +0.4 ps in both modes (run 169 on run 168's layout: -4.8 ps at one endpoint; run 167: -11.3 ps at 3) | 59, 123, 171 |
| Global route | no overflow, setup near met | order partition 0, -20.5 ps; bank 0, -3.1 ps (ports read as sign-off reads them); top 0, +6.1 ps with the flow's margins | 56, 116, 159 |
| Routing, DRC, LVS | clean | order partition and bank: 0 router violations, 0 DRC markers in the windows checked, LVS clean; top: 0 router violations after the hold ECO's route and the ECO stage's route (runs 163, 170), routing check, DRC and LVS pass on run 170's layout (run 171) | 59, 123, 170, 171 |
| Slew, as sign-off reads it | 320 ps data, 60 ps clock pins at TT | order partition met (clock pins 56.6 ps); bank met (data 305.9 ps at SS, clock pins 48.1 ps); top met: data 304.7 ps at SS, clock pins 57.4 ps at TT (run 161: 3 pins up to 535.1 ps, 27 clock pins up to 82.5 ps) | 59, 123, 171 |
| Slew at the partitions' first cells, flat | 320 ps | **missed**: 2,269 pins over the limit at SS and 1,592 at FF, worst `u_bank0/hold10123/A` at 1,141.8 ps; sign-off reads the partitions through models that have no input slew limit, and does not see them | `make check-flat`, 178, 190 |
| Port-register skew | per the limits | order partition 30.0 ps; bank 32.7 ps; top 52.6 ps against 58.8 (run 161: 72.8 ps at 3 of 1,673 registers) | 59, 123, 171 |
| Static IR drop | 3% per rail, shared between levels | order partition 0.95%; bank 0.54%; top 0.84% | 59, 123, 171 |
| Power at the bench's workload | per the limits | order partition 23.1 mW; bank 41.5 mW; top with its partitions 203.7 mW at TT (top's own cells 14.4 mW in run 138) | 59, 123, 138, 171 |
| Sustained dispatch, one-beat releases | >= 1,000 per 1,000 cycles on every seed from 1 to 30 | **missed**: 1,000 with no bubble on the bench's own seed (1) and on 24 more; 999 on seeds 9, 15 and 28, and 1,000 with a bubble after the window on seeds 7 and 18 | bench `test=workload`, 59, 90; `make check-workload-seeds`, 91 |
| Uncontended hit, ingress to dispatch | <= 10 cycles | 9 on every bank | bench, 59 |
| Two-beat releases | bound of 500 per 1,000 cycles | 500 | bench, 59 |
| Cells, order partition | <= 40,000 (20,000 planned) | 22,156 synthesised, 24,088 placed | 59 |
| Cells, bank | <= 44,000 (22,000 planned) | 31,553 synthesised, 39,663 routed | 123, 126 |
| Cells, top's own logic | <= 20,000 (10,000 planned) | 18,747 synthesised; 40,926 instances routed, the five partitions among them, taps and fillers aside | 171 |
| Utilisation at start | bank 46%, order partition 50% | 45.8%, 49.7% | layout check, 32, 59 |
| Channels between partitions | <= 12 um | 10.152 um, all four | run 27, layout check |
| Die | 464.40 x 349.92 um, 4:3, long side east-west | 464.40 x 349.92 um with a 21.84 um west strip | 161, 171 |
| SLVT share | <= 35% of cells | order partition 0.2% (38 of 24,088, threshold swap); bank 0.3% (116 of 39,663); top 2.5% (1,028 of 40,813 standard cells after the closure stage's swaps) | layout check, 59, 126; 170 |
| Keep-out, north-east | 45 x 45 um, no cells, no M1-M4 | no cell and no M1-M4 shape after the top's clock tree | run 27, layout check |
| Flat timing across the hierarchy | setup and hold >= 0 in every mode and corner, slew within the limit | **missed**: func SS setup -12.9 ps at 2 endpoints, the ingress queue's count into bank 3's event port, and the slew row above; hold met in every mode and corner (+0.4 ps at FF); every port net joined. ECO revision: -13.2 ps, hold +0.4 ps, 2,266 and 1,590 pins over the slew limit | `make check-flat`, 190; `make check-flat-eco`, 185 |
| Scan chains | every flop on a chain, shift through every chain | order partition 4,469 and 319 flops shifted on its routed database (run 59); bank 8,705 and 311 (run 126); top 43,812 and 1,916 placed (run 26) | `make check-scanshift` |
| ECO 2, order partition | equivalent to its patched RTL, at most 2% of cells added or moved, SIGNOFF PASS | **SIGNOFF PASS**: equivalent, 279 cells added and 1 moved (280 of at most 481), setup +8.7 ps, hold +2.4 ps, routing, DRC and LVS clean, base clock tree unchanged but for its 20 new sinks; and with `--release` | 153, 156, 182 |
| ECO 1, bank | as ECO 2 | **SIGNOFF PASS**: equivalent to its patched RTL, 31 cells added and 1 moved (at most 793 together), setup +13.9 ps, hold +3.8 ps, routing, DRC and LVS clean, base clock tree kept; and with `--release` | 127, 158, 183 |
| ECO revision, top | at most 2% of cells added or moved | 0 rectification points: neither ECO changes the top's own logic, so its database is the base top's, byte for byte, with a GDS that merges the ECO partitions | `make eco-top`, 177; `make check-eco-top-unchanged`, 186 |

## Release 1.0

Release 1.0 is the tag `release-1.0`. It delivers both revisions, the base
and the ECO revision with ECO 1 in the banks and ECO 2 in the order
partition, with the same outline and pins, and their hand-off views
(`make handoff REVISION=base` and `REVISION=eco`, runs 164, 165, 191 and
192; [doc/integration.rst](doc/integration.rst)). Every level of the base
revision and both partitions of the ECO revision give **SIGNOFF PASS** in a
whole `signoff run`, and the four partitions' runs pass with `--release`
too. The top's ECO revision has no sign-off result, and three of the
project's own checks fail; each item is listed under "What is closed and
what is open" and in [signoff/pending](signoff/pending). The figures stand
on separate runs of the make targets and of `signoff run`, each named in
the table; no single run of `make signoff` stands behind them.

The machine that built these layouts was replaced, and with it the build
folder. On the new machine `make -j2 route-all` from this checkout rebuilt
both partitions, and `make eco-order` and `make eco-bank` their ECO
revisions; all four pass `signoff run --release`, whose record check finds
every figure equal to the one recorded for the signed-off layouts (runs 194,
195, 197 and 198, [runs/25_rebuild.rst](runs/25_rebuild.rst)). The top's
rebuild repeated its stages up to the clock tree, but its global route read
+26.7 ps of setup where run 159, under the signed-off layout, read +6.1 ps,
for a cause not yet found. Routed to its end, the rebuilt top does not
come out as run 170's layout: the top's scripted ECO stage
(`flow/acs/clock_fix.tcl`), written for the names of run 163's route, stops
on this route (run 199), and without it (`make route-top CLOCK_FIX=`, run
208) the closure stage leaves hold at FF -33.4 ps at 10 endpoints and 151
clock pins over 60 ps at TT, with 8 router violations left by the hold
ECO's route ([runs/27_top_rebuilt.rst](runs/27_top_rebuilt.rst)). So
`make signoff` from this checkout does not rebuild a signed-off top on
this machine; the top's sign-off stands on run 170's layout, built on the
machine that was replaced. With the bench's new ring test, all four
partitions pass `signoff run --release` again, every recorded figure equal
(runs 204 to 207).

## What is closed and what is open

Every level of the base revision gives **SIGNOFF PASS** in a whole
`signoff run`: the order partition (run 59), the bank (run 123) and the top
(run 171, on run 170's layout, with the levels check passing). Both
partitions of the ECO revision do too (runs 156 and 158), and all four
partition runs pass with `--release` (runs 175, 176, 182 and 183). The top's
ECO revision has no sign-off result, and the project's own flat timing, the
top's reset assertion and the sustained rate over seeds fail, so the
delivery is not complete. Every miss that is known is listed in
[signoff/pending](signoff/pending).

Closed: the specification and interface, the design review with its tests
([doc/design_review.rst](doc/design_review.rst)), the two Murphi models, the
Python reference model, the RTL of all three levels with its changes after
freeze, the bench and its figures except the sustained rate over seeds,
coverage and the mutant bars at every level of the base revision,
constraints for the functional and shift modes with derived port minimum
delays, the die outline, the scan chains through the whole hierarchy, the
ECO patches and their tests, and the layout of every level: the order
partition and the bank with their own checks (scan shift, layout targets,
reset assertion; runs 59 and 126), and the top
([runs/22_top_outline.rst](runs/22_top_outline.rst),
[runs/23_top_closure.rst](runs/23_top_closure.rst)). The bank's port chains
are dealt out over the rows along each edge at 55%
([runs/17_bank_port_bands.rst](runs/17_bank_port_bands.rst)), each memory
clock pin has a buffer of its own, its global route reads the port budgets
on the route's wires, and hold is repaired on the routed database before a
threshold swap for slew
([runs/18_bank_clocks_budgets.rst](runs/18_bank_clocks_budgets.rst)). The
top stands on its outline with its tree built from the partitions' routed
views. Three stages follow its detailed route on the routed database: the
repeater stage (`flow/acs/repeaters.tcl`) buffers long two-pin nets and
splits slow clock leaves ahead of the hold ECO; a scripted ECO stage
(`flow/acs/clock_fix.tcl`) hangs the east AXI port registers under a buffer
beside them and buffers the short hold inputs; and a closure stage
(`flow/acs/close.tcl`) reads the layout as sign-off does, one corner per
session, and swaps thresholds for setup, slew and the clock leaves, and
back for hold.

Open:

- **The top's ECO revision** (`acs_eco`,
  [runs/24_partition_pins.rst](runs/24_partition_pins.rst)). Its database is
  the base top's, copied (run 177). Sign-off's frozen check stops on it with
  "frozen.start is the final layout itself" (run 184), so the item is a
  pending row whose reason starts with 'tool:', and
  `make check-eco-top-unchanged` stands in: it compares the two databases
  and DEF byte for byte (run 186). Tried again on the rebuilt top, the
  frozen check stops the same way (runs 209 and 210). The whole run of run 187 failed the
  mutants, 25 of 30 caught against the bar of 85%: ECO 1's lines in the
  bank's tag loop moved the draw onto the victim test of a miss, which no
  test reached. The bench's directed run now has that miss in every bank
  and fails on the mutant (run 188). Run 189, the whole run with that test,
  had passed the mutants and fifteen other groups when the machine was shut
  down, which ended it with no result.
- **The top rebuilt from this checkout** is not signed off. Its global
  route on the new machine differs from run 159's for a cause not found,
  the ECO stage fitted to run 163's route stops on it, and its closure
  misses hold at FF by 33.4 ps at 10 endpoints (runs 199 and 208,
  [runs/27_top_rebuilt.rst](runs/27_top_rebuilt.rst)). Its whole sign-off
  run fails on hold, port skew and clock-pin slew at the registers that the
  ECO stage serves, three data pins' slew, and one short left by the hold
  ECO's route (run 211; its power, IR-drop and levels checks found no
  whole run of the partitions in the folders that `make signoff` fills).
  Each of these is a pending row of the top. Setup, the function checks,
  DRC in its windows and the crossings pass. Flat timing reads setup
  -44.7 ps and hold -16.5 ps on it (run 212). The ECO stage now finds the
  split buffers on the leaf, not by number, and makes its edits on the
  rebuilt route, but its route there fell only from 1,262 to 1,101
  violations in two passes and was stopped (run 213).
- **Flat timing across the hierarchy** (own row `flat_timing`). Setup misses
  by 12.9 ps at two endpoints on the ingress-to-bank-3 crossing, which
  sign-off's reading of the bank's model passes by 105.6 ps, and 2,269 pins
  of the partitions' first cells are over the slew limit at SS (run 190).
  The cause is the partitions' timing models: their input arcs carry a
  setup taken at one input slew and no maximum transition, so neither the
  top's flow nor sign-off sees the slow edges that the top's long nets give
  those pins; 2,077 partition input pins are over 320 ps at SS, on 663
  nets, the broadcast of `r_data` to the four banks among them. A trial
  stage that buffers every such net (`make route-top PIN_SLEW=1`, runs 180
  and 181) took every pin under 250 ps and setup to +37.4 ps, but its route
  left 34 violations and its closure missed hold by 3.8 ps at 7 endpoints,
  so it is not in the delivered layout
  ([runs/24_partition_pins.rst](runs/24_partition_pins.rst)). The fix at
  the cause is in the models: a maximum transition of 320 ps on every
  input pin of the partitions' Liberty views, and setup tables over input
  slew, so that the top's repair and sign-off see these pins; the top's
  route and closure then have to be run again. The IR-drop
  share per level is measured but not split.
- **Reset assertion at the top** (own row `reset_assertion_ports`): met in
  the order partition (run 76) and the bank (run 126), missed at the top
  (run 174 on run 170's layout, as in run 142).
- **The sustained rate over seeds 1 to 30** (own row `workload_seeds`), a
  fault of the bank's tag loop described under "Known weaknesses". The RTL
  stays as it is, since a change would lay out the banks and the top again.

Known weaknesses:

- The sustained rate of one dispatch per cycle is not met on every seed of
  the workload (specification, "Sustained workload"). `make
  check-workload-seeds` (run 91) gave 1,000 per 1,000 cycles with no bubble
  on 25 of seeds 1 to 30. Seeds 9, 15 and 28 gave 999 with one bubble, and
  seeds 7 and 18 kept 1,000 in the window but lost one and two slots after
  it, 222 to 1,417 cycles after the lead-in. Seeds 31 to 100 lose slots on
  18 more seeds (run 92). Every seed puts the same 32 flows on each bank, so
  the spread is not the cause. The bank's tag loop serves a waiting release,
  and the idle cycle after its merge, ahead of the ingress event. When a
  bank's contexts leave close together, their releases come back close
  together, and two or three of them hold that bank's next event for up to
  six cycles. The bank that carries the backlog has meanwhile both context
  places taken. No bank then has a context, and the slot is lost for good
  ([runs/16_sustained_seeds.rst](runs/16_sustained_seeds.rst)). On a
  scratch copy, letting the event go first unless it was held in its last
  decision gave no bubble on seeds 1 to 100 and passed the other eleven
  runs (run 95). Four context places alone still lost slots on three seeds
  (run 94).
- The partitions' timing models (`write_timing_model` on the routed
  partitions) carry one setup value for each input arc, at one input slew,
  and no maximum transition on inputs. Sign-off and the top's flow read the
  partitions through them, so a slow edge at a partition's pin costs
  neither a slew miss nor setup there; only flat timing shows it (above).
- Four mutants of the top's sign-off draw survive in both revisions, and
  no test of the ports can fail on them
  ([runs/26_bench_mutants.rst](runs/26_bench_mutants.rst), runs 200 to
  203). The context entry's valid comparator (`acs_bank_context.sv`) is an
  equivalent mutant: the drawn copy compares a two-bit sum with 1, which
  bit 0 cannot change, but its proof ended undecided. The order partition's
  credit input gate (`acs_order.sv`) and bank 3's `init_done` gate without
  its asynchronous set (`acs_port_gate.sv`) change no output in any run;
  either could show only in a ring copy taken in the edges after `rst_n`
  falls, which a ring read may return stale anyway. The order lists'
  `read_next` on a one-entry list (`acs_order_lists.sv`) costs a cycle
  beside other list traffic, which no latency of the specification covers.
  The draw passes its bar with them, 26 of 30, with no room for one more.
  The ECO revision's control draw keeps two survivors that no short test
  reaches (`HITS` bit 22, and bank 3's ring input gate).
- The W path that the top pulls from the banks carries about four beats in
  seven cycles, and no run measures eviction bandwidth.
- Every bank stands upright: a mirrored bank's M3 pins stand half a track
  off the top's grid and the router could not reach them, so the context
  paths of banks 0 and 1 (2 and 3) meet in the north strip.
- The scan_en multicycle of the top's flow rests on an assertion in the scan
  shift simulation (`scan_enable_check`), which checks the project's own
  shift procedure, not a tester's program.
- The threshold swap reports its own timing off after swaps under SPEF
  parasitics, so it reads the parasitics back after each pass.
- `place.tcl`'s nearest-row search for port chains, which the order
  partition and the top still use, can lay a chain whose pin lies within a
  chain's width of the core's east edge over the row's last chain, and
  leaves the port buffers to land at their pins. The bank places its chains
  with its own stage; the order partition's layout passes sign-off as
  built.
- The bank's ECO routes every signal net of the partition again (about an
  hour on 8 threads), because the route of its own nets stopped at 596
  violations on the signed-off bank (run 124). The order partition's ECO
  routes its own nets only, and can stop with DRT-1231 on a net far from
  the change, and then starts again with that net's wires removed.
- The top's global route did not repeat on the new machine (run 193
  against run 159), although its inputs in the checkout and every stage
  before it repeat, so `make route-all` may not give back run 170's layout
  to the byte; a rebuilt top needs a whole sign-off of its own.
- The whole rebuild takes several hours: the bank and the order partition
  side by side, then the top, whose detailed route and hold ECO route take
  about 90 and 100 minutes on 12 threads. A stop of the machine costs the
  stage that was running and the build folder if the machine goes with it.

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
a multiplexer instead of a clock gate (run 119). The die outline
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
| `scripts/` | the project's own checks: floorplan and scan targets, four-state reset, scan shift, layout targets (SLVT, utilisation, channels, keep-out, pin sides, IR share) and flat timing |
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
| `make ci` | the checks of every landing (the test command, run by `.ci/run`; about 14 minutes on 15 cores) |
| `make model` | the Murphi protocol models, outside CI |
| `make signoff` | rebuilds every level from a clean checkout and runs the sign-off |
| `make route-all` | every level to its GDS, the partitions first with their hand-off views |
| `make handoff REVISION=base` (or `eco`) | the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in `build/handoff/` |
| `make eco-sources`, `make eco-order`, `make eco-bank`, `make eco-top`, `make eco-all` | the patched sources of each ECO revision, each ECO applied to a copy of its partition's routed database, and the top's ECO revision on their views |
| `make check-flat`, `make check-scanshift LEVEL=...`, `make check-layout LEVEL=...` | the project's own checks: flat timing, the scan shift through every chain, the layout targets |
| `make check-flat-eco`, `make check-eco-top-unchanged` | flat timing of the ECO revision's levels, and the byte comparison of the ECO top's database with the base top's that stands in for sign-off's frozen check |
| `make route-top CLOCK_FIX=` | the top's route without its ECO stage on the routed database (run 208) |
| `make route-top PIN_SLEW=1` | the top's route with the trial stages that buffer the nets into the partitions' pins (not in the delivered layout) |
| `make check-workload-seeds` | the sustained workload on each of seeds 1 to 100 (`WORKLOAD_SEEDS=...` for others), outside sign-off |
| `make check-eco-runs` | the runs that the ECO bench patches add, on the bench of each ECO revision (part of `make ci`, about 2 minutes on three jobs) |

`build/` is the build folder. On a development machine it is a link into
`/var/cache`, and CI creates it empty.
