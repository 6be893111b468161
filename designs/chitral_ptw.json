{
  "top": "chitral_ptw",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_sram_256x128.sv",
    "rtl/ptw_sram_128x64.sv",
    "rtl/ptw_hash.sv",
    "rtl/ptw_lookup.sv",
    "rtl/ptw_arbiter.sv",
    "rtl/ptw_walker.sv",
    "rtl/ptw_read_request.sv",
    "rtl/ptw_walker_pool.sv",
    "rtl/ptw_walk_cache.sv",
    "rtl/ptw_miss_buffer.sv",
    "rtl/ptw_slot_scheduler.sv",
    "rtl/ptw_completion.sv",
    "rtl/ptw_invalidate.sv",
    "rtl/ptw_config_control.sv",
    "rtl/ptw_slice.sv",
    "rtl/ptw_sync.sv",
    "rtl/ptw_reset_sync.sv",
    "rtl/ptw_read_arbiter.sv",
    "rtl/ptw_read_return.sv",
    "rtl/ptw_invalidate_broadcast.sv",
    "rtl/ptw_config.sv",
    "rtl/ptw_event_counters.sv",
    "rtl/ptw_registers.sv",
    "rtl/ptw_register_bridge.sv",
    "rtl/chitral_ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chitral_ptw_tb",
    "files": [
      "tb/ptw_tb_fault_pkg.sv",
      "tb/ptw_tb_model.sv",
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_tb_read_memory.sv",
      "tb/ptw_tb_root_port.sv",
      "tb/chitral_ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=review +seed=3",
      "+test=corners +seed=4",
      "+test=faults +seed=5",
      "+test=invalidate +seed=6 +also=overlap",
      "+test=config +seed=7 +also=applied",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=sets +seed=10 +also=lru,victim",
      "+test=entries +seed=11",
      "+test=walkers +seed=12 +also=modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ptw_tb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "ptw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chitral_ptw.tcl",
    "sdc": [
      "constraints/chitral_ptw.sdc"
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
