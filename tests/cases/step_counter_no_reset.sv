// Step counter with its tag register left out of reset

module step_counter (
  input  logic        clk_core,
  input  logic        rst_n,
  output logic [15:0] step,
  output logic [15:0] trace_step
);

  localparam int LATENCY = 6;

  logic [2:0] fill;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      step <= '0;
    else
      step <= step + 16'd1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      fill <= '0;
    else if (fill != 3'(LATENCY))
      fill <= fill + 3'd1;
  end

  // Count the tag without a reset, so that it stays unknown
  always_ff @(posedge clk_core) begin
    if (fill == 3'(LATENCY))
      trace_step <= trace_step + 16'd1;
  end

endmodule
