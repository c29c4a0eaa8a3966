// Strict 256x32 SRAM model for the engine unit test

`timescale 1ns / 1ps

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];
  integer    i;

  // Lose the read data after a cycle without a read, and the whole array on
  // an unknown address or write enable, as the kit's model does
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= 32'bx;
        end
        rd_out <= 32'bx;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      if (ce_in !== 1'b0) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= 32'bx;
        end
      end
      rd_out <= 32'bx;
    end
  end

endmodule
