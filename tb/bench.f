-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
rtl/ptw_pkg.sv
rtl/ptw_clock_gate.sv
rtl/ptw_sram_256x128.sv
rtl/ptw_sram_128x64.sv
rtl/ptw_hash.sv
rtl/ptw_lookup.sv
rtl/ptw_arbiter.sv
rtl/ptw_walker.sv
rtl/ptw_read_request.sv
rtl/ptw_walker_pool.sv
rtl/ptw_walk_cache.sv
rtl/ptw_miss_buffer.sv
rtl/ptw_slot_scheduler.sv
rtl/ptw_completion.sv
rtl/ptw_invalidate.sv
rtl/ptw_config_control.sv
rtl/ptw_slice.sv
rtl/ptw_sync.sv
rtl/ptw_reset_sync.sv
rtl/ptw_read_arbiter.sv
rtl/ptw_read_return.sv
rtl/ptw_invalidate_broadcast.sv
rtl/ptw_config.sv
rtl/ptw_event_counters.sv
rtl/ptw_registers.sv
rtl/ptw_register_bridge.sv
rtl/chitral_ptw.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_128x64.sv
tb/ptw_tb_fault_pkg.sv
tb/ptw_tb_model.sv
tb/ptw_tb_pkg.sv
tb/ptw_tb_read_memory.sv
tb/ptw_tb_root_port.sv
tb/chitral_ptw_tb.sv
