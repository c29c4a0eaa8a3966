rtl/trace_pipe.sv
rtl/step_counter.sv
rtl/cfg_fanout.sv
rtl/swap_fanout.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
tests/spine/spine_tb.sv
