tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_256x32.v
tb/models/fakeram7_256x256.v
rtl/cfg_fanout.sv
rtl/clock_gate.sv
rtl/engine_start_encoder.sv
rtl/jtag_tap.sv
rtl/mbist_ctrl.sv
rtl/pkt_rx.sv
rtl/pkt_tx.sv
rtl/probe_store.sv
rtl/reset_sync.sv
rtl/route_ctrl.sv
rtl/route_engine.sv
rtl/sram_256x256.sv
rtl/sram_256x32.sv
rtl/step_counter.sv
rtl/swap_fanout.sv
rtl/sync_2ff.sv
rtl/trace_pipe.sv
rtl/trace_router.sv
rtl/trace_tile.sv
tb/trace_router_tb.sv
