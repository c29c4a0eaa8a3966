// SRAM model with one stuck cell

module stuck_bit_sram #(
  parameter int WIDTH = 32
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [7:0]       addr_in,
  input  logic             we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic             clk,
  input  logic             ce_in,
  input  logic [7:0]       fault_addr,
  input  int               fault_bit,
  input  logic             fault_value
);

  logic [WIDTH-1:0] mem [0:255];

  // Write the whole word and read the old contents, with the stuck cell forced on every read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (addr_in == fault_addr) begin
        rd_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
