{
  "top": "acs_order",
  "files": [
    "rtl/acs_pkg.sv",
    "rtl/acs_list_ram.sv",
    "rtl/acs_clock_gate.sv",
    "rtl/acs_reset_sync.sv",
    "rtl/acs_port_gate.sv",
    "rtl/acs_sync.sv",
    "rtl/acs_ring_node.sv",
    "rtl/acs_order.sv",
    "rtl/acs_order_arbiter.sv",
    "rtl/acs_order_channel.sv",
    "rtl/acs_order_lists.sv",
    "rtl/acs_order_registers.sv",
    "rtl/acs_order_replay.sv",
    "rtl/acs_order_round_robin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acs_tb",
    "files": [
      "rtl/acs_line_ram.sv",
      "rtl/acs_tag_ram.sv",
      "rtl/acs_bank.sv",
      "rtl/acs_bank_buffer.sv",
      "rtl/acs_bank_port_buffer.sv",
      "rtl/acs_bank_context.sv",
      "rtl/acs_bank_fill.sv",
      "rtl/acs_bank_loop.sv",
      "rtl/acs_bank_registers.sv",
      "rtl/acs_bank_release.sv",
      "rtl/acs_bank_slots.sv",
      "rtl/acs_top_axi.sv",
      "rtl/acs_top_crossbar.sv",
      "rtl/acs_top_event_queue.sv",
      "rtl/acs_top_ingress.sv",
      "rtl/acs_top_registers.sv",
      "rtl/acs_top_release.sv",
      "rtl/acs_top_request.sv",
      "rtl/acs.sv",
      "tb/acs_tb_pkg.sv",
      "tb/acs_tb_cluster.sv",
      "tb/acs_tb_memory.sv",
      "tb/acs_tb_queue_manager.sv",
      "tb/acs_tb_ring_master.sv",
      "tb/acs_tb_scoreboard.sv",
      "tb/acs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_beat",
      "+test=directed",
      "+test=exhaust",
      "+test=credits",
      "+test=contention",
      "+test=ring",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ring"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_order"
  },
  "spec": "doc/specification.rst",
  "model": "model/acs_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acs_order/config.mk",
    "sdc": [
      "constraints/acs_order.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
