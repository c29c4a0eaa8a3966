// JTAG test access port

module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_start,
  output logic [3:0] mbist_select,
  input  logic       mbist_done,
  input  logic       mbist_fail,
  input  logic [3:0] mbist_ran_select
);

  // Controller states in the standard's encoding
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  // Instructions
  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;

  localparam logic [31:0] IDCODE_VALUE = 32'h1C1F5001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        core_reset_n;
  logic        done_stage1;
  logic        done_sync;
  logic [5:0]  status_word;

  // Advance the controller on tms
  always_comb begin
    next_state = TEST_LOGIC_RESET;
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE:         next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Synchronize done. A core reset clears done here at once, before the BIST
  // controller clears fail and the SRAM number, so that no capture joins a
  // done from before a core reset with fail or a number from after it. The
  // clear is released through a synchronizer of its own on tck, once the core
  // has cleared done. Fail and the SRAM number are read only while done is
  // high, when they are stable.
  reset_sync u_core_reset (
    .clk       (tck),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge tck or negedge core_reset_n) begin
    if (!core_reset_n) begin
      done_stage1 <= 1'b0;
      done_sync <= 1'b0;
    end else begin
      done_stage1 <= mbist_done;
      done_sync <= done_stage1;
    end
  end

  assign status_word = done_sync ? {mbist_ran_select, mbist_fail, 1'b1} : 6'b000000;

  // Capture and shift the selected data register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= IDCODE_VALUE;
        MBIST_CTRL:   dr_shift[4:0] <= {mbist_select, mbist_start};
        MBIST_STATUS: dr_shift[5:0] <= status_word;
        default:      dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        MBIST_CTRL:   dr_shift[4:0] <= {tdi, dr_shift[4:1]};
        MBIST_STATUS: dr_shift[5:0] <= {tdi, dr_shift[5:1]};
        default:      dr_shift[0] <= tdi;
      endcase
    end
  end

  // Update the BIST control register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
      mbist_select <= 4'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
      mbist_select <= 4'd0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_start <= dr_shift[0];
      mbist_select <= dr_shift[4:1];
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
