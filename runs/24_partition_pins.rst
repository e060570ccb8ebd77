Slew at the partitions' pins, releases and the top's ECO revision (runs 175 to 192)
===================================================================================

Release runs of the partitions (runs 175, 176, 182 and 183)
-----------------------------------------------------------

``signoff run --release`` on the signed-off partitions of both revisions,
four threads each, with the partitions' flows, builds and configurations
of commit ``a6212bb`` (runs 182 and 183 started with the working tree of
``d265f43`` and later, which changes none of them): nothing is pending at
these levels, and the record check compares the figures with
those recorded in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS acs_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults   (run 175, 15.4 min)
   SIGNOFF PASS acs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults    (run 176, 24.3 min)
   SIGNOFF PASS acs_order_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults              (run 182, 17.0 min)
   SIGNOFF PASS acs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults               (run 183, 26.6 min)

The top's ECO revision on run 170's layout (run 177)
----------------------------------------------------

``make eco-top`` synthesises the top from the ECO revision's sources, writes
the base top's netlist from its routed database and compares the two cones
by cones (``flow/eco/cones.py``):

.. code-block:: text

   registers: 6390 in the database, 6367 in the new netlist, 6367 matched, 0 new
   changed sinks: 0
   rectification points: 0

Neither ECO changes the top's own logic, so the ECO revision's top is the
base top's routed database, with a GDS that merges the ECO partitions
(``eco-top-copy``). Its ``[frozen]`` table starts from the base top, and
sign-off's frozen check stopped at once with ``frozen.start is the final
layout itself`` (run 184, a whole run stopped after two minutes so that
the pending list could name the item before the run read it). The check
cannot compare a database with an equal copy of itself, so the item stands
in the pending list with a reason that starts with ``tool:``, and
``make check-eco-top-unchanged`` stands in: it compares the two databases
and DEF byte for byte (run 186: equal), and fails where they differ (run
186, with the base taken from run 181's changed database: ``differ: byte
115644``). The 23 registers that only the database holds are the
flow's own (spare and port registers of the layout), which the new netlist
does not name; none of them is a changed sink.

The ECO revision's mutants (runs 187 and 188)
---------------------------------------------

The whole ``signoff run`` of ``acs_eco`` at the working tree of commit
``d265f43`` with the pending row above (run 187) passed lock, size,
structure, equivalence, design, bench, RTL, coverage, gate simulation,
placement, crossings, power and grid, and failed the mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
         survivor 9 (all): acs_bank_loop.sv:371: u_bank2.u_loop.free[0] stuck at 0 in
                           '~valid[0] | ~valid[1] | free[0]', in the logic of u_bank2.u_loop.victim_any

It was stopped there, after 30 minutes. The draw follows the design, and
ECO 1's lines in the bank's tag loop moved its ninth mutant onto the
victim test of a miss; the base's draw (run 171) caught its ninth and
passed with 26 of 30. With way 0 free and way 1 locked, that mutant finds
no victim and holds the miss until way 1 is released. No test had a miss
on such a set while way 1's holder stayed unreleased, so the bench's
directed run gains one, in every bank: way 0 filled and released, way 1
filled and held, then a miss, which must dispatch within 400 cycles into
way 0 before way 1's holder is released. Run 188, Verilator as sign-off
builds the bench, ``+test=directed`` on the ECO revision's sources:

.. code-block:: text

   unchanged sources                         BENCH PASS, 16,606 cycles, 0.43 s
   victim_any without free[0], every bank    a miss on a full set with way 0 free and way 1 locked:
                                             359 of 360 dispatches after 400 cycles, 1 events waiting, 1 locks held
   victim_any without free[0], bank 2 only   the same miss fails in bank 2: 365 of 366 dispatches after 400 cycles

The other four survivors of the draw (2, 4, 16 and 25) survived the base's
draw of run 171 too and have no test yet: the order lists' single-entry
read (``acs_order_lists.sv:191``), the context entry's valid flag for
``position + stage_valid`` (``acs_bank_context.sv``), the order
partition's credit return while its port is in reset (``acs_order.sv:99``)
and bank 3's asynchronous set of its ``init_done`` gate flop at reset
(``acs_port_gate.sv:19``).

The ECO revision's whole run after the new test (run 189)
---------------------------------------------------------

``signoff run signoff/acs_eco.toml -j 12 --record`` at commit ``6f5fb87``,
after ``make eco-design-acs`` had taken the new bench into the ECO
revision's design description. The log read last showed lock, size,
structure, equivalence, design, bench, RTL, coverage, gate simulation,
crossings, mutants (2 of 2 items), grid, placement, electrical, slack and
corners passed, with routing, macros, IR drop, DRC, LVS and the levels
still running. The machine was then shut down, which ended the run: it
recorded no result, and the top's ECO revision stays without a sign-off
result. A later run has to build the base top again first, since the build
folder went with the machine.

Slew at the partitions' pins (runs 178 and 179)
-----------------------------------------------

Flat timing's one setup miss on run 170's layout (run 173, -12.9 ps from
``u_ingress.g_bank[3].u_queue.count[1]`` into bank 3's ``port_data[53]``)
was read again in the closure stage's session, the one that matches
sign-off (``SIGNOFF_MODE=1``, SS alone, the routed partitions' views):
there the path has +105.6 ps. The two readings part at the bank's pin:

.. code-block:: text

   sign-off's reading   place8446/Y (BUFx5) 1,546.4 ps  ->  u_bank3/evt_desc[53]  slew 584.6 ps, arrival 1,740.6 ps
                        library setup time at the pin (the bank's model)  -202.5 ps
   flat timing          place8446/Y (BUFx5) 1,546.4 ps  ->  u_bank3/hold11807/Y (BUFx2) 316.0 ps  ->  port_data[53]/D 1,929.9 ps

The model's setup at the pin is one figure, taken at a fast edge, and its
input pins carry no slew limit. The bank's hold buffer behind the pin,
driven by a 584.6 ps edge, takes 316.0 ps with the wire before it, which the
model does not see. The same read over every partition input pin gave 2,077
pins over 320 ps and 1,044 over 500 ps, up to 1,117.6 ps
(``u_bank0/rpl_desc[2]``), on 663 nets: the AXI read data fanned out to all
four banks (853 pins), the release data and mask, the replay descriptors of
the order partition to the four banks, and the order partition's list
descriptors. Sign-off's slew check and the flow's repair read the kit's
limit on standard cells' pins, and so neither saw them.

Flat timing now reads the slew at every pin of the flat design against the
kit cells' own limit (``scripts/flat/flat.tcl``). On run 170's layout
(run 178, ``func`` at SS only):

.. code-block:: text

   FLAT FAIL: func_slow: 2269 pins over the slew limit, worst u_bank0/hold10123/A 1141.8 ps of 320, u_bank0/hold10174/A 1120.9 ps of 320, u_bank0/hold10166/A 1112.5 ps of 320
   FLAT FAIL: func_slow: setup slack -12.9 ps, 2 failing endpoints

Its self-test case ``flat_slew_tight`` (a 100 ps limit on every pin) is
rejected as it must be (run 179).

Repeaters into the partitions' pins (runs 180 and 181)
------------------------------------------------------

A new stage after the ECO stage, ``16_pins`` (``flow/acs/pin_slew.tcl``),
gives the partitions' views a limit of 250 ps on every pin in copies of its
own, picks the nets whose partition pins are over 250 ps in the routed
parasitics, and lets the resizer repair those nets only (every other net is
held, and a standing driver that it sizes up takes its old cell back), with
no wire over 100 um. The new buffers are legalised with every other cell
held and their nets routed on their guides, every other wire staying. The
limit leaves room for the wire inside the partition to its first cell,
which flat timing judges against 320 ps.

The stage stopped at the global route on run 170's ``16_fix`` database
(run 180, a trial outside make):

.. code-block:: text

   routed, before: 3215 partition input pins, 2425 over 250 ps, worst 1117.6 ps at u_bank0/rpl_desc[2]
   932 nets to repair
   RSZ: 869 slew violations, 882 long wires, 2354 buffers inserted in 882 nets
   legalised: average displacement 0.3 um, max 18.3 um
   global route: 3215 partition input pins, 0 over 250 ps, worst 238.2 ps at u_bank0/r_data[42]

The whole chain with the stage (run 181, ``make route-top`` with the stage
in it, on run 170's stages up to ``16_fix``):

.. code-block:: text

   16_pins   as run 180; 3,286 nets routed again, router violations by pass
             54,029, 4,046, 2,546, 723, 397, 221, 179, 131, 90, 50, 34                90.1 min
   16_close  before: setup -7.68 ps; hold at FF -13.2 ps at 20 endpoints
             13 clock buffers swapped for 4 clock pins over 57 ps at TT; one new hold
             miss at FF (-11.4 ps), so those swaps were undone
             after 638 swaps (1,121 SLVT of 43,167 cells): setup +37.38 ps,
             hold at FF -3.8 ps at 7 endpoints, 4 clock pins over 60 ps at TT
             (60.6 to 64.5 ps, under clk_split_2 and clk_split_4)                   10.7 min

Setup gains 15.7 ps over run 170's closure, as the long wires into the
partitions are gone. Three things keep this layout from sign-off:

- 34 router violations (8 shorts, 8 spacing, 13 end-of-line keep-out, 4
  end-of-line spacing, one cut spacing) in two spots of the north strip, at
  about x = 159 to 161 um, y = 284 to 287 um and x = 305 to 306 um,
  y = 278 to 280 um, where the new buffers of the release data stand close
  together. The stage's route ends after its eleventh pass and does not
  check the count it leaves.
- Hold at FF misses by up to 3.8 ps at 7 endpoints: four scan links (two
  crossbar registers, ``u_ingress.skid_desc[57]`` and
  ``u_ingress.port_desc[34]``) and three data inputs (``port_desc[61]``,
  ``port_desc[52]`` and ``u_axi.u_read.stage_valid``), all on cells that are RVT already or whose setup gives nothing, so the
  closure stage's slower swaps cannot take them. Run 170's closure met them
  at +0.4 ps; the 3,286 nets routed again changed their neighbours'
  coupling.
- The closure's clock swaps for 4 clock pins at TT were undone for a new
  hold miss, so the clock-pin slew at TT fails.

A follow-up stage, ``16_pins_route`` (``flow/acs/pin_route.tcl``), takes
the wires off every signal net that the router's report names (26 nets)
and routes them again on new guides, repeating on its own report; its trial
on run 181's ``16_pins`` database was stopped in its first route to free
the machine for the top's ECO sign-off, so it has no result. The hold
misses and the clock-pin slew would need hold buffers in front of the 7
endpoints ahead of the closure, as ``flow/acs/clock_fix.tcl`` does for run
163's. Each further round costs about 50 minutes of route and closure and
then the top's whole sign-off in both revisions, about two hours more, which
this record's session did not have.

The top's signed-off layout therefore stays run 170's: its stages
``16_close``, ``17_final`` and ``18_gds`` were put back from a copy taken
before run 181 (``17_final.odb`` has the same SHA-256 as run 171's input,
``83964796...``), and ``make route-top`` reads them as up to date. Both new
stages stay in the flow behind ``PIN_SLEW=1`` (``make route-top PIN_SLEW=1``
repeats run 181 and goes on into ``16_pins_route``), and flat timing's slew
check stays failing on the signed-off layout.

Flat timing of both revisions (runs 185 and 190)
------------------------------------------------

``make check-flat`` on the signed-off layouts (run 190, commit ``6f5fb87``:
top of run 170, bank of run 122, order partition of run 56) and
``make check-flat-eco`` on the ECO revision's levels (run 185: the same top,
ECO 1's bank of run 127's ECO build, ECO 2's order partition of run 153),
with the slew check of this record:

.. code-block:: text

   base  func slow:  setup -12.9 ps (2 endpoints), hold 11.4 ps, pins over the slew limit 2269, FAIL
         func fast:  setup 281.0 ps, hold 0.4 ps, pins over the slew limit 1592, FAIL
         shift slow: setup 68.7 ps, hold 11.4 ps, pins over the slew limit 2269, FAIL
         shift fast: setup 510.5 ps, hold 0.4 ps, pins over the slew limit 1592, FAIL
   ECO   func slow:  setup -13.2 ps (2 endpoints), hold 11.4 ps, pins over the slew limit 2266, FAIL
         func fast:  setup 281.6 ps, hold 0.4 ps, pins over the slew limit 1590, FAIL
         shift slow: setup 60.7 ps, hold 11.4 ps, pins over the slew limit 2266, FAIL
         shift fast: setup 504.4 ps, hold 0.4 ps, pins over the slew limit 1590, FAIL

Every port net is joined and every driver annotated in all eight sessions.
Setup and hold are as in run 173; the slew misses are the partitions'
first cells behind the top's long nets, worst ``u_bank0/hold10123/A`` at
1,141.8 ps (SS) and ``u_bank0/hold11418/A`` at 1,009.6 ps (FF).

Hand-off views of the top (runs 191 and 192)
--------------------------------------------

``make handoff REVISION=base HANDOFF_LEVELS=acs HANDOFF_THREADS=2`` (run
191) and the same with ``REVISION=eco`` (run 192), at commit ``6f5fb87``:
LEF and netlist, SPEF and Liberty at SS, TT and FF (one corner per
session), both modes' SDC and the GDS with the partitions' layout merged
in, each corner in 1.5 minutes. The clocks' arrival that the sessions
report (mean over the top's 5,987 ``clk`` registers, and at the
partitions' pins):

.. code-block:: text

   base  SS  registers clk 703.7 / 785.7 / 858.5 ps, ring_clk 496.3 / 501.7 / 529.2 ps
             pins clk: u_bank0 491.2, u_bank1 502.9, u_order 577.5, u_bank2 514.4, u_bank3 488.0 ps
         TT  registers clk 533.3 / 603.5 / 662.5 ps
         FF  registers clk 438.9 / 504.1 / 555.9 ps
             pins clk: u_bank0 308.2, u_bank1 315.8, u_order 361.4, u_bank2 322.6, u_bank3 308.3 ps
   ECO   the same within 0.1 ps (u_bank1/ring_clk 395.5 ps at SS, u_order/clk 577.6 and 361.5 ps)

The integration notes take these figures.
