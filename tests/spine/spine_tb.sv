// Spine units testbench

module spine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk_core = ~clk_core;

  int passed = 0;
  int failed = 0;
  int edge_count = 0;

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // Trace pipeline
  logic [511:0] pipe_in = '0;
  logic [511:0] pipe_out;

  trace_pipe u_trace (
    .clk_core   (clk_core),
    .lanes_in   (pipe_in),
    .trace_lane (pipe_out)
  );

  // Step counter
  logic [15:0] step;
  logic [15:0] trace_step;

  step_counter u_step (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .step       (step),
    .trace_step (trace_step)
  );

  // Settings and swap fanouts at the default depth and at depth 3
  logic         n_valid = 1'b0;
  logic [2:0]   n_tile = '0;
  logic [4:0]   n_addr = '0;
  logic [63:0]  n_data = '0;
  logic         s_valid = 1'b0;
  logic [2:0]   s_tile = '0;
  logic [4:0]   s_addr = '0;
  logic [63:0]  s_data = '0;
  logic         swap_in = 1'b0;
  logic [7:0]   cfg_valid [2];
  logic [39:0]  cfg_addr [2];
  logic [511:0] cfg_data [2];
  logic [1:0]   delivered [2];
  logic [7:0]   tile_swap [2];

  cfg_fanout u_cfg_2 (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .n_valid             (n_valid),
    .n_tile              (n_tile),
    .n_addr              (n_addr),
    .n_data              (n_data),
    .s_valid             (s_valid),
    .s_tile              (s_tile),
    .s_addr              (s_addr),
    .s_data              (s_data),
    .tile_cfg_valid      (cfg_valid[0]),
    .tile_cfg_addr       (cfg_addr[0]),
    .tile_cfg_data       (cfg_data[0]),
    .delivered_count_inc (delivered[0])
  );

  cfg_fanout #(.DEPTH(3)) u_cfg_3 (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .n_valid             (n_valid),
    .n_tile              (n_tile),
    .n_addr              (n_addr),
    .n_data              (n_data),
    .s_valid             (s_valid),
    .s_tile              (s_tile),
    .s_addr              (s_addr),
    .s_data              (s_data),
    .tile_cfg_valid      (cfg_valid[1]),
    .tile_cfg_addr       (cfg_addr[1]),
    .tile_cfg_data       (cfg_data[1]),
    .delivered_count_inc (delivered[1])
  );

  swap_fanout u_swap_2 (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .swap_in   (swap_in),
    .tile_swap (tile_swap[0])
  );

  swap_fanout #(.DEPTH(3)) u_swap_3 (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .swap_in   (swap_in),
    .tile_swap (tile_swap[1])
  );

  // Synchronizers
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       rst_n_in = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_out;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  reset_sync u_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // Input history, one entry per edge
  localparam int HISTORY = 64;

  logic [511:0] pipe_history [HISTORY];
  logic         n_valid_history [HISTORY];
  logic [2:0]   n_tile_history [HISTORY];
  logic [4:0]   n_addr_history [HISTORY];
  logic [63:0]  n_data_history [HISTORY];
  logic         s_valid_history [HISTORY];
  logic [2:0]   s_tile_history [HISTORY];
  logic [4:0]   s_addr_history [HISTORY];
  logic [63:0]  s_data_history [HISTORY];
  logic         swap_history [HISTORY];
  logic [2:0]   sync_history [HISTORY];
  logic         reset_history [HISTORY];

  always @(posedge clk_core) begin
    automatic int e = (edge_count + 1) % HISTORY;
    pipe_history[e] = pipe_in;
    n_valid_history[e] = n_valid;
    n_tile_history[e] = n_tile;
    n_addr_history[e] = n_addr;
    n_data_history[e] = n_data;
    s_valid_history[e] = s_valid;
    s_tile_history[e] = s_tile;
    s_addr_history[e] = s_addr;
    s_data_history[e] = s_data;
    swap_history[e] = swap_in;
    sync_history[e] = sync_d;
    reset_history[e] = rst_n;
  end

  // Return the input captured at an edge
  function automatic int slot(int offset);
    return (edge_count - offset + HISTORY) % HISTORY;
  endfunction

  // Fanout check for one instance
  // After edge E the outputs show the bus of edge E-DEPTH+1, so a word
  // offered in a cycle reaches the tile pins DEPTH cycles later.
  task automatic check_fanout(int index, int depth);
    int h;
    bit any_reset;
    bit row_valid [2];
    h = slot(depth - 1);
    any_reset = 1'b0;
    for (int d = 0; d < depth; d++)
      if (!reset_history[slot(d)])
        any_reset = 1'b1;
    for (int t = 0; t < 8; t++) begin
      automatic bit valid = (t < 4) ? n_valid_history[h] : s_valid_history[h];
      automatic logic [2:0] tile = (t < 4) ? n_tile_history[h] : s_tile_history[h];
      automatic logic [4:0] addr = (t < 4) ? n_addr_history[h] : s_addr_history[h];
      automatic logic [63:0] data = (t < 4) ? n_data_history[h] : s_data_history[h];
      automatic bit expected_valid = !any_reset && valid && tile == 3'(t);
      check(cfg_valid[index][t] === expected_valid, $sformatf("depth %0d tile %0d valid", depth, t));
      if (expected_valid) begin
        check(cfg_addr[index][5 * t +: 5] === addr, $sformatf("depth %0d tile %0d address", depth, t));
        check(cfg_data[index][64 * t +: 64] === data, $sformatf("depth %0d tile %0d data", depth, t));
      end
      check(tile_swap[index][t] === (!any_reset && swap_history[h]), $sformatf("depth %0d tile %0d swap", depth, t));
    end
    row_valid[0] = !any_reset && n_valid_history[h] && n_tile_history[h] < 4;
    row_valid[1] = !any_reset && s_valid_history[h] && s_tile_history[h] >= 4;
    check(delivered[index] === {row_valid[1], row_valid[0]}, $sformatf("depth %0d delivered count", depth));
  endtask

  // Drive random inputs
  task automatic random_cycle();
    @(negedge clk_core);
    for (int i = 0; i < 16; i++)
      pipe_in[32 * i +: 32] = $urandom;
    n_valid = $urandom_range(1);
    n_tile = $urandom_range(7);
    n_addr = $urandom;
    n_data = {$urandom, $urandom};
    s_valid = $urandom_range(1);
    s_tile = $urandom_range(7);
    s_addr = $urandom;
    s_data = {$urandom, $urandom};
    swap_in = $urandom_range(3) == 0;
    sync_d = $urandom;
  endtask

  int   seed_value;
  int   start_edge;
  logic [15:0] expected_step;

  initial begin : test_sequence
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    $display("spine_tb: seed %0d", seed_value);

    // Reset synchronizer
    $display("reset_sync: asynchronous assertion, release on the second edge, test mode bypass");
    repeat (3) @(negedge clk_core);
    rst_n_in = 1'b1;
    @(posedge clk_core);
    #0.1;
    check(rst_n_out === 1'b0, "reset held after the first edge");
    @(posedge clk_core);
    #0.1;
    check(rst_n_out === 1'b1, "reset released after the second edge");
    #0.2;
    rst_n_in = 1'b0;
    #0.01;
    check(rst_n_out === 1'b0, "reset asserted without a clock edge");
    #0.3;
    test_mode = 1'b1;
    #0.01;
    check(rst_n_out === 1'b0, "test mode passes a low reset");
    rst_n_in = 1'b1;
    #0.01;
    check(rst_n_out === 1'b1, "test mode passes a high reset at once");
    test_mode = 1'b0;
    #0.01;
    check(rst_n_out === 1'b0, "synchronizer still in reset after test mode");
    repeat (2) @(posedge clk_core);
    #0.1;
    check(rst_n_out === 1'b1, "released two edges later");

    // Core reset with traffic
    $display("fanouts, trace pipeline and synchronizer with random traffic");
    rst_n = 1'b0;
    repeat (16)
      random_cycle();
    @(negedge clk_core);
    rst_n = 1'b1;
    start_edge = edge_count;
    check(step === 16'd0 && trace_step === 16'd0, "step and trace_step are 0 in reset");
    check(cfg_valid[0] === 8'h00 && cfg_valid[1] === 8'h00 && tile_swap[0] === 8'h00 && tile_swap[1] === 8'h00,
          "fanouts idle in reset");
    check(sync_q === 3'b000, "synchronizer cleared");

    for (int i = 0; i < 4000; i++) begin
      random_cycle();
      if (i == 1500 || i == 2700) begin
        rst_n = 1'b0;
        repeat ($urandom_range(1, 4))
          random_cycle();
        rst_n = 1'b1;
      end
      if (edge_count - start_edge >= 8) begin
        check(pipe_out === pipe_history[slot(2)], "trace_pipe output three cycles after its input");
        check(pipe_out !== pipe_history[slot(1)] && pipe_out !== pipe_history[slot(3)],
              "trace_pipe latency is not two or four");
        check(sync_q === (reset_history[slot(0)] && reset_history[slot(1)] ? sync_history[slot(1)] : 3'b000),
              "sync_2ff output two edges after its input");
        check_fanout(0, 2);
        check_fanout(1, 3);
      end
    end

    // Equal depth of settings and swap
    $display("a word and a swap offered together arrive together");
    @(negedge clk_core);
    n_valid = 1'b1;
    n_tile = 3'd2;
    s_valid = 1'b1;
    s_tile = 3'd7;
    swap_in = 1'b1;
    start_edge = edge_count + 1;
    @(negedge clk_core);
    n_valid = 1'b0;
    s_valid = 1'b0;
    swap_in = 1'b0;
    while (edge_count < start_edge + 3) begin
      @(negedge clk_core);
      if (edge_count == start_edge + 1)
        check(cfg_valid[0] === 8'h84 && tile_swap[0] === 8'hFF, "depth 2: word and swap on the same edge");
      else
        check(cfg_valid[0] === 8'h00 && tile_swap[0] === 8'h00, "depth 2: nothing on the other edges");
      if (edge_count == start_edge + 2)
        check(cfg_valid[1] === 8'h84 && tile_swap[1] === 8'hFF, "depth 3: word and swap on the same edge");
      else
        check(cfg_valid[1] === 8'h00 && tile_swap[1] === 8'h00, "depth 3: nothing on the other edges");
    end

    // Step counter from reset and across the wrap
    $display("step_counter: counts from reset, trace_step follows six behind, wraps");
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    check(step === 16'd0 && trace_step === 16'd0, "step 0 in the first cycle after reset");
    expected_step = 16'd0;
    for (int i = 1; i < 70000; i++) begin
      @(negedge clk_core);
      expected_step = expected_step + 16'd1;
      if (step !== expected_step || trace_step !== ((i < 6) ? 16'd0 : 16'(expected_step - 16'd6))) begin
        failed++;
        $error("FAIL step %h trace_step %h in cycle %0d after reset", step, trace_step, i);
      end else begin
        passed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $error("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
