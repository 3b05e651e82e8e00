{
  "top": "ncs",
  "files": [
    "rtl/ncs_reset_seen.sv",
    "rtl/ncs_sync.sv",
    "rtl/ncs_clock_gate.sv",
    "rtl/ncs_gated_register.sv",
    "rtl/ncs_priority_encoder.sv",
    "rtl/ncs_population_count.sv",
    "rtl/ncs_sram_256x128.sv",
    "rtl/ncs_sram_64x256.sv",
    "rtl/ncs_through_bus.sv",
    "rtl/ncs_regs_port.sv",
    "rtl/ncs_regs_core.sv",
    "rtl/ncs_regs.sv",
    "rtl/ncs_allocator.sv",
    "rtl/ncs_version_table.sv",
    "rtl/ncs_commit.sv",
    "rtl/ncs_pointer_map.sv",
    "rtl/ncs_state_pool.sv",
    "rtl/ncs_write.sv",
    "rtl/ncs_query.sv",
    "rtl/ncs_line_buffer.sv",
    "rtl/ncs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ncs_tb",
    "files": [
      "tb/ncs_model.sv",
      "tb/ncs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=nested",
      "+test=backpressure +seed=3",
      "+test=advance",
      "+test=errors",
      "+test=capacity",
      "+test=registers",
      "+test=resets +seed=4",
      "+test=power_up",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ncs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ncs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": 13071
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}