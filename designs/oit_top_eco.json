{
  "top": "oit_top",
  "files": [
    "build/oit_top_eco/src/rtl/oit_pkg.sv",
    "build/oit_top_eco/src/rtl/oit_clock_gate.sv",
    "build/oit_top_eco/src/rtl/oit_over.sv",
    "build/oit_top_eco/src/rtl/oit_insert.sv",
    "build/oit_top_eco/src/rtl/oit_slot.sv",
    "build/oit_top_eco/src/rtl/oit_blend.sv",
    "build/oit_top_eco/src/rtl/oit_pixel_fifo.sv",
    "build/oit_top_eco/src/rtl/oit_tile.sv",
    "build/oit_top_eco/src/rtl/oit_sync.sv",
    "build/oit_top_eco/src/rtl/oit_reset_sync.sv",
    "build/oit_top_eco/src/rtl/oit_node_bank.sv",
    "build/oit_top_eco/src/rtl/oit_head_table.sv",
    "build/oit_top_eco/src/rtl/oit_append.sv",
    "build/oit_top_eco/src/rtl/oit_walker.sv",
    "build/oit_top_eco/src/rtl/oit_lane.sv",
    "build/oit_top_eco/src/rtl/oit_march.sv",
    "build/oit_top_eco/src/rtl/oit_bist.sv",
    "build/oit_top_eco/src/rtl/oit_port_register.sv",
    "build/oit_top_eco/src/rtl/oit_control.sv",
    "build/oit_top_eco/src/rtl/oit_register_port.sv",
    "build/oit_top_eco/src/rtl/oit_registers.sv",
    "build/oit_top_eco/src/rtl/oit_pixel_arbiter.sv",
    "build/oit_top_eco/src/rtl/oit_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oit_top_tb",
    "files": [
      "build/oit_top_eco/src/tb/models/oit_memory_fault_pkg.sv",
      "build/oit_top_eco/src/tb/models/fakeram_256x64.sv",
      "build/oit_top_eco/src/tb/models/fakeregfile_32x46.sv",
      "build/oit_top_eco/src/tb/oit_ref_pkg.sv",
      "build/oit_top_eco/src/tb/oit_stimulus_pkg.sv",
      "build/oit_top_eco/src/tb/oit_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "model": "build/oit_top_eco/src/tb/oit_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "oit_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/config.mk",
    "sdc": [
      "constraints/oit_top_func.sdc"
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
