# Sandalwood-ACS

Sandalwood-ACS is the ordered atomic-context scheduler of the DPU event engine.
It takes atomic events from the queue manager, finds each flow's 64-byte
context in one of four context banks, and dispatches the event with its locked
context to the cluster, one event per cycle, with the events of one flow in
arrival order. Contexts live in memory behind a 256-bit AXI4 master, and each
bank caches 256 of them. The design is in ASAP7 at 850 MHz: a top level with
the ingress hash, dispatch crossbar, release fan-out and AXI4 master, four
hardened context banks and one hardened order partition, with 24 SRAMs.

![Routed top level, run 39](runs/acs_routed.png)

The RTL is frozen at commit `f9a0f85`. From there on an RTL change needs a
reason from a report, a review or a failing test. The die outline is fixed at
464.40 x 349.92 um (specification, "Die outline").

Four RTL changes have followed the freeze, each for a finding of a run or a
review: a port register on every bank `evt_*` and `rls_*` pin bit, the
dispatch count kept beside the dispatch port, entry fields sized to
`FILL_ENTRIES`, and a gate flop of its own on every ring node's
`ring_out_valid`. The bench passes on them at every level and each level
synthesises (bank 31,558 cells, order partition 22,160, top 18,756), but no
level has been placed or routed from them, so the layout figures below are
still those of the frozen netlist.

The figures below come from the runs named in each row of
[runs/runs.rst](runs/runs.rst): the top's (runs 39 and 45 to 49) at commit
`ff59a9e`, the partitions' at commit `6caead5` and its predecessors, and
the bench, coverage and mutant figures from `signoff run` on the routed
partitions (runs 31 and 36). Routed figures are from
`signoff run` in both modes with extracted parasitics; timing is at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with
35 ps of uncertainty and 5% derates. Placed figures have ideal clocks,
clock-tree figures propagated clocks, both with parasitics estimated from
placement. The first full pass is recorded in
[runs/11_first_full_pass.rst](runs/11_first_full_pass.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | order partition OPEN (21 checks pass), bank FAIL (open items below), top: no verdict, its whole run was stopped by the kernel for memory (46.5 GB in the command's own process); every check then ran in groups, and the top fails slack, electrical, clocks, constrained, macros, routing and DRC; its LVS does not fit the machine's memory (a 'tool:' row) | runs 31, 36, 40, 45 to 48 |
| Core clock, setup at SS, routed | 1.176 ns, WNS >= 0 | order partition -92.8 ps, bank -406.7 ps, top -254.9 ps (108 endpoints, nets across the partition row) | runs 31, 36, 45 |
| Hold at FF, routed | >= 0 | order partition +1.0 ps, bank -34.7 ps, top -119.4 ps (541 endpoints; -163.1 ps at SS) | runs 31, 36, 45 |
| Core clock, setup at SS, placed | WNS >= 0 | bank -12.6 ps, order partition +3.6 ps, top +10.3 ps | runs 19, 20, 34 |
| Routing and GDS | no router violation, DRC and LVS clean | order partition 1,497 router violations, 126 DRC markers, 61 shorts; bank 68,476, 17,551 and 348; top 855 router violations, 60,089 DRC markers in the 40 of 329 windows checked, LVS not run (memory) | runs 31, 36, 46, 47, 48 |
| Slew | 320 ps data, 60 ps clock pins at TT | order partition one pin at 325.4 ps, four spare-flop clock pins at 78.3 ps; bank 588 pins up to 566.9 ps, 13 clock pins up to 83.8 ps; top 345 pins up to 531.4 ps (SS), 12 clock pins up to 255.4 ps | runs 31, 36, 45 |
| Static IR drop | per the limits | order partition 0.46%, bank 0.73%, top 0.70% | runs 31, 36, 46 |
| Power at the bench's workload | per the limits | order partition 23.3 mW, bank 43.1 mW, top's own cells 10.0 mW | runs 31, 36, 46 |
| Sustained dispatch, one-beat releases | >= 1,000 per 1,000 cycles | 1,000, no bubble after the lead-in | bench `test=workload`, runs 31, 36 |
| Uncontended hit, ingress to dispatch | <= 10 cycles | 9 on every bank | bench, runs 31, 36 |
| Two-beat releases | bound of 500 per 1,000 cycles | 500 | bench, runs 31, 36 |
| Cells, bank | <= 44,000 (22,000 planned) | 31,177 synthesised, 47,809 routed | run 36 |
| Cells, order partition | <= 40,000 (20,000 planned) | 22,223 synthesised, 25,897 routed | run 31 |
| Cells, top's own logic | <= 20,000 (10,000 planned) | 18,913 synthesised | flow synthesis |
| Utilisation at start | bank 46%, order partition 50% | 45.8%, 49.8% | layout check, runs 32, 28 |
| Channels between partitions | <= 12 um | 10.152 um, all four | run 27, layout check |
| Die | 4:3, long side east-west | 464.40 x 349.92 um | run 26 |
| SLVT share | <= 35% of cells | 0% at every level | layout check |
| Keep-out, north-east | 45 x 45 um, no cells, no M1-M4 | no cell and no M1-M4 shape after the top's clock tree | run 27, layout check |
| Flat timing across the hierarchy | setup and hold >= 0 in every mode and corner | func SS setup -385.7 ps, hold -196.5 ps (3,076 endpoints fail at SS); func FF hold -141.2 ps (2,311 endpoints); paths across partition edges setup -165.3 ps, hold -196.5 ps; clk latency spread over the levels 212.5 ps at SS | `make check-flat`, run 49 |
| Scan chains | every flop on a chain, shift through every chain | bank 8,336 and 311 flops, order partition 4,469 and 319, shifted on the routed databases; top 43,812 and 1,916 on its placed database | runs 32, 28, 26 |

## What is closed and what is open

The design is **not signed off**. Every miss that is known is listed in
[signoff/pending](signoff/pending).

Closed: the specification and interface, three rounds of design review with
their tests ([doc/design_review.rst](doc/design_review.rst)), the two Murphi
models, the Python reference model, the RTL of all three levels (frozen), the
bench and its figures, coverage, the mutant bars at every level, constraints
for the functional and shift modes, the die outline, the scan chains through
the whole hierarchy, both partitions routed to GDS with their hand-off
views, and the top routed to GDS on those views. On the routed partitions
the bench, gate-level simulation, equivalence, RTL checks, structure,
crossings, macros, grid, power, IR drop, corners, parasitics and the SDC
checks pass in `signoff run`; on the routed top, the same checks but macros
pass (runs 40, 45 and 46).

Open:

- The bank's routing. Its global route holds 208,924 overflows, so its
  detailed route stopped after two passes with 68,476 violations in the
  database, 78% of them in the north band. The vertical layers overflow from
  the north pins to mid-channel: hold buffers on port inputs and scan links,
  the release beats' fan-out from `rls_data` and the context queue all run
  between the north pins and logic spread down the 45 um channel
  ([runs/11_first_full_pass.rst](runs/11_first_full_pass.rst)). Its setup,
  hold, slew and clock-slew misses follow from the same route.
- The order partition: 1,497 router violations, 126 DRC markers and 61 shorts
  at its north pins; setup -92.8 ps on `lst_desc` inputs through three hold
  buffers each, and -87.0 ps at the `ctx_pop` outputs.
- The top: rebuilt from its clock tree with the partitions fed by a tree
  of their own in the south strip and timed on the routed hand-off views
  (run 39), routed to GDS with 886 router violations left. Its whole
  sign-off run was stopped by the kernel for memory (run 40: the command's
  own process held 46.5 GB of 47 while it cut the GDS for DRC), so every
  check then ran in groups (runs 45 to 48), which give no verdict. Open
  there: setup -254.9 ps and slew up to 531.4 ps on nets that cross the
  partition row, where no row takes a repeater (the worst path, the dispatch
  valid into the ring's dispatch count, is gone from the RTL after freeze,
  which now counts beside the dispatch port; no top has been built from it); hold -119.4 ps at FF (the
  partitions, matched to the top's registers at SS, take their clock later
  at FF, and hold was not repaired at global route in this build); 32
  endpoints that the banks' tied `ar_entry` bits leave untimed (the RTL
  after freeze sizes the entry field to `FILL_ENTRIES`, so those bits are
  gone; no top has been built from it); the partitions' abstracts that the
  top was placed with differ from the routed ones; 855 router violations at the north
  pins; clock skew and slew at `u_axi`; DRC (60,089 markers in the 40 of 329
  windows checked before it was stopped for time). Sign-off's LVS of the top
  needs more than the machine's 47 GB (its process reached 49.0 GB alone),
  so it stays open as a 'tool:' row. A tree for each strip and hold repair
  at global route are in the top's flow for its next build (trial run 44:
  hold -24.5 ps and setup -234.5 ps after global route, against -83.3 and
  -378.5 ps in run 39); see
  [runs/12_clock_branches.rst](runs/12_clock_branches.rst).
- Flat timing across the hierarchy fails (run 49), and reads 16 lines of
  SPEF warnings in which the bank's `ctx_valid` port net does not join the
  top's. The IR-drop share per level and the two ECOs are open.
- Setup after the bank's clock tree: the bank's `rls_data` and `evt_desc`
  inputs each fanned out to eight (four) gated entries instead of one flop
  beside the pin. The RTL now has a port register on every `evt_*` and
  `rls_*` pin bit (a change after freeze, specification, "Partition
  interfaces"); no bank has been built from it yet.

Known weaknesses:

- The sustained rate of 1,000 per 1,000 cycles holds for the bench's
  configured seed after a lead-in of 2,000 dispatches. Over seeds 1 to 30 of
  the same workload, seeds 7, 8, 9, 18 and 28 lose dispatch slots between
  cycles 2,400 and 4,900, so the rate is not one per cycle for every spread
  of flows over the banks.
- The W path that the top pulls from the banks carries about four beats in
  seven cycles, and no run measures eviction bandwidth.
- Banks 1 and 3 were planned mirrored so that each pair's context pins meet
  over their channel. A mirrored bank's M3 pins stand half a track off the
  top's grid and the router could not reach them, so every bank is upright
  and the context paths of banks 0 and 1 (2 and 3) meet in the north strip
  instead.
- The top has no cell beside the partitions outside the west strip: with the
  partitions on M1 to M6 and M7 running north to south only, a net between
  two channels can only go round through a strip.
- The top is placed on the partitions' placed abstracts and views, and
  routed on the routed hand-off views; sign-off's `macros` check finds the
  two abstracts differ (obstructions).
- A hold repair on the routed database (`flow/scripts/eco_hold.tcl`) mends
  hold in its trial but its detailed route then takes up the whole top
  again, so no level uses it yet.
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
