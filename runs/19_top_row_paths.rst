The top's paths across the partition row (runs 118 and 119)
============================================================

Run 107 took the top to global route on run 100's routed bank with no
overflow, but three groups of the top's own paths stayed about 200 ps short
of setup at SS:

.. code-block:: text

   8   -230.1  u_release.port_beat[*] -> u_registers.releases[*]   (across the partition row)
   1   -196.7  axi_wready -> u_axi.u_w_gate.u_cell
   7   -184.5  u_ingress.skid_valid -> u_bank3 (event pins)

Each carried a long wire and a long piece of logic in one cycle.

RELEASES
--------

``release_taken`` is made in the release unit under the north pins, and the
32-bit counter sits in the ring head's register block on the other side of
the row. About 450 ps of the path was wire and repeaters and about 550 ps the
counter's carry chain. The pulse is now registered beside the counter before
the add, so the wire ends at a flop and the chain starts from one.
``RELEASES`` counts one cycle after the last beat leaves the port register,
which no ring read can show.

W output register
-----------------

``axi_wready`` reached the W register's clock gate through NOR2, AO21 and INV
after an input buffer that drove 26.8 fF at 218 ps of slew, because the pin
also fed the beat queue's state. The enable is now ``w_empty | axi_wready``,
with ``w_empty`` a flop of its own. The register then also loads when no beat
waits at the head, with ``axi_wvalid`` low and the data unused, which AXI
allows. Registering ``axi_wready`` itself would halve the beat rate, because
the register must load the next beat at the edge at which the slave takes
the current one.

Ingress, not taken
------------------

A rework that keeps a copy of the ingress register, the skid place and an
oldest-event flag in each bank's lane beside its queue, with the hash taken
at the pins, was written on branch ``top-rtl`` and passed the bench,
coverage and mutants there. It is not in the RTL: it drops the register next
to the ``ing_valid`` and ``ing_desc`` pins that the floorplan keeps for every
port, and its lanes trade summary signals across the strip. A lane copy
behind a register at the pins costs a cycle of hit latency (10 against the
limit of 10), and either way the floorplan and the design review would need
to take it first. The skid flag's path into bank 3 stays open.

Function (run 118)
------------------

``signoff run signoff/acs.toml --only lock,design,bench,coverage,mutants -j 4``
on the RTL with both changes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     4 of 4 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 656 s
   figures: bench_dispatch_per_kcycle=1000 bench_workload_bubbles=0 ... bench_hit_latency_cycles=9 ... bench_two_beat_dispatch_per_kcycle=500

The mutants' survivors are the ones that runs/13_bench_after_rtl_changes.rst
explains, none in a changed file. The top synthesises to 19,065 cells
(3,081 um2), against 18,756 before.

Global route on the new RTL (run 119)
-------------------------------------

``make flow-top`` and ``make groute-top`` (8 threads) on that RTL, with run
116's bank views and run 56's order partition. The bank's views were written
again by run 122 while the top's tree stage ran; only two flops' threshold
flavours differ between them. Detailed placement ended at +22.6 ps. The tree
left the partitions 42 to 70 ps after the top's registers at SS (880.3 ps)
and 25 to 33 ps at FF (481.6 ps), as in run 107. The global route had no
overflow (50.0 min), and its repair fixed 1,296 slew violations with 1,076
buffers but added only 5 hold buffers for 1,692 endpoints. Worst functional
setup at SS after the repair, and hold at FF:

.. code-block:: text

   -246.6  u_ingress.skid_valid -> u_bank3 (event pins)
   -177.4  u_ingress.skid_valid -> u_ingress.g_bank[*].u_queue.g_entry[*].u_gate.u_cell
   -171.5  axi_wready -> u_axi.u_w_gate.u_cell
    -96.8  axi_wready -> u_axi.claimed[*]
   hold at FF -57.8 ps

=====================================  ===========  ===========
Path group, setup at SS                Run 107      Run 119
=====================================  ===========  ===========
release port to ``RELEASES``           -230.1 ps    met
``axi_wready`` to the W clock gate     -196.7 ps    -171.5 ps
skid flag to bank 3's event pins       -184.5 ps    -246.6 ps
skid flag to the entry clock gates     -107.2 ps    -177.4 ps
=====================================  ===========  ===========

The release path is gone. The W gate's enable still sits behind 466 ps of
buffering and inversion from the south pins, because the gate is clocked
from the early clock-gate branch, 244 ps before the register that the port
budget counts from, and the gate's own setup at SS is 69.5 ps. The skid
flag's paths got worse with the placement. Neither the remaining paths nor
the hold repair were taken further, and the top was not routed in detail.
