tests/engines/engines_tb.sv
-f tests/trace_router/files.f
