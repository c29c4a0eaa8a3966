// Settings bus fanout

module cfg_fanout #(
  parameter int DEPTH = 2
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         n_valid,
  input  logic [2:0]   n_tile,
  input  logic [4:0]   n_addr,
  input  logic [63:0]  n_data,
  input  logic         s_valid,
  input  logic [2:0]   s_tile,
  input  logic [4:0]   s_addr,
  input  logic [63:0]  s_data,
  output logic [7:0]   tile_cfg_valid,
  output logic [39:0]  tile_cfg_addr,
  output logic [511:0] tile_cfg_data,
  output logic [1:0]   delivered_count_inc
);

  // Tiles 0 to 3 take the north bus, tiles 4 to 7 the south bus
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic        bus_valid;
    logic [2:0]  bus_tile;
    logic [4:0]  bus_addr;
    logic [63:0] bus_data;
    logic        near_valid;
    logic [2:0]  near_tile;
    logic [4:0]  near_addr;
    logic [63:0] near_data;
    logic        delivered;

    assign bus_valid = (r == 0) ? n_valid : s_valid;
    assign bus_tile = (r == 0) ? n_tile : s_tile;
    assign bus_addr = (r == 0) ? n_addr : s_addr;
    assign bus_data = (r == 0) ? n_data : s_data;

    // Shared spine ranks
    if (DEPTH > 1) begin : g_spine
      logic        valid_q [DEPTH-1];
      logic [2:0]  tile_q [DEPTH-1];
      logic [4:0]  addr_q [DEPTH-1];
      logic [63:0] data_q [DEPTH-1];

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          for (int d = 0; d < DEPTH - 1; d++)
            valid_q[d] <= 1'b0;
        end else begin
          valid_q[0] <= bus_valid;
          for (int d = 1; d < DEPTH - 1; d++)
            valid_q[d] <= valid_q[d - 1];
        end
      end

      always_ff @(posedge clk_core) begin
        tile_q[0] <= bus_tile;
        addr_q[0] <= bus_addr;
        data_q[0] <= bus_data;
        for (int d = 1; d < DEPTH - 1; d++) begin
          tile_q[d] <= tile_q[d - 1];
          addr_q[d] <= addr_q[d - 1];
          data_q[d] <= data_q[d - 1];
        end
      end

      assign near_valid = valid_q[DEPTH - 2];
      assign near_tile = tile_q[DEPTH - 2];
      assign near_addr = addr_q[DEPTH - 2];
      assign near_data = data_q[DEPTH - 2];
    end else begin : g_direct
      assign near_valid = bus_valid;
      assign near_tile = bus_tile;
      assign near_addr = bus_addr;
      assign near_data = bus_data;
    end

    // Tile ranks
    for (genvar t = 0; t < 4; t++) begin : g_tile
      localparam int TILE = 4 * r + t;

      logic        valid_q;
      logic [4:0]  addr_q;
      logic [63:0] data_q;

      always_ff @(posedge clk_core) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= near_valid && (near_tile == 3'(TILE));
      end

      always_ff @(posedge clk_core) begin
        addr_q <= near_addr;
        data_q <= near_data;
      end

      assign tile_cfg_valid[TILE] = valid_q;
      assign tile_cfg_addr[5 * TILE +: 5] = addr_q;
      assign tile_cfg_data[64 * TILE +: 64] = data_q;
    end

    // Count a word as it reaches its tile's pins
    always_ff @(posedge clk_core) begin
      if (!rst_n)
        delivered <= 1'b0;
      else
        delivered <= near_valid && (near_tile[2] == 1'(r));
    end

    assign delivered_count_inc[r] = delivered;
  end

endmodule
