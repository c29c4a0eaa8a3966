// Testbench top at another route engine count

`define BENCH_ENGINES `ENGINES
`define TRACE_ROUTER_DUT trace_router #(.ENGINES(`ENGINES))

module engines_tb;
  trace_router_tb bench ();
endmodule
