tb/models/ICGx1_ASAP7_75t_R.v
rtl/clock_gate.sv
rtl/trace_tile.sv
tests/trace_tile/trace_tile_tb.sv
