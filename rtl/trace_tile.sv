// Trace tile

module trace_tile (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [255:0] proc_data,
  output logic [63:0]  trace_lane,
  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_swap,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Word 29 (stage 14, upper half) holds no switch of the cone, so only
  // words 0 to 28 get shadow flops and a clock gate.
  localparam int STORED_WORDS = 29;
  localparam int ACTIVE_GROUPS = 5;

  // Switches of the fan-in cone of outputs 0 to 63
  function automatic bit in_cone(int stage, int index);
    int level;
    int used;
    if (stage <= 7)
      return 1'b1;
    level = 14 - stage;
    used = (level == 6) ? 1 : (32 >> level);
    return (index % (128 >> level)) < used;
  endfunction

  // Input rank
  logic [255:0] input_q;

  always_ff @(posedge clk_core)
    input_q <= proc_data;

  // Settings input rank
  logic        cfg_valid_q;
  logic [4:0]  cfg_addr_q;
  logic [63:0] cfg_data_q;
  logic        cfg_swap_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_swap_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_swap_q <= cfg_swap;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Shadow word clocks
  logic [STORED_WORDS-1:0] shadow_enable;
  logic [STORED_WORDS-1:0] shadow_clk;

  for (genvar w = 0; w < STORED_WORDS; w++) begin : g_shadow_gate
    assign shadow_enable[w] = cfg_valid_q && (cfg_addr_q == 5'(w));

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (shadow_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[w])
    );
  end

  // Active group clocks
  // The gates also open during reset, because the active flops take their
  // reset value through them.
  logic                     active_enable;
  logic [ACTIVE_GROUPS-1:0] active_clk;

  assign active_enable = cfg_swap_q || !rst_n;

  for (genvar q = 0; q < ACTIVE_GROUPS; q++) begin : g_active_gate
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (active_clk[q])
    );
  end

  // Network wires
  // stage_in[g] enters stage g (positions 0 to 255). level_out[s] holds the
  // 64 live outputs of the level-s subnetworks, output q of subnetwork b at
  // b * (64 >> s) + q.
  wire  [255:0] stage_in [8];
  wire  [127:0] centre_d;
  logic [127:0] centre_q;
  wire  [63:0]  level_out [7];

  assign stage_in[0] = input_q;

  // Switches with their settings
  for (genvar g = 0; g < 15; g++) begin : g_stage
    for (genvar m = 0; m < 128; m++) begin : g_switch
      if (in_cone(g, m)) begin : g_cone
        logic shadow;
        logic active;

        always_ff @(posedge shadow_clk[2 * g + m / 64])
          shadow <= cfg_data_q[m % 64];

        always_ff @(posedge active_clk[(g < 8) ? g / 2 : 4]) begin
          if (!rst_n)
            active <= 1'b0;
          else
            active <= shadow;
        end

        if (g < 7) begin : g_input_stage
          localparam int SIZE = 256 >> g;
          localparam int HALF = SIZE / 2;
          localparam int BASE = (m / HALF) * SIZE;
          localparam int J = m % HALF;

          assign stage_in[g + 1][BASE + J] = active ? stage_in[g][BASE + 2 * J + 1] : stage_in[g][BASE + 2 * J];
          assign stage_in[g + 1][BASE + HALF + J] = active ? stage_in[g][BASE + 2 * J] : stage_in[g][BASE + 2 * J + 1];
        end else if (g == 7) begin : g_centre_stage
          assign centre_d[m] = active ? stage_in[7][2 * m + 1] : stage_in[7][2 * m];
        end else if (g == 8) begin : g_level6_stage
          assign level_out[6][m / 2] = active ? centre_q[m + 1] : centre_q[m];
        end else begin : g_output_stage
          localparam int LEVEL = 14 - g;
          localparam int HALF = 128 >> LEVEL;
          localparam int LIVE = 64 >> LEVEL;
          localparam int BASE = (m / HALF) * LIVE;
          localparam int K = m % HALF;

          assign level_out[LEVEL][BASE + 2 * K] = active ? level_out[LEVEL + 1][BASE + LIVE / 2 + K] : level_out[LEVEL + 1][BASE + K];
          assign level_out[LEVEL][BASE + 2 * K + 1] = active ? level_out[LEVEL + 1][BASE + K] : level_out[LEVEL + 1][BASE + LIVE / 2 + K];
        end
      end
    end
  end

  // Centre rank
  always_ff @(posedge clk_core)
    centre_q <= centre_d;

  // Output rank
  always_ff @(posedge clk_core)
    trace_lane <= level_out[0];

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
