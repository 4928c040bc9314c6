{
  "top": "oit_tile",
  "files": [
    "rtl/oit_pkg.sv",
    "rtl/oit_clock_gate.sv",
    "rtl/oit_over.sv",
    "rtl/oit_insert.sv",
    "rtl/oit_slot.sv",
    "rtl/oit_blend.sv",
    "rtl/oit_pixel_fifo.sv",
    "rtl/oit_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.87,
      "target_ns": 0.87
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oit_top_tb",
    "files": [
      "rtl/oit_sync.sv",
      "rtl/oit_reset_sync.sv",
      "rtl/oit_node_bank.sv",
      "rtl/oit_head_table.sv",
      "rtl/oit_append.sv",
      "rtl/oit_walker.sv",
      "rtl/oit_lane.sv",
      "rtl/oit_march.sv",
      "rtl/oit_bist.sv",
      "rtl/oit_port_register.sv",
      "rtl/oit_control.sv",
      "rtl/oit_register_port.sv",
      "rtl/oit_registers.sv",
      "rtl/oit_pixel_arbiter.sv",
      "rtl/oit_top.sv",
      "tb/models/oit_memory_fault_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/oit_ref_pkg.sv",
      "tb/oit_stimulus_pkg.sv",
      "tb/oit_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_tile",
    "plusargs": [
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fullbank",
      "+test=registers",
      "+test=bist",
      "+test=bist_status",
      "+test=resets",
      "+test=ties",
      "+test=merges",
      "+test=refusals",
      "+test=races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oit_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/oit_tile/config.mk",
    "sdc": [
      "constraints/oit_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
