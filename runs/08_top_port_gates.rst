Port gates at the top's outputs
===============================

The top's only miss after run 21 was ``dsp_valid`` (-0.6 ps at SS), gated by
the shared reset signal of ``u_reset_sync`` through an ``OR3x4`` and an
``INVx1`` that drove the wire to the north pins:

::

    u_reset_sync.reset_logic$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     69.4
    _15845_/Y (OR3x4_ASAP7_75t_L)                               174.3
    place9779/Y (BUFx12f_ASAP7_75t_L)                           253.9
    _15846_/Y (INVx1_ASAP7_75t_L)                               434.8
    output14213/Y (BUFx2_ASAP7_75t_L)                           500.4
    dsp_valid (out)                                             501.6   slack -0.6

The partitions had the same fault before they got their port gates. The top
still ANDed ``reset_port`` into every valid and ready, so one net from the
synchroniser at the west edge reached gates at the north, south and west pins.

Fix
---

Every valid and ready output of the top now has its own ``acs_port_gate``, as
in the bank and the order partition. The gate flop is set by the reset pin at
once and loads ``port_release``, so it opens at the same edge as the
synchronous reset releases. Its output is the same as ``reset_port`` in every
cycle, and the ports behave exactly as before.

==================  ========================================  ====================
Pin                 Gate instance                             Value behind it
==================  ========================================  ====================
``ing_ready``       ``u_ingress.u_ing_ready_gate``            ``ready``
``dsp_valid``       ``u_crossbar.u_dsp_valid_gate``           ``port_valid``
``rel_ready``       ``u_release.u_rel_ready_gate``            ``ready``
``axi_arvalid``     ``u_axi.u_read.u_valid_gate``             ``out_valid``
``axi_awvalid``     ``u_axi.u_write.u_valid_gate``            ``out_valid``
``axi_wvalid``      ``u_axi.u_axi_wvalid_gate``               ``w_out_valid``
``axi_rready``      ``u_axi.u_axi_rready_gate``               constant 1
``axi_bready``      ``u_axi.u_axi_bready_gate``               constant 1
``ring_out_valid``  ``u_registers.u_ring_out_valid_gate``     ``return_port_valid``
==================  ========================================  ====================

``ring_out_valid`` is on ``ring_clk`` and takes the ring synchroniser's
release. ``dsp_unlocked`` and ``dsp_error`` are ANDed with the gated
``dsp_valid`` as before. ``reset_port`` is still used at the top, but only on
the ``dsp_credit`` input on its way to the order partition.

In the synthesised netlist ``dsp_valid`` is now the port flop's ``QN``, an
``OR2`` with the inverted gate flop, a buffer and an inverter, so the port
trace of the placement stage recognises the gate and takes the gate flop
along. ``axi_rready`` and ``axi_bready`` are driven by their gate flops
directly. The trace does not recognise a gate flop as a port flop, so those two
flops are left where the placer puts them, as their gating was before.

Results
-------

``signoff run signoff/acs.toml --only lock,design,bench,coverage,mutants -j 4``
and the project's four-state check, before and after the change:

==========================  =====================  =====================
Check                       Before (run 21 RTL)    After
==========================  =====================  =====================
Bench runs                  12 of 12 pass          12 of 12 pass
Coverage, lines             pass                   1,021 of 1,021
Coverage, branches          pass                   385 of 385
Mutants, all                26 of 30               26 of 30
Mutants, control            16 of 20               16 of 20
Four-state check            pass                   pass, 0 unknown outputs
Synthesised cells (top)     18,810                 18,913
Synthesised area (top)      3,088.3 um2            3,091.4 um2
``DFFASRHQNx1`` at the top  4                      13
==========================  =====================  =====================

The bench figures are unchanged (``dispatch_per_kcycle`` 1,000,
``hit_latency_cycles`` 9, two-beat 500). Four-state:

::

    FOURSTATE PASS: 2211 core and 260 ring cycles checked, 0 unknown outputs

The nine gate flops add 3.4 um2, and the area grew by 3.2 um2. The other 94
cells come from a different mapping of the same logic. We synthesised the
previous RTL again with the same four threads and got 18,810 cells, so the
difference is not caused by the thread count.

One of the four survivors of the whole draw is at the bank's ``init_done``
gate (``SETN`` of ``u_bank3.u_loop.u_init_done_gate.u_gate`` stuck at 1).
Without its asynchronous set that gate closes one edge late, while the top is
in reset too, so no output sees it. The totals have not changed.

Not run
-------

Placement and timing of the top were not run again, so the slack of
``dsp_valid`` is not yet measured. Placement needs the top's own flow folder,
and another run is using it. The delay from the reset pin through a gate
flop's set to a gated output (the project's ``reset_assertion_ports`` row) is
not measured at the top either.
