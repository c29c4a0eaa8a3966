// Memory BIST controller

module mbist_ctrl #(
  parameter int ENGINES = 2
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       mbist_start,
  input  logic [3:0]                 mbist_select,
  output logic                       mbist_done,
  output logic                       mbist_fail,
  output logic [3:0]                 mbist_ran_select,
  output logic                       bist_req,
  input  logic                       bist_gnt,
  output logic                       bist_end,
  output logic [2*ENGINES+1:0]       bist_sel,
  output logic                       bist_ce,
  output logic                       bist_we,
  output logic [7:0]                 bist_addr,
  output logic [255:0]               bist_wdata,
  input  logic [255:0]               bist_rdata_store0,
  input  logic [255:0]               bist_rdata_store1,
  input  logic [2*ENGINES-1:0][31:0] bist_rdata_table
);

  localparam int SRAMS = 2 * ENGINES + 2;
  localparam logic [3:0] LAST_SRAM = 4'(SRAMS - 1);

  // Controller states
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_GRANT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] FINISHED = 2'd3;

  // March C- elements in order
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic             start_sync;
  logic [1:0]       sync_filled;
  logic             start_valid;
  logic             start_low;
  logic             start_was_low;
  logic             start_rise;
  logic             accept;
  logic             grant_taken;
  logic [1:0]       state;
  logic [SRAMS-1:0] run_onehot;

  logic             op_valid;
  logic [2:0]       element;
  logic             second_op;
  logic [7:0]       count;
  logic             paired;
  logic             op_write;
  logic             op_down;
  logic             op_pattern;
  logic             op_last;
  logic             issue;

  logic             bus_pattern;
  logic             bus_last;
  logic             check_read;
  logic             check_expect;
  logic             check_last;
  logic [255:0]     read_word;
  logic [255:0]     width_mask;
  logic [255:0]     mismatch;
  logic             compare_valid;
  logic             compare_last;
  logic             fail_seen;
  logic             fail_next;

  // Synchronize the start bit
  sync_2ff #(
    .WIDTH(1)
  ) u_start_sync (
    .clk  (clk_core),
    .rst_n(rst_n),
    .d    (mbist_start),
    .q    (start_sync)
  );

  // Ignore the synchronizer until both stages hold samples taken after reset.
  // Its reset value would otherwise read as a low start, and a start held high across the reset would start a run.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  assign start_valid = sync_filled[1];
  assign start_low = start_valid & ~start_sync;

  // Detect a rise after a low sample
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_was_low <= 1'b0;
    end else begin
      start_was_low <= start_low;
    end
  end

  assign start_rise = start_was_low & start_sync;

  // Accept a valid SRAM number. A rise follows a low sample, which has already returned the controller to IDLE.
  assign accept = start_rise & (mbist_select <= LAST_SRAM);
  assign grant_taken = (state == WAIT_GRANT) & bist_gnt & ~start_low;

  // Sequence the run
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start_low) begin
      state <= IDLE;
    end else if (accept) begin
      state <= WAIT_GRANT;
    end else if (grant_taken) begin
      state <= RUN;
    end else if (state == RUN && compare_last) begin
      state <= FINISHED;
    end
  end

  // Sample the select with the rising start
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mbist_ran_select <= 4'd0;
    end else if (accept) begin
      mbist_ran_select <= mbist_select;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      for (int n = 0; n < SRAMS; n++) begin
        run_onehot[n] <= mbist_select == 4'(n);
      end
    end
  end

  // Request the SRAMs and report the result
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_req <= 1'b0;
      bist_sel <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (start_low) begin
      bist_req <= 1'b0;
      bist_sel <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (accept) begin
      bist_req <= 1'b1;
    end else if (grant_taken) begin
      bist_sel <= run_onehot;
    end else if (state == RUN && compare_last) begin
      bist_req <= 1'b0;
      bist_sel <= '0;
      mbist_done <= 1'b1;
      mbist_fail <= fail_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_end <= 1'b0;
    end else begin
      bist_end <= (state == RUN) & (start_low | compare_last);
    end
  end

  // Step through the elements, one SRAM access a cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (start_low) begin
      op_valid <= 1'b0;
    end else if (grant_taken) begin
      op_valid <= 1'b1;
    end else if (op_last) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_taken) begin
      element <= UP_W0;
      second_op <= 1'b0;
      count <= 8'd0;
    end else if (op_valid) begin
      if (paired && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        count <= count + 8'd1;
        if (count == 8'd255) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Decode the current access
  assign paired = (element != UP_W0) && (element != UP_R0);
  assign op_write = (element == UP_W0) || second_op;
  assign op_down = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign op_last = op_valid && (element == UP_R0) && (count == 8'd255);
  assign issue = op_valid & ~start_low;

  // Write the element's new value, or expect the one that the element before wrote
  assign op_pattern = op_write ? (element == UP_R0_W1 || element == DOWN_R0_W1) : (element == UP_R1_W0 || element == DOWN_R1_W0);

  // Drive the SRAM bus from registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bus_last <= 1'b0;
    end else begin
      bist_ce <= issue;
      bist_we <= issue & op_write;
      bus_last <= issue & op_last;
    end
  end

  always_ff @(posedge clk_core) begin
    bist_addr <= op_down ? ~count : count;
    bus_pattern <= op_pattern;
  end

  assign bist_wdata = {256{bus_pattern}};

  // Mark the cycle in which the read data is valid
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_read <= bist_ce & ~bist_we & ~start_low;
      check_last <= bus_last & ~start_low;
    end
  end

  always_ff @(posedge clk_core) begin
    check_expect <= bus_pattern;
  end

  // Select the read data of the SRAM under test
  always_comb begin
    read_word = ({256{run_onehot[0]}} & bist_rdata_store0) | ({256{run_onehot[1]}} & bist_rdata_store1);
    for (int t = 0; t < 2 * ENGINES; t++) begin
      read_word[31:0] = read_word[31:0] | ({32{run_onehot[t+2]}} & bist_rdata_table[t]);
    end
  end

  assign width_mask = {{224{run_onehot[0] | run_onehot[1]}}, 32'hFFFF_FFFF};

  // Register the full-width compare, then reduce it in the next cycle
  always_ff @(posedge clk_core) begin
    mismatch <= (read_word ^ {256{check_expect}}) & width_mask;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      compare_valid <= check_read & ~start_low;
      compare_last <= check_last & ~start_low;
    end
  end

  assign fail_next = fail_seen | (compare_valid & (|mismatch));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fail_seen <= 1'b0;
    end else if (grant_taken) begin
      fail_seen <= 1'b0;
    end else begin
      fail_seen <= fail_next;
    end
  end

endmodule
