// Trace tile unit testbench

module trace_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [63:0] word_set_t [30];
  typedef int lane_map_t [64];

  localparam int HISTORY = 1 << 15;

  // Tile ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] proc_data = '0;
  logic [63:0]  trace_lane;
  logic         cfg_valid = 1'b0;
  logic [4:0]   cfg_addr = '0;
  logic [63:0]  cfg_data = '0;
  logic         cfg_swap = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  trace_tile dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .proc_data  (proc_data),
    .trace_lane (trace_lane),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_swap   (cfg_swap),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.5 clk_core = ~clk_core;

  int passed = 0;
  int failed = 0;

  // Reference network over all 1920 settings
  // Stages 0 to 7 take their settings from first_half and stages 8 to 14
  // from second_half, which lets the bench form the sample routed across a swap.
  function automatic bit setting(word_set_t words, int stage, int index);
    return words[2 * stage + index / 64][index % 64];
  endfunction

  function automatic void reference_map(input word_set_t first_half, input word_set_t second_half,
                                        output lane_map_t lane_source);
    int wires [256];
    int next [256];
    int size;
    int half;
    int base;
    bit crossed;

    for (int i = 0; i < 256; i++)
      wires[i] = i;

    // Input stages, level 0 to 6
    for (int level = 0; level < 7; level++) begin
      size = 256 >> level;
      half = size / 2;
      for (int b = 0; b < (1 << level); b++) begin
        base = b * size;
        for (int j = 0; j < half; j++) begin
          crossed = setting(first_half, level, b * half + j);
          next[base + j] = crossed ? wires[base + 2 * j + 1] : wires[base + 2 * j];
          next[base + half + j] = crossed ? wires[base + 2 * j] : wires[base + 2 * j + 1];
        end
      end
      wires = next;
    end

    // Centre stage
    for (int m = 0; m < 128; m++) begin
      crossed = setting(first_half, 7, m);
      next[2 * m] = crossed ? wires[2 * m + 1] : wires[2 * m];
      next[2 * m + 1] = crossed ? wires[2 * m] : wires[2 * m + 1];
    end
    wires = next;

    // Output stages, level 6 down to 0
    for (int level = 6; level >= 0; level--) begin
      size = 256 >> level;
      half = size / 2;
      for (int b = 0; b < (1 << level); b++) begin
        base = b * size;
        for (int k = 0; k < half; k++) begin
          crossed = setting(second_half, 14 - level, b * half + k);
          next[base + 2 * k] = crossed ? wires[base + half + k] : wires[base + k];
          next[base + 2 * k + 1] = crossed ? wires[base + k] : wires[base + half + k];
        end
      end
      wires = next;
    end

    for (int o = 0; o < 64; o++)
      lane_source[o] = wires[o];
  endfunction

  function automatic bit [63:0] route_sample(lane_map_t lane_source, bit [255:0] sample);
    bit [63:0] lanes;
    for (int o = 0; o < 64; o++)
      lanes[o] = sample[lane_source[o]];
    return lanes;
  endfunction

  function automatic bit same_map(lane_map_t a, lane_map_t b);
    for (int o = 0; o < 64; o++)
      if (a[o] != b[o])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // Spec model of the settings
  // A write or swap registered at edge E acts at edge E+1. The swap copies
  // the shadows from before a write of the same edge, and reset clears the
  // actives. Writes to words 30 and 31 are ignored.
  word_set_t shadow_model;
  word_set_t active_model;
  word_set_t active_history [HISTORY];
  bit        history_valid [HISTORY];
  bit [255:0] sample_history [HISTORY];
  bit        pending_write = 1'b0;
  bit [4:0]  pending_addr;
  bit [63:0] pending_data;
  bit        pending_swap = 1'b0;
  bit [63:0] data_registered;
  bit        pending_scan = 1'b0;
  bit        model_started = 1'b0;
  int        edge_count = 0;

  always @(posedge clk_core) begin : model_update
    int e;
    word_set_t shadow_before;

    e = edge_count + 1;
    shadow_before = shadow_model;

    if (!rst_n) begin
      active_model = '{default: '0};
      model_started = 1'b1;
    end else if (pending_swap || scan_en) begin
      active_model = shadow_before;
    end

    // Scan shift opens every shadow gate with the registered data
    if (scan_en) begin
      for (int w = 0; w < 29; w++)
        shadow_model[w] = data_registered;
    end else if (pending_write && pending_addr < 30) begin
      shadow_model[pending_addr] = pending_data;
    end

    pending_write = rst_n && cfg_valid;
    pending_addr = cfg_addr;
    pending_data = cfg_data;
    pending_swap = rst_n && cfg_swap;
    data_registered = cfg_data;

    active_history[e % HISTORY] = active_model;
    history_valid[e % HISTORY] = model_started;
    sample_history[e % HISTORY] = proc_data;
    edge_count = e;
  end

  // Lane checker
  // The sample captured at edge E is checked after edge E+2, routed by the
  // actives of the cycle after E and of the cycle after E+1.
  bit checker_on = 1'b0;
  int checked_samples = 0;

  always @(negedge clk_core) begin : lane_check
    int e;
    lane_map_t lane_source;
    bit [63:0] expected;

    e = edge_count - 2;

    if (checker_on && e > 0 && history_valid[e % HISTORY] && history_valid[(e + 1) % HISTORY]) begin
      reference_map(active_history[e % HISTORY], active_history[(e + 1) % HISTORY], lane_source);
      expected = route_sample(lane_source, sample_history[e % HISTORY]);
      checked_samples++;
      if (trace_lane !== expected) begin
        failed++;
        $error("FAIL lanes of sample %0d: got %h, expected %h", e, trace_lane, expected);
      end else begin
        passed++;
      end
    end
  end

  // Stimulus helpers
  function automatic bit [255:0] random_sample();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic word_set_t random_set();
    word_set_t words;
    for (int w = 0; w < 30; w++)
      words[w] = random_word();
    return words;
  endfunction

  // Advance one cycle with idle settings inputs and a new sample
  task automatic idle_cycle();
    @(negedge clk_core);
    proc_data = random_sample();
    cfg_valid = 1'b0;
    cfg_addr = 5'($urandom);
    cfg_data = random_word();
    cfg_swap = 1'b0;
    scan_en = 1'b0;
  endtask

  task automatic idle_cycles(int count);
    repeat (count)
      idle_cycle();
  endtask

  task automatic write_word(int addr, bit [63:0] data, bit swap);
    @(negedge clk_core);
    proc_data = random_sample();
    cfg_valid = 1'b1;
    cfg_addr = 5'(addr);
    cfg_data = data;
    cfg_swap = swap;
    scan_en = 1'b0;
  endtask

  task automatic write_set(word_set_t words);
    for (int w = 0; w < 30; w++)
      write_word(w, words[w], 1'b0);
  endtask

  // Offer a swap; returns the edge that registers it
  task automatic swap(output int registered_edge);
    @(negedge clk_core);
    proc_data = random_sample();
    cfg_valid = 1'b0;
    cfg_swap = 1'b1;
    registered_edge = edge_count + 1;
  endtask

  // Wait until the sample of an edge is on the lanes
  task automatic wait_for_sample(int sample_edge);
    while (edge_count < sample_edge + 2)
      idle_cycle();
  endtask

  function automatic bit [63:0] sample_lanes(lane_map_t lane_source, int sample_edge);
    return route_sample(lane_source, sample_history[sample_edge % HISTORY]);
  endfunction

  task automatic reset_tile(int cycles);
    @(negedge clk_core);
    rst_n = 1'b0;
    idle_cycles(cycles);
    @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  // Test sequence
  int        seed_value;
  int        swap_edge;
  word_set_t set_a;
  word_set_t set_b;
  word_set_t set_c;
  word_set_t zero_set;
  lane_map_t map_a;
  lane_map_t map_b;
  lane_map_t map_c;
  lane_map_t map_mixed;
  lane_map_t map_identity;

  initial begin : test_sequence
    int used [256];
    bit is_permutation;

    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    $display("trace_tile_tb: seed %0d", seed_value);

    // Check the reference itself
    $display("reference: straight settings give the identity, random ones a permutation");
    zero_set = '{default: '0};
    reference_map(zero_set, zero_set, map_identity);
    for (int o = 0; o < 64; o++)
      check(map_identity[o] == o, $sformatf("reference identity at lane %0d", o));
    set_a = random_set();
    reference_map(set_a, set_a, map_a);
    used = '{default: 0};
    for (int o = 0; o < 64; o++)
      used[map_a[o]]++;
    is_permutation = 1'b1;
    foreach (used[i])
      if (used[i] > 1)
        is_permutation = 1'b0;
    check(is_permutation, "reference lanes watch distinct inputs");

    // Reset with traffic running
    $display("reset: lane k carries input k");
    reset_tile(16);
    checker_on = 1'b1;
    idle_cycles(4);
    check(scan_out === 8'h00, "scan_out tied low");

    // Exact latency under the identity
    for (int i = 0; i < 20; i++) begin
      idle_cycle();
      check(trace_lane === sample_history[(edge_count - 2) % HISTORY][63:0],
            $sformatf("identity lanes for the sample of edge %0d", edge_count - 2));
      check(trace_lane !== sample_history[(edge_count - 1) % HISTORY][63:0],
            "lanes are not the sample one edge later");
      check(trace_lane !== sample_history[(edge_count - 3) % HISTORY][63:0],
            "lanes are not the sample one edge earlier");
    end

    // Random set: writes alone change nothing, the swap makes it active
    $display("set A: write all 30 words, then swap");
    write_set(set_a);
    idle_cycles(3);
    for (int i = 0; i < 5; i++) begin
      idle_cycle();
      check(trace_lane === sample_history[(edge_count - 2) % HISTORY][63:0], "identity holds until the swap");
    end
    swap(swap_edge);
    wait_for_sample(swap_edge + 1);
    reference_map(set_a, set_a, map_a);
    reference_map(zero_set, set_a, map_mixed);
    check(trace_lane === sample_lanes(map_a, swap_edge + 1), "first sample after the swap edge is wholly new");
    idle_cycles(300);
    for (int i = 0; i < 20; i++) begin
      idle_cycle();
      check(trace_lane === sample_lanes(map_a, edge_count - 2), "set A lanes");
    end

    // Swap timing from set A to set B
    $display("set B: swap timing around the registered edge");
    set_b = random_set();
    write_set(set_b);
    idle_cycles(2);
    reference_map(set_b, set_b, map_b);
    reference_map(set_a, set_b, map_mixed);
    check(!same_map(map_a, map_b) && !same_map(map_mixed, map_a) && !same_map(map_mixed, map_b),
          "sets A, B and the mixed routing differ");
    swap(swap_edge);
    wait_for_sample(swap_edge - 1);
    check(trace_lane === sample_lanes(map_a, swap_edge - 1), "sample before the swap edge is wholly old");
    idle_cycle();
    check(trace_lane === sample_lanes(map_mixed, swap_edge), "sample of the swap edge is the mixed one");
    idle_cycle();
    check(trace_lane === sample_lanes(map_b, swap_edge + 1), "sample after the swap edge is wholly new");
    idle_cycles(300);

    // Write and swap in the same cycle
    $display("write and swap in the same cycle");
    set_c = set_b;
    set_c[0] = random_word();
    set_c[27] = random_word();
    set_c[13] = random_word();
    write_word(0, set_c[0], 1'b0);
    write_word(27, set_c[27], 1'b0);
    reference_map(set_b, set_b, map_b);
    reference_map(set_c, set_c, map_c);
    check(!same_map(map_b, map_c), "the rewritten words change the routing");
    write_word(13, set_c[13], 1'b1);
    swap_edge = edge_count + 1;
    set_b[0] = set_c[0];
    set_b[27] = set_c[27];
    reference_map(set_b, set_b, map_b);
    wait_for_sample(swap_edge + 1);
    check(trace_lane === sample_lanes(map_b, swap_edge + 1), "swap takes the shadows from before the write");
    idle_cycles(50);
    swap(swap_edge);
    wait_for_sample(swap_edge + 1);
    check(trace_lane === sample_lanes(map_c, swap_edge + 1), "next swap takes the written word");
    idle_cycles(50);

    // Words 30 and 31 are ignored
    $display("words 30 and 31 are ignored");
    for (int w = 0; w < 30; w++)
      write_word(w, set_c[w], 1'b0);
    write_word(30, random_word(), 1'b0);
    write_word(31, random_word(), 1'b0);
    write_word(30, ~set_c[14], 1'b0);
    write_word(31, ~set_c[15], 1'b0);
    swap(swap_edge);
    wait_for_sample(swap_edge + 1);
    check(trace_lane === sample_lanes(map_c, swap_edge + 1), "lanes unchanged after writes to 30 and 31");
    idle_cycles(50);

    // Random sets, writes in random order, swaps with writes pending
    $display("random sets and swaps");
    for (int round = 0; round < 20; round++) begin
      int order [30];
      for (int w = 0; w < 30; w++)
        order[w] = w;
      order.shuffle();
      set_a = random_set();
      for (int w = 0; w < 30; w++) begin
        if ($urandom_range(3) == 0)
          idle_cycle();
        write_word(order[w], set_a[order[w]], $urandom_range(15) == 0);
      end
      idle_cycles($urandom_range(3));
      swap(swap_edge);
      idle_cycles(40 + $urandom_range(40));
    end

    // Reset clears the actives and keeps the shadows
    $display("reset in mid-traffic keeps the shadows");
    set_b = random_set();
    write_set(set_b);
    idle_cycles(5);
    reset_tile(16);
    idle_cycles(3);
    for (int i = 0; i < 5; i++) begin
      idle_cycle();
      check(trace_lane === sample_history[(edge_count - 2) % HISTORY][63:0], "identity after reset");
    end
    swap(swap_edge);
    reference_map(set_b, set_b, map_b);
    wait_for_sample(swap_edge + 1);
    check(trace_lane === sample_lanes(map_b, swap_edge + 1), "swap after reset loads the kept shadows");
    idle_cycles(50);

    // Reset that meets a pending write and swap
    $display("reset meets a write and a swap");
    set_c = random_set();
    write_set(set_c);
    idle_cycles(2);
    write_word(5, random_word(), 1'b1);
    @(negedge clk_core);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_swap = 1'b0;
    idle_cycles(16);
    @(negedge clk_core);
    rst_n = 1'b1;
    idle_cycles(50);

    // Scan enable opens every gate
    $display("scan enable opens the clock gates");
    set_a = random_set();
    write_set(set_a);
    idle_cycles(2);
    @(negedge clk_core);
    scan_en = 1'b1;
    swap_edge = edge_count + 1;
    reference_map(set_a, set_a, map_a);
    wait_for_sample(swap_edge + 1);
    check(trace_lane === sample_lanes(map_a, swap_edge + 1), "scan enable loads the actives");
    idle_cycles(50);

    // Long random traffic
    $display("long random traffic");
    set_b = random_set();
    write_set(set_b);
    swap(swap_edge);
    idle_cycles(2000);

    checker_on = 1'b0;
    check(checked_samples > 2500, $sformatf("lane checker saw %0d samples", checked_samples));
    $display("lane checker compared %0d samples", checked_samples);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $error("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
