tests/route_engine/fakeram7_256x32_strict.v
rtl/sram_256x32.sv
rtl/engine_start_encoder.sv
rtl/route_engine.sv
tests/route_engine/route_engine_tb.sv
