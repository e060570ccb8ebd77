# Sandalwood-ACS

Sandalwood-ACS is the ordered atomic-context scheduler of the DPU event engine.
It takes atomic events from the queue manager, finds each flow's 64-byte
context in one of four context banks, and dispatches the event with its locked
context to the cluster, one event per cycle, with the events of one flow in
arrival order. Contexts live in memory behind a 256-bit AXI4 master, and each
bank caches 256 of them. The design is in ASAP7 at 850 MHz: a top level with
the ingress hash, dispatch crossbar, release fan-out and AXI4 master, four
hardened context banks and one hardened order partition, with 24 SRAMs.

![Routed top level on its outline, run 170](runs/acs_routed.png)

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

The figures below come from the runs named in each row of
[runs/runs.rst](runs/runs.rst). The order partition's are from `signoff run`
at commit `01050a9` (run 59, whole run, and run 60 with `--release`); the
bank's are from `signoff run` (run 123, at commit `ef74988`) on its layout of
runs 116 and 122 (`make handoff-bank` at that commit: RTL after freeze, pins
by column, port chains dealt out over the band rows, memory clock buffers,
hold repaired on the routed database); the top's are from the whole `signoff run --record` (run 171) on the layout of `make route-top`
at commit `3c115de` (run 170, on the global route of run 159 at commit
`2f91164`), with `make check-flat` on it (run 173), and where a row names
them from the whole runs 161, 167 and 169 on the layouts of runs 160, 166 and 168; ECO 2's from `signoff run --record` (run 156) on the layout of `make
eco-order` at commit `4f1f929` (run 153); ECO 1's from `signoff run` (run
158, at commit `4f1f929`) on the layout of `make eco-bank` on the
signed-off bank (run 127). Routed figures
are from `signoff run` in both modes with extracted parasitics, setup at SS
(0.63 V, 100 C) and hold at FF, with 35 ps of setup uncertainty and 5%
derates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | order partition **SIGNOFF PASS** (27 checks, and with `--release`); bank **SIGNOFF PASS** (27 checks, and with `--release`), and ECO 1 on it **SIGNOFF PASS** (29 checks); top **SIGNOFF PASS** on run 170's layout, its whole run with `--record` (run 171), with the levels check passing; the top's ECO revision is not judged, and the project's own flat-timing and reset-assertion checks fail at the top (rows below) | 59, 60, 123, 125, 130, 171 |
| Core clock, setup at SS, routed | 1.176 ns, WNS >= 0 | order partition +8.9 ps; bank +13.2 ps; top +21.7 ps (+252.7 ps in shift; run 161 on run 160's layout: -26.0 ps on 62 endpoints from `axi_wready`) | 59, 123, 171 |
| Hold at FF, routed | >= 0 | order partition +2.5 ps; bank +3.8 ps; top +0.4 ps in both modes (run 169 on run 168's layout: -4.8 ps at one endpoint; run 167: -11.3 ps at 3) | 59, 123, 171 |
| Global route | no overflow, setup near met | order partition 0, -20.5 ps; bank 0, -3.1 ps (ports read as sign-off reads them); top 0, +6.1 ps with the flow's margins | 56, 116, 159 |
| Routing, DRC, LVS | clean | order partition and bank: 0 router violations, 0 DRC markers in the windows checked, LVS clean; top: 0 router violations after the hold ECO's route and the ECO stage's route (runs 163, 170), routing check, DRC and LVS pass on run 170's layout (run 171) | 59, 123, 170, 171 |
| Slew | 320 ps data, 60 ps clock pins at TT | order partition met (clock pins 56.6 ps); bank met (data 305.9 ps at SS, clock pins 48.1 ps); top met: data 304.7 ps at SS, clock pins 57.4 ps at TT (run 161: 3 pins up to 535.1 ps, 27 clock pins up to 82.5 ps) | 59, 123, 171 |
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
| Flat timing across the hierarchy | setup and hold >= 0 in every mode and corner | **missed**: func SS setup -12.9 ps at 2 endpoints, the ingress queue's count into bank 3's event port; hold met in every mode and corner (+0.4 ps at FF); every port net joined (run 162 on run 160's layout: -66.7 ps on 140 endpoints from `axi_wready`, now met) | `make check-flat`, run 173 |
| Scan chains | every flop on a chain, shift through every chain | order partition 4,469 and 319 flops shifted on its routed database (run 59); bank 8,705 and 311 (run 126); top 43,812 and 1,916 placed (run 26) | `make check-scanshift` |
| ECO 2, order partition | equivalent to its patched RTL, at most 2% of cells added or moved, SIGNOFF PASS | **SIGNOFF PASS**: equivalent, 279 cells added and 1 moved (280 of at most 481), setup +8.7 ps, hold +2.4 ps, routing, DRC and LVS clean, base clock tree unchanged but for its 20 new sinks | 153, 156 |
| ECO 1, bank | as ECO 2 | **SIGNOFF PASS**: equivalent to its patched RTL, 31 cells added and 1 moved (at most 793 together), setup +13.9 ps, hold +3.8 ps, routing, DRC and LVS clean, base clock tree kept | 127, 158 |

## What is closed and what is open

Every level gives **SIGNOFF PASS** in a whole `signoff run`: the order
partition (run 59), the bank (run 123) and the top (run 171, on run 170's
layout, with the levels check passing). The project's own flat timing and
the top's reset assertion still fail, and the top's ECO revision is not
judged, so the delivery is not complete (below).
Every miss that is known is listed in [signoff/pending](signoff/pending).

Closed: the specification and interface, the design review with its tests
([doc/design_review.rst](doc/design_review.rst)), the two Murphi models, the
Python reference model, the RTL of all three levels with its changes after
freeze, the bench and its figures except the sustained rate over seeds,
coverage and the mutant bars at every
level, constraints for the functional and shift modes with derived port
minimum delays, the die outline, the scan chains through the whole
hierarchy, the ECO patches and their tests, and the order partition, which
`signoff run` passes whole and with `--release` (runs 59 and 60) and whose
own checks (scan shift, layout targets) pass, and ECO 2 on it, which
`signoff run` passes whole (run 156). ECO 1 on the bank passes
`signoff run` whole too (run 158). The bank passes `signoff run`
whole (run 123) and its own checks (scan shift, layout targets, reset
assertion, run 126). Its port chains are dealt out over the rows along each
edge at 55% ([runs/17_bank_port_bands.rst](runs/17_bank_port_bands.rst)),
each memory clock pin has a buffer of its own, its global route reads the
port budgets on the route's wires, and hold is repaired on the routed
database before a threshold swap for slew
([runs/18_bank_clocks_budgets.rst](runs/18_bank_clocks_budgets.rst)).

Open:

- The top ([runs/22_top_outline.rst](runs/22_top_outline.rst),
  [runs/23_top_closure.rst](runs/23_top_closure.rst)). It stands on its
  outline, 464.40 x 349.92 um, with its tree built from the partitions'
  routed views, and is routed with no violation. Three stages follow the
  detailed route on the routed database. The repeater stage
  (`flow/acs/repeaters.tcl`) buffers long two-pin nets at the middle of
  their route, splits clock leaves whose pins come near 60 ps of slew at TT,
  and lifts late port registers up their tree, ahead of the hold ECO, whose
  route takes the changes up. A scripted ECO stage (`flow/acs/clock_fix.tcl`)
  hangs the east AXI port registers under a buffer beside them, where the
  lift had left them on a 146 um leaf, puts hold buffers in front of the
  inputs that the leaf changes left short, and routes its nets with every
  other wire kept. A closure stage (`flow/acs/close.tcl`) then reads the
  layout as sign-off does, one corner per session and without the flow's
  margins, and swaps thresholds for setup, slew and the clock leaves, and
  back for hold. The flow's own reading had picked another register for the
  port budgets than sign-off at SS, 56 ps earlier, and that is why run 161
  missed setup where the flow saw +29.5 ps. On run 170's layout its whole `signoff run --record` gives SIGNOFF PASS (run 171): setup, hold, slew, the clock tree, DRC, LVS, routing, IR drop, power, the levels and the die outline. On run 168's layout (run 169) one hold endpoint had missed by 4.8 ps, an AXI input path whose cells had no setup to give for a slower threshold, and the ECO stage's third version buffers it. The top is closed in sign-off; it stays in this list for the own checks below and its ECO revision.
- Flat timing across the hierarchy: `make check-flat` on run 170's layout (run 173) misses setup by 12.9 ps at two endpoints on the ingress-to-bank-3 crossing, which sign-off's reading of the bank's model passes by more than the closure stage's 80 ps margin at the partitions' pins; hold is met in every mode and corner; the IR-drop share per
  level is measured but not split; the reset-assertion share (own row
  `reset_assertion_ports`) is met in the order partition (run 76) and the
  bank (run 126) and missed at the top (run 174 on run 170's layout, as in run 142).
- The ECO revision of the top has not been built on the current base top
  and not judged (`acs_eco`). Both partitions' ECO revisions pass
  `signoff run` whole on the top's current RTL: ECO 2 (run 156, 83
  rectification points, 279 cells added) and ECO 1 (run 158, 35 gates and 3
  spare flops in the tag loop, every signal net routed again, a threshold
  swap by slack)
  ([runs/20_eco1_rectification.rst](runs/20_eco1_rectification.rst),
  [runs/22_top_outline.rst](runs/22_top_outline.rst)). The hand-off views of
  both partitions are built in both revisions (`make handoff`, runs 164 and
  165); the top's are not.
- The sustained rate over seeds 1 to 30 (own row `workload_seeds`), a fault
  of the bank's tag loop described under "Known weaknesses". The RTL stays
  as it is while the bank is laid out.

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

## Commands

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command, run by `.ci/run`; about 14 minutes on 15 cores) |
| `make model` | the Murphi protocol models, outside CI |
| `make signoff` | rebuilds every level from a clean checkout and runs the sign-off |
| `make route-all` | every level to its GDS, the partitions first with their hand-off views |
| `make handoff REVISION=base` (or `eco`) | the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) in `build/handoff/` |
| `make eco-sources`, `make eco-order`, `make eco-bank` | the patched sources of each ECO revision, and each ECO applied to a copy of its partition's routed database |
| `make check-flat`, `make check-scanshift LEVEL=...`, `make check-layout LEVEL=...` | the project's own checks: flat timing, the scan shift through every chain, the layout targets |
| `make check-workload-seeds` | the sustained workload on each of seeds 1 to 30 (`WORKLOAD_SEEDS=...` for others), outside sign-off |

`build/` is the build folder. On a development machine it is a link into
`/var/cache`, and CI creates it empty.
