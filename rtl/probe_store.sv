// Probe set store

module probe_store #(
  parameter int ENGINES = 2
) (
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // set write beats
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [4:0]                  beat_set,
  input  logic [5:0]                  beat_index,
  input  logic [63:0]                 beat_data,
  output logic                        write_pending,

  // engine read ports
  input  logic [ENGINES-1:0]          store_req,
  output logic [ENGINES-1:0]          store_gnt,
  input  logic [ENGINES-1:0][2:0]     store_tile,
  input  logic [ENGINES-1:0]          store_word,
  input  logic [ENGINES-1:0][4:0]     store_set,
  output logic [ENGINES-1:0]          store_rvalid,
  output logic [ENGINES-1:0][255:0]   store_rdata,

  // memory BIST
  input  logic                        bist_sel_0,
  input  logic                        bist_sel_1,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [7:0]                  bist_addr,
  input  logic [255:0]                bist_wdata,
  output logic [255:0]                bist_rdata_0,
  output logic [255:0]                bist_rdata_1
);

  logic [191:0]              word_low;
  logic [63:0]               word_high;
  logic                      pending;
  logic                      pending_sram;
  logic [7:0]                pending_addr;
  logic                      beat_take;
  logic                      word_done;

  logic [1:0][ENGINES-1:0]   read_req;
  logic [1:0][ENGINES-1:0]   read_gnt;
  logic [1:0]                read_any;
  logic [1:0][7:0]           read_addr;
  logic [1:0]                write_gnt;
  logic [1:0]                ram_ce;
  logic [1:0]                ram_we;
  logic [1:0][7:0]           ram_addr;
  logic [1:0][255:0]         ram_rdata;
  logic [1:0]                read_issued;
  logic [1:0][255:0]         read_data;

  logic [ENGINES-1:0]        grant_stage;
  logic [ENGINES-1:0]        sram_stage;
  logic [ENGINES-1:0]        sram_out;

  // Collect four beats into a word
  assign beat_ready = !pending;
  assign beat_take = beat_valid && !pending;
  assign word_done = beat_take && (beat_index[1:0] == 2'd3);
  assign write_pending = pending;

  always_ff @(posedge clk_core) begin
    if (beat_take) begin
      case (beat_index[1:0])
        2'd0: word_low[63:0] <= beat_data;
        2'd1: word_low[127:64] <= beat_data;
        2'd2: word_low[191:128] <= beat_data;
        default: word_high <= beat_data;
      endcase
    end
    if (word_done) begin
      pending_sram <= beat_index[5];
      pending_addr <= {beat_set, beat_index[4:2]};
    end
  end

  // Hold the full word until its SRAM has a free cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (word_done) begin
      pending <= 1'b1;
    end else if (|write_gnt) begin
      pending <= 1'b0;
    end
  end

  // Arbitrate each SRAM: engine reads by index, then the write
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_gnt[m] = '0;
      read_any[m] = 1'b0;
      read_addr[m] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        read_req[m][e] = store_req[e] && (store_tile[e][2] == m[0]);
        if (read_req[m][e] && !read_any[m]) begin
          read_gnt[m][e] = 1'b1;
          read_any[m] = 1'b1;
          read_addr[m] = {store_set[e], store_tile[e][1:0], store_word[e]};
        end
      end
      write_gnt[m] = pending && (pending_sram == m[0]) && !read_any[m];
      ram_ce[m] = read_any[m] || write_gnt[m];
      ram_we[m] = write_gnt[m];
      ram_addr[m] = read_any[m] ? read_addr[m] : pending_addr;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      store_gnt[e] = read_gnt[0][e] || read_gnt[1][e];
    end
  end

  // SRAMs
  sram_256x256 u_ram_0 (
    .clk        (clk_core),
    .ce         (ram_ce[0]),
    .we         (ram_we[0]),
    .addr       (ram_addr[0]),
    .wdata      ({word_high, word_low}),
    .rdata      (ram_rdata[0]),
    .bist_sel   (bist_sel_0),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .scan_en    (scan_en)
  );

  sram_256x256 u_ram_1 (
    .clk        (clk_core),
    .ce         (ram_ce[1]),
    .we         (ram_we[1]),
    .addr       (ram_addr[1]),
    .wdata      ({word_high, word_low}),
    .rdata      (ram_rdata[1]),
    .bist_sel   (bist_sel_1),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .scan_en    (scan_en)
  );

  assign bist_rdata_0 = ram_rdata[0];
  assign bist_rdata_1 = ram_rdata[1];

  // Register read data in the cycle after the read, the only one in which
  // the macro output is defined
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= read_any;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 2; m++) begin
      if (read_issued[m]) begin
        read_data[m] <= ram_rdata[m];
      end
    end
  end

  // Track each grant for two cycles to its read data
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant_stage <= '0;
      store_rvalid <= '0;
    end else begin
      grant_stage <= store_gnt;
      store_rvalid <= grant_stage;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENGINES; e++) begin
      sram_stage[e] <= store_tile[e][2];
      sram_out[e] <= sram_stage[e];
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      store_rdata[e] = read_data[sram_out[e]];
    end
  end

endmodule
