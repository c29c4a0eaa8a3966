// Trace lane spine pipeline

module trace_pipe (
  input  logic         clk_core,
  input  logic [511:0] lanes_in,
  output logic [511:0] trace_lane
);

  logic [511:0] rank1;
  logic [511:0] rank2;
  logic [511:0] rank3;

  always_ff @(posedge clk_core) begin
    rank1 <= lanes_in;
    rank2 <= rank1;
    rank3 <= rank2;
  end

  assign trace_lane = rank3;

endmodule
