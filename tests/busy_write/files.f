tb/models/fakeram7_256x256.v
tb/models/fakeram7_256x32.v
tb/models/ICGx1_ASAP7_75t_R.v
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
rtl/sram_256x32.sv
rtl/trace_tile.sv
rtl/trace_pipe.sv
rtl/step_counter.sv
rtl/cfg_fanout.sv
rtl/swap_fanout.sv
rtl/jtag_tap.sv
rtl/mbist_ctrl.sv
rtl/probe_store.sv
rtl/engine_start_encoder.sv
rtl/route_engine.sv
rtl/route_ctrl.sv
rtl/pkt_rx.sv
rtl/pkt_tx.sv
rtl/trace_router.sv
tests/busy_write/busy_write_tb.sv
