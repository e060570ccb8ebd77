The partitions rebuilt from the checkout on a new machine (runs 193 to 198)
===========================================================================

The machine that had built every level was replaced, and its build folder
went with it. This record covers the rebuild from the committed files of
commit ``6f5fb87`` and later, which change no flow, constraint or RTL of
the base revision, on a new machine of the same kind (15 cores, 47 GB,
``signoff`` 1.6d, the same OpenROAD and Yosys).

``make -j2 route-all`` (run 193)
--------------------------------

``build/`` was made a link to an empty folder under ``/var/cache``, and
``make -j2 route-all`` started at 03:09 with both partitions side by side,
the bank on 8 threads and the order partition on 4, as the flow pins them.
The order partition reached its hand-off views at 04:57 and the bank at
06:07; the bank's detailed route took 61.6 minutes, and its hold ECO on the
routed database, with its own detailed route, most of the rest. The top's
stages then started on the rebuilt views, at a lower priority than the
runs below.

The global routes read as they did when the layouts were first built:
the order partition -20.48 ps with no overflow (run 56: -20.5 ps), the bank
-3.14 ps with no overflow (run 116: -3.1 ps).

Release runs on the rebuilt partitions (runs 194 and 195)
---------------------------------------------------------

``signoff run --release`` on each rebuilt partition, three and four jobs,
beside the rebuild. ``--release`` includes the record check, which compares
every figure with those recorded in ``runs/signoff.csv`` from the layouts of
runs 56 and 122:

.. code-block:: text

   SIGNOFF PASS acs_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults   (run 194)
     record 22 of 22 items passed; setup_slack_ns=0.008909 hold_slack_ns=0.002486 wire_length_um=1.7011e+05
     cell_area_um2=3586 power_mw=23.093 synth_cells=22156 timed_endpoints=19844
   SIGNOFF PASS acs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults    (run 195)
     record 22 of 22 items passed; setup_slack_ns=0.013216 hold_slack_ns=0.003832 wire_length_um=4.3793e+05
     cell_area_um2=6236.6 power_mw=41.457 synth_cells=31553 timed_endpoints=39356

Every figure is the one recorded for the signed-off layouts, to the last
digit that the record keeps: at a fixed thread count the flow repeats its
layouts on another machine.

The top on the rebuilt views (run 193)
--------------------------------------

The same ``make -j2 route-all`` went on into the top, at a lower priority
than the partitions' runs, with the top's 12 threads. Its stages up to the
clock tree read as the record of run 155 gives them: setup +48.96 ps after
the placement repair, and the tree's arrivals at SS to the tenth of a ps
(top registers 861.9 ps, 778.7 to 954.4 ps; partitions 898.2 to 922.4 ps),
with -2.95 ps of hold after its repair. Its global route does not read as
run 159's, the global route under run 170's signed-off layout:

.. code-block:: text

                 usage     overflow   worst setup   worst hold   (flow's reading, with its margins)
   run 159       16.29%    0          +6.09 ps      -57.96 ps
   run 193       16.30%    0          +26.69 ps     -51.78 ps

None of the global route's inputs in the checkout changed between run
159's commit ``2f91164`` and this one: its script, settings, constraints
and thread count are the same, and the stages before it repeat. The
partitions' views that it reads are rebuilt from layouts whose sign-off
figures repeat to the last digit (runs 194 and 195), but their Liberty
files cannot be compared with the ones that run 159 read, which went with
the old machine. The cause was not found in this session. The rebuilt top
is therefore not known to be run 170's layout. Its detailed route ended
its first pass with 25,402 violations (run 160: 25,089) and was stopped
there, since its route, hold ECO, closure and a whole sign-off of its own
would not have ended within the session.

The ECO revision's partitions (runs 196 to 198)
-----------------------------------------------

``make eco-sources eco-order`` once the order partition had its views, and
``make eco-bank`` once the bank had, on 4 and 8 threads (run 196). ECO 2's
route stopped once with DRT-1231 on a pin that the change does not touch
(``u_registers.u_node.mirror_values[248]``) and started again with that
net's wires removed, as the flow does. Then
``signoff run --release`` on each, after ``make eco-design-acs_order`` and
``eco-design-acs_bank``:

.. code-block:: text

   SIGNOFF PASS acs_order_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (run 197)
     record 23 of 23 items passed; setup_slack_ns=0.008744 hold_slack_ns=0.002428 wire_length_um=1.7563e+05
     cell_area_um2=3608.9 power_mw=23.122 eco_cells_changed=280
   SIGNOFF PASS acs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults    (run 198)
     record 23 of 23 items passed; setup_slack_ns=0.013857 hold_slack_ns=0.003791 wire_length_um=4.3857e+05
     cell_area_um2=6239.3 power_mw=41.464 eco_cells_changed=32

Both ECO layouts repeat those of runs 153 and 127 in every recorded figure.

The top's ECO revision
----------------------

Its sign-off needs the base top's routed database, which the rebuild did not
reach in this session, so neither its whole run nor the frozen check that
stands as a pending 'tool:' row (run 184) could be run again.
