# Sandalwood-ACS

Sandalwood-ACS is the ordered atomic-context scheduler of the DPU event engine.
It takes atomic events from the queue manager, finds each flow's 64-byte
context in one of four context banks, and dispatches the event with its locked
context to the cluster, one event per cycle, with the events of one flow in
arrival order. Contexts live in memory behind a 256-bit AXI4 master, and each
bank caches 256 of them. The design is in ASAP7 at 850 MHz: a top level with
the ingress hash, dispatch crossbar, release fan-out and AXI4 master, four
hardened context banks and one hardened order partition, with 24 SRAMs.

![Placed top level](runs/acs_placed.png)

The RTL is frozen at commit `f9a0f85`. From there on an RTL change needs a
reason from a report, a review or a failing test. The die outline is fixed at
464.40 x 349.92 um (specification, "Die outline").

The figures below come from the commits named in each row of
[runs/runs.rst](runs/runs.rst), and the bench, coverage and mutant figures from
`signoff run ... --only lock,design,bench,coverage,mutants` on the frozen RTL
(run record [runs/08_top_port_gates.rst](runs/08_top_port_gates.rst)). Timing
is at the slow corner (SS, 0.63 V, 100 C) with 35 ps of uncertainty and 5%
derates. Placed figures have ideal clocks, clock-tree figures propagated
clocks, both with parasitics estimated from placement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, placed | 1.176 ns, WNS >= 0 | bank -12.6 ps, order partition +3.6 ps, top -5.0 ps | runs 19, 20, 26 |
| Core clock, setup at SS after the clock tree | WNS >= 0 | bank -47.6 ps, order partition -6.6 ps | runs 24, 23 |
| Hold at FF after the clock tree | >= 0 | bank -24.5 ps, order partition +3.4 ps, top +3.2 ps | runs 24, 23, 27 |
| Sustained dispatch, one-beat releases | >= 1,000 per 1,000 cycles | 1,000, no bubble after the lead-in | bench `test=workload` |
| Uncontended hit, ingress to dispatch | <= 10 cycles | 9 on every bank | bench `test=workload`, `test=directed` |
| Two-beat releases | bound of 500 per 1,000 cycles | 500 | bench `test=two_beat` |
| Cells, bank | <= 44,000 (22,000 planned) | 31,182 | flow synthesis, run 19 |
| Cells, order partition | <= 40,000 (20,000 planned) | 22,227 | flow synthesis, run 20 |
| Cells, top's own logic | <= 20,000 (10,000 planned) | 18,913 synthesised, 23,089 placed instances | flow synthesis, run 26 |
| Utilisation at start | bank 46%, order partition 50% | 45.8%, 49.8% | runs 19, 20, layout check |
| Channels between partitions | <= 12 um | 10.152 um, all four | run 27, layout check |
| Die | 4:3, long side east-west | 464.40 x 349.92 um | run 26 |
| SLVT share | <= 35% of cells | 0% (LVT and RVT only) at every level | layout check |
| Keep-out, north-east | 45 x 45 um, no cells, no M1-M4 | no cell and no M1-M4 shape after the top's clock tree | run 27, layout check |
| Scan chains | every flop on a chain, shift through every chain | top chains 43,812 and 1,916 flops through all five partitions, shifted in simulation | placed databases of runs 19, 20, 26 |
| Order partition routed (ten passes), setup at SS / hold at FF | >= 0 / >= 0 | -91.5 ps / +0.1 ps, 1,506 router violations left, GDS and hand-off views written; not yet read by sign-off | run 28 |
| Routing, DRC, LVS, IR drop, power | per the limits | not yet measured by sign-off on a routed database of this netlist | |

## What is closed and what is open

The design is **not signed off**. No level has yet given a full `signoff run`
on a routed database of the frozen netlist, and every miss that is known is
listed in [signoff/pending](signoff/pending).

Closed: the specification and interface, three rounds of design review with
their tests ([doc/design_review.rst](doc/design_review.rst)), the two Murphi
models, the Python reference model, the RTL of all three levels (frozen), the
bench and its figures, coverage, the mutant bars at every level (bank 28 of
30, order partition 27 of 30, top 26 of 30), constraints for the functional
and shift modes, placement of every level, the die outline, and the scan
chains through the whole hierarchy.

Open:

- Routing, GDS and the whole sign-off at every level. Clock trees are built
  at every level ([runs/09_clock_trees.rst](runs/09_clock_trees.rst)). The
  bank's global route overflows, so its first route is taken however dirty,
  and detailed route stops after ten passes at every level in this first pass.
- Setup after the bank's clock tree: the bank's `rls_data` and `evt_desc`
  inputs each fan out to eight (four) gated entries instead of one flop
  beside the pin, and miss by up to 48 ps once the 5% derates act on about
  400 ps of clock latency. Closing them needs a port register, which is an
  RTL change after freeze.
- The top's ungated registers spread over the whole die, so their tree is
  about 200 ps deeper than the crossbar's gated branches, and the top needed
  9,173 hold buffers, mostly on scan links.
- Hand-off views of the routed partitions, flat timing across the hierarchy
  on the final netlists and SPEF, the IR-drop share per level and the two
  ECOs.

Known weaknesses:

- The sustained rate of 1,000 per 1,000 cycles holds for the bench's
  configured seed after a lead-in of 2,000 dispatches. Over seeds 1 to 30 of
  the same workload, seeds 7, 8, 9, 18 and 28 lose dispatch slots between
  cycles 2,400 and 4,900, so the rate is not one per cycle for every spread
  of flows over the banks.
- The W path that the top pulls from the banks carries about four beats in
  seven cycles, and no run measures eviction bandwidth.
- The bank's release buffer works only for a power-of-two number of places.
- Banks 1 and 3 were planned mirrored so that each pair's context pins meet
  over their channel. A mirrored bank's M3 pins stand half a track off the
  top's grid and the router could not reach them, so every bank is upright
  and the context paths of banks 0 and 1 (2 and 3) meet in the north strip
  instead.
- The specification gives every output valid its own gate flop, but the
  partitions' `ring_out_valid` is still gated by the ring node's shared port
  reset.
- The top's functional constraints give `scan_en` a multicycle of 8 from its
  port in the flow's reading. Sign-off holds `scan_en` at 0 there, and the
  exception rests on the test procedure, not on a proof or an assertion.
- The paths from the reset pins through the gate flops' asynchronous set to
  the outputs are not timed by sign-off (own row `reset_assertion_ports`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels and the memory, clock gate and synchroniser wrappers |
| `sim/macros/` | behavioural models of the three memory macros |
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

`build/` is the build folder. On a development machine it is a link into
`/var/cache`, and CI creates it empty.
