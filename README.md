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

The figures below come from commit `ab4a34d` (placement runs 19 to 21 in
[runs/runs.rst](runs/runs.rst), record
[runs/07_port_gates_and_scan_enable.rst](runs/07_port_gates_and_scan_enable.rst)) and from the bench, coverage and mutant runs of
`signoff run ... --only lock,design,bench,coverage,mutants` that `make ci` made
at commit `7a0f20f` (all twelve runs pass at every level; mutants caught: bank
28 of 30, order partition 27 of 30, top 26 of 30). Timing is at the slow corner (SS, 0.63 V, 100 C) with 35 ps
of uncertainty and 5% derates, after detailed placement with ideal clocks and
parasitics estimated from placement, so it is an estimate until the levels are
routed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns, WNS >= 0 | bank -12.6 ps, order partition +3.6 ps, top -0.6 ps (placed) | runs 19, 20, 21 |
| Sustained dispatch, one-beat releases | >= 1,000 per 1,000 cycles | 1,000, no bubble after the lead-in | bench `test=workload` |
| Uncontended hit, ingress to dispatch | <= 10 cycles | 9 on every bank | bench `test=workload`, `test=directed` |
| Two-beat releases | bound of 500 per 1,000 cycles | 500 | bench `test=two_beat` |
| Cells, bank | <= 44,000 (22,000 planned) | 31,182 | flow synthesis, run 19 |
| Cells, order partition | <= 40,000 (20,000 planned) | 22,227 | flow synthesis, run 20 |
| Cells, top's own logic | <= 20,000 (10,000 planned) | 18,810 | flow synthesis, run 21 |
| Utilisation at start | bank 46%, order partition 50% | 46%, 50% | runs 19, 20 |
| Channels between partitions | <= 12 um | 10.0 to 10.4 um | floorplan of run 21 |
| Die | 4:3, long side east-west | 464.40 x 349.92 um (1.327:1, on the placement grid) | run 21 |
| SLVT share | <= 35% of cells | 0% (LVT and RVT only) | flow synthesis |
| Keep-out, north-east | 45 x 45 um, no cells, no M1-M4 | placement and routing blockages | run 21, floorplan check |
| Order partition routed, setup at SS / hold at FF | >= 0 / >= 0 | -35.6 ps / -14.6 ps, 0 router violations, clock skew 44 ps (from the placement of run 15) | run 22 |
| IR drop, DRC, LVS, power | per the limits | not run at any level | |

## What is closed and what is open

The design is **not signed off**. Every level is synthesised at full size and
placed on its designed floorplan, the testbench passes all twelve runs at every
level with full line and branch coverage in the partitions, and the protocol
models pass. `signoff run` gives SIGNOFF OPEN or FAIL at every level, with each
miss listed in [signoff/pending](signoff/pending).

Closed: the specification and interface, three rounds of design review with
their tests ([doc/design_review.rst](doc/design_review.rst)), the two Murphi
models, the Python reference model, the RTL of all three levels, the bench
and its figures, coverage, the mutant bars at every level (bank 28 of 30,
order partition 27 of 30, top 26 of 30), constraints for the functional and shift modes, and placement of
every level within a few picoseconds of the clock.

Open:

- Clock trees, routing, GDS and the whole sign-off at every level. The
  order partition has been taken through its clock tree and global route and
  into detailed routing once ([runs/06_order_route.rst](runs/06_order_route.rst));
  the bank and the top have not.
- Hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) of routed
  partitions, flat timing across the hierarchy, the IR-drop share per level
  and the two ECOs.
- Our own scan shift simulation passes through both chains of the order
  partition (4,469 and 319 flops); it has not been run on the bank and the
  top, and it is not yet in CI.
- RTL freeze is not declared.

Known weaknesses:

- The sustained rate of 1,000 per 1,000 cycles holds for the bench's
  configured seed after a lead-in of 2,000 dispatches. Over seeds 1 to 30 of
  the same workload, seeds 7, 8, 9, 18 and 28 lose dispatch slots between
  cycles 2,400 and 4,900, so the rate is not one per cycle for every spread
  of flows over the banks.
- The W path that the top pulls from the banks carries about four beats in
  seven cycles, and no run measures eviction bandwidth.
- The bank's release buffer works only for a power-of-two number of places.
- The top's `dsp_valid` still takes its reset gate from the top's shared
  reset, not from a gate flop beside its pin as in the partitions.
- The flow's reading of the functional constraints gives `scan_en` a
  multicycle of 8 from its port. Sign-off holds `scan_en` at 0 there, and the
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
| `flow/` | synthesis settings and the floorplan, macro, pin, grid, scan and placement stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset, scan shift) |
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
