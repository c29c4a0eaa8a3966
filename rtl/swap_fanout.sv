// Swap pulse fanout

module swap_fanout #(
  parameter int DEPTH = 2
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       swap_in,
  output logic [7:0] tile_swap
);

  logic near_swap;

  // Shared spine ranks, as deep as the settings buses
  if (DEPTH > 1) begin : g_spine
    logic swap_q [DEPTH-1];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        for (int d = 0; d < DEPTH - 1; d++)
          swap_q[d] <= 1'b0;
      end else begin
        swap_q[0] <= swap_in;
        for (int d = 1; d < DEPTH - 1; d++)
          swap_q[d] <= swap_q[d - 1];
      end
    end

    assign near_swap = swap_q[DEPTH - 2];
  end else begin : g_direct
    assign near_swap = swap_in;
  end

  // Tile ranks
  for (genvar t = 0; t < 8; t++) begin : g_tile
    logic swap_q;

    always_ff @(posedge clk_core) begin
      if (!rst_n)
        swap_q <= 1'b0;
      else
        swap_q <= near_swap;
    end

    assign tile_swap[t] = swap_q;
  end

endmodule
