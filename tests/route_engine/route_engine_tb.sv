// Route engine unit testbench

module route_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 4;
  localparam int TILE_FIRST [ENGINES] = '{0, 3, 6, 7};
  localparam int TILE_COUNT [ENGINES] = '{4, 3, 2, 1};
  localparam int STEPS_PER_TILE = 1792;
  localparam int LOAD_LIMIT = 280;
  localparam int TILE_LIMIT = 2200;
  localparam int ROUTE_TIMEOUT = 20000;

  localparam int CASES = 13;
  localparam string CASE_NAME [CASES] = '{
    "identity", "shift64", "shift100", "reversed", "swap_pair", "lane0_input7",
    "random1", "random2", "random3", "random4",
    "repeat_tile2", "repeat_tile7", "repeat_tiles_3_6"
  };
  localparam int ROUTED_CASES = 10;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk_core = ~clk_core;

  // Case data
  logic [7:0]  set_entry [512];
  logic [8:0]  tile_repeat [8];
  logic [7:0]  perm_entry [2048];
  logic [15:0] table_word [14336];
  logic [63:0] settings_word [240];
  logic [7:0]  level_loops [56];
  int          case_set;
  string       case_dir;

  int passed = 0;
  int failed = 0;
  int reported = 0;

  function automatic void fail(string message);
    failed++;
    if (reported < 40) begin
      $display("FAIL %s", message);
    end
    reported++;
  endfunction

  function automatic void pass();
    passed++;
  endfunction

  // Control of all engines
  logic [ENGINES-1:0] check_start = '0;
  logic [ENGINES-1:0] route_start = '0;
  logic [4:0]         set_index = '0;
  logic [ENGINES-1:0] check_seen;
  logic [ENGINES-1:0] route_seen;
  logic               scan_en = 1'b0;
  logic               bist_sel_fwd = 1'b0;
  logic               bist_sel_inv = 1'b0;
  logic               bist_ce = 1'b0;
  logic               bist_we = 1'b0;
  logic [7:0]         bist_addr = '0;
  logic [31:0]        bist_wdata = '0;
  int                 store_grant_percent = 70;
  int                 cfg_grant_percent = 60;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int FIRST = TILE_FIRST[e];
    localparam int COUNT = TILE_COUNT[e];

    logic         busy;
    logic         check_done;
    logic         check_repeat;
    logic [2:0]   repeat_tile;
    logic [7:0]   repeat_index;
    logic         route_done;
    logic [31:0]  table_steps;
    logic [31:0]  table_cycles;
    logic         store_req;
    logic         store_gnt = 1'b0;
    logic [2:0]   store_tile;
    logic         store_word;
    logic [4:0]   store_set;
    logic         store_rvalid = 1'b0;
    logic [255:0] store_rdata = '0;
    logic         cfg_req;
    logic         cfg_gnt = 1'b0;
    logic [2:0]   cfg_tile;
    logic [4:0]   cfg_addr;
    logic [63:0]  cfg_data;
    logic [31:0]  bist_rdata_fwd;
    logic [31:0]  bist_rdata_inv;

    route_engine #(
      .TILE_FIRST (FIRST),
      .TILE_COUNT (COUNT)
    ) u_dut (
      .clk_core       (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .check_start    (check_start[e]),
      .route_start    (route_start[e]),
      .set_index      (set_index),
      .busy           (busy),
      .check_done     (check_done),
      .check_repeat   (check_repeat),
      .repeat_tile    (repeat_tile),
      .repeat_index   (repeat_index),
      .route_done     (route_done),
      .table_steps    (table_steps),
      .table_cycles   (table_cycles),
      .store_req      (store_req),
      .store_gnt      (store_gnt),
      .store_tile     (store_tile),
      .store_word     (store_word),
      .store_set      (store_set),
      .store_rvalid   (store_rvalid),
      .store_rdata    (store_rdata),
      .cfg_req        (cfg_req),
      .cfg_gnt        (cfg_gnt),
      .cfg_tile       (cfg_tile),
      .cfg_addr       (cfg_addr),
      .cfg_data       (cfg_data),
      .bist_sel_fwd   (bist_sel_fwd),
      .bist_sel_inv   (bist_sel_inv),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_wdata     (bist_wdata),
      .bist_rdata_fwd (bist_rdata_fwd),
      .bist_rdata_inv (bist_rdata_inv)
    );

    // Store with two cycles of read latency and random grant gaps
    logic [1:0] grant_history = '0;
    logic [2:0] grant_tile [2];
    logic       grant_word [2];
    logic       held_req = 1'b0;
    logic [2:0] held_tile;
    logic       held_word;

    always @(negedge clk_core) begin
      store_rvalid <= grant_history[1];
      if (grant_history[1]) begin
        for (int m = 0; m < 32; m++) begin
          store_rdata[8*m +: 8] <= set_entry[64 * grant_tile[1] + 32 * grant_word[1] + m];
        end
      end else begin
        store_rdata <= 'x;
      end
      grant_history[1] <= grant_history[0];
      grant_tile[1] <= grant_tile[0];
      grant_word[1] <= grant_word[0];
      grant_history[0] <= 1'b0;
      store_gnt <= 1'b0;

      if (rst_n && store_req) begin
        if (store_set != 5'(case_set)) begin
          fail($sformatf("engine %0d reads set %0d, not %0d", e, store_set, case_set));
        end
        if (int'(store_tile) < FIRST || int'(store_tile) >= FIRST + COUNT) begin
          fail($sformatf("engine %0d reads tile %0d outside its share", e, store_tile));
        end
        if (held_req && (store_tile != held_tile || store_word != held_word)) begin
          fail($sformatf("engine %0d changes a store request before its grant", e));
        end
        if ($urandom_range(99) < store_grant_percent) begin
          store_gnt <= 1'b1;
          grant_history[0] <= 1'b1;
          grant_tile[0] <= store_tile;
          grant_word[0] <= store_word;
          held_req <= 1'b0;
        end else begin
          held_req <= 1'b1;
          held_tile <= store_tile;
          held_word <= store_word;
        end
      end else begin
        if (rst_n && held_req) begin
          fail($sformatf("engine %0d drops a store request before its grant", e));
        end
        held_req <= 1'b0;
      end
    end

    // Settings bus with random grant gaps
    logic [29:0] words_seen [8];
    int          word_count;
    logic        held_cfg = 1'b0;
    logic [2:0]  held_cfg_tile;
    logic [4:0]  held_cfg_addr;
    logic [63:0] held_cfg_data;
    int          word_errors;

    always @(negedge clk_core) begin
      cfg_gnt <= 1'b0;
      if (rst_n && cfg_req) begin
        if (held_cfg && (cfg_tile != held_cfg_tile || cfg_addr != held_cfg_addr
                         || cfg_data != held_cfg_data)) begin
          fail($sformatf("engine %0d changes a settings word before its grant", e));
        end
        if ($urandom_range(99) < cfg_grant_percent) begin
          cfg_gnt <= 1'b1;
          held_cfg <= 1'b0;
          word_count++;
          if (int'(cfg_tile) < FIRST || int'(cfg_tile) >= FIRST + COUNT || cfg_addr > 5'd29) begin
            fail($sformatf("engine %0d sends tile %0d word %0d", e, cfg_tile, cfg_addr));
            word_errors++;
          end else if (words_seen[cfg_tile][cfg_addr]) begin
            fail($sformatf("engine %0d sends tile %0d word %0d twice", e, cfg_tile, cfg_addr));
            word_errors++;
          end else begin
            words_seen[cfg_tile][cfg_addr] = 1'b1;
            if (cfg_data !== settings_word[30 * cfg_tile + cfg_addr]) begin
              fail($sformatf("engine %0d tile %0d word %0d is %h, model %h", e, cfg_tile,
                             cfg_addr, cfg_data, settings_word[30 * cfg_tile + cfg_addr]));
              word_errors++;
            end
          end
        end else begin
          held_cfg <= 1'b1;
          held_cfg_tile <= cfg_tile;
          held_cfg_addr <= cfg_addr;
          held_cfg_data <= cfg_data;
        end
      end else begin
        if (rst_n && held_cfg) begin
          fail($sformatf("engine %0d drops a settings word before its grant", e));
        end
        held_cfg <= 1'b0;
      end
    end

    // Tables at each level start, loops and steps at each level end, cycles per tile
    int level_steps;
    int level_closes;
    int tile_start_cycle;
    int load_cycles [8];
    int tile_cycles [8];
    int cycle = 0;
    int route_start_cycle;
    int route_cycles;
    int check_start_cycle;
    int check_cycles;

    always @(negedge clk_core) begin
      cycle++;
      if (rst_n) begin
        if (u_dut.stream_init && !u_dut.check_init) begin
          tile_start_cycle = cycle + 1;
        end

        if (u_dut.kick) begin
          automatic int tile = FIRST + u_dut.tile_index;
          automatic int level = u_dut.level;
          automatic int errors = 0;
          automatic int bank = level % 2;
          for (int w = 0; w < 128; w++) begin
            automatic logic [31:0] fwd = u_dut.u_fwd_ram.u_macro.mem[128 * bank + w];
            automatic logic [31:0] inv = u_dut.u_inv_ram.u_macro.mem[128 * bank + w];
            if (fwd !== {16'd0, table_word[((7 * tile + level) * 2 + 0) * 128 + w]}) begin
              errors++;
              if (errors < 4) begin
                fail($sformatf("engine %0d tile %0d level %0d forward word %0d is %h, model %h", e,
                               tile, level, w, fwd, table_word[((7 * tile + level) * 2) * 128 + w]));
              end
            end
            if (inv !== {16'd0, table_word[((7 * tile + level) * 2 + 1) * 128 + w]}) begin
              errors++;
              if (errors < 4) begin
                fail($sformatf("engine %0d tile %0d level %0d inverse word %0d is %h, model %h", e,
                               tile, level, w, inv, table_word[((7 * tile + level) * 2 + 1) * 128 + w]));
              end
            end
          end
          if (errors == 0) begin
            pass();
          end else if (errors >= 4) begin
            fail($sformatf("engine %0d tile %0d level %0d has %0d wrong table words", e, tile,
                           level, errors));
          end
          if (level == 0) begin
            load_cycles[tile] = cycle - tile_start_cycle;
          end
          level_steps = 0;
          level_closes = 0;
        end

        if (u_dut.step_fwd || u_dut.step_inv) begin
          level_steps++;
        end
        if (u_dut.closed) begin
          level_closes++;
        end

        if (u_dut.step_inv && u_dut.last_step) begin
          automatic int tile = FIRST + u_dut.tile_index;
          automatic int level = u_dut.level;
          if (level_steps != 256) begin
            fail($sformatf("engine %0d tile %0d level %0d takes %0d steps", e, tile, level,
                           level_steps));
          end else begin
            pass();
          end
          if (level_closes != level_loops[7 * tile + level]) begin
            fail($sformatf("engine %0d tile %0d level %0d closes %0d loops, model %0d", e, tile,
                           level, level_closes, level_loops[7 * tile + level]));
          end else begin
            pass();
          end
          if (level == 6) begin
            tile_cycles[tile] = cycle + 1 - tile_start_cycle;
          end
        end

        if (route_start[e]) begin
          route_start_cycle = cycle;
          word_count = 0;
          word_errors = 0;
          for (int t = 0; t < 8; t++) begin
            words_seen[t] = '0;
          end
        end
        if (route_done) begin
          route_cycles = cycle - route_start_cycle;
        end
        if (check_start[e]) begin
          check_start_cycle = cycle;
        end
        if (check_done) begin
          check_cycles = cycle - check_start_cycle;
        end
      end
    end

    // Judge one engine's check
    task automatic judge_check();
      automatic int expect_tile = -1;
      for (int t = FIRST + COUNT - 1; t >= FIRST; t--) begin
        if (tile_repeat[t][8]) begin
          expect_tile = t;
        end
      end
      if (expect_tile < 0) begin
        if (check_repeat) begin
          fail($sformatf("engine %0d reports a repeat in tile %0d, index %0d", e, repeat_tile,
                         repeat_index));
        end else begin
          pass();
        end
      end else if (!check_repeat || repeat_tile != 3'(expect_tile)
                   || repeat_index != tile_repeat[expect_tile][7:0]) begin
        fail($sformatf("engine %0d reports repeat %0d tile %0d index %0d, model tile %0d index %0d",
                       e, check_repeat, repeat_tile, repeat_index, expect_tile,
                       tile_repeat[expect_tile][7:0]));
      end else begin
        pass();
      end
      $display("  engine %0d (tiles %0d-%0d): check %0d cycles, repeat %0d tile %0d index %0d", e,
               FIRST, FIRST + COUNT - 1, check_cycles, check_repeat, repeat_tile, repeat_index);
    endtask

    // Judge one engine's route
    task automatic judge_route();
      automatic int missing = 0;
      for (int t = FIRST; t < FIRST + COUNT; t++) begin
        missing += 30 - $countones(words_seen[t]);
        if (load_cycles[t] > LOAD_LIMIT) begin
          fail($sformatf("engine %0d tile %0d load takes %0d cycles", e, t, load_cycles[t]));
        end else begin
          pass();
        end
        if (tile_cycles[t] > TILE_LIMIT) begin
          fail($sformatf("engine %0d tile %0d takes %0d cycles", e, t, tile_cycles[t]));
        end else begin
          pass();
        end
        $display("  engine %0d tile %0d: load %0d cycles, tile %0d cycles", e, t, load_cycles[t],
                 tile_cycles[t]);
      end
      if (missing != 0 || word_count != 30 * COUNT) begin
        fail($sformatf("engine %0d sends %0d words, %0d missing", e, word_count, missing));
      end else if (word_errors == 0) begin
        pass();
      end
      if (table_steps != 32'(STEPS_PER_TILE * COUNT)) begin
        fail($sformatf("engine %0d counts %0d table steps", e, table_steps));
      end else begin
        pass();
      end
      if (table_cycles != table_steps) begin
        fail($sformatf("engine %0d counts %0d table cycles for %0d steps", e, table_cycles,
                       table_steps));
      end else begin
        pass();
      end
      $display("  engine %0d: route %0d cycles, %0d steps, %0d table cycles, %0d words", e,
               route_cycles, table_steps, table_cycles, word_count);
    endtask

    // Store data must only arrive on an empty or emptying lane buffer
    assert property (@(posedge clk_core) disable iff (!rst_n)
      u_dut.store_rvalid && u_dut.stream_on |->
        (u_dut.lane_count == 6'd0) || (u_dut.lane_count == 6'd1 && u_dut.lane_take));

    // The write queues must never hold more than two words
    assert property (@(posedge clk_core) disable iff (!rst_n)
      u_dut.fwd_push && !u_dut.fwd_pop |-> !u_dut.fwd_queue_valid[1]);

    assert property (@(posedge clk_core) disable iff (!rst_n)
      u_dut.inv_push && !u_dut.inv_pop |-> !u_dut.inv_queue_valid[1]);

    // Control outputs must be known once reset has acted
    always @(negedge clk_core) begin
      if (rst_n && $isunknown({busy, check_done, route_done, store_req, cfg_req, check_repeat})) begin
        fail($sformatf("engine %0d drives an unknown control output", e));
      end
    end

    always @(posedge clk_core) begin
      if (check_done) begin
        check_seen[e] <= 1'b1;
      end
      if (route_done) begin
        route_seen[e] <= 1'b1;
      end
    end
  end

  // Read one case's files
  task automatic read_case(int index);
    string base;
    base = {case_dir, "/", CASE_NAME[index]};
    set_entry = '{default: 'x};
    tile_repeat = '{default: 'x};
    perm_entry = '{default: 'x};
    table_word = '{default: 'x};
    settings_word = '{default: 'x};
    level_loops = '{default: 'x};
    $readmemh({base, ".set.hex"}, set_entry);
    $readmemh({base, ".repeat.hex"}, tile_repeat);
    if (index < ROUTED_CASES) begin
      $readmemh({base, ".perm.hex"}, perm_entry);
      $readmemh({base, ".tables.hex"}, table_word);
      $readmemh({base, ".settings.hex"}, settings_word);
      $readmemh({base, ".loops.hex"}, level_loops);
    end
    if (set_entry[511] === 8'bx || tile_repeat[7] === 9'bx) begin
      $fatal(1, "case %s is missing or short", base);
    end
    if (index < ROUTED_CASES && (settings_word[239] === 64'bx || table_word[14335] === 16'bx
                                 || level_loops[55] === 8'bx)) begin
      $fatal(1, "case %s is missing or short", base);
    end
  endtask

  // Wait for every engine's done pulse, or time out
  task automatic wait_done(bit route);
    int waited;
    waited = 0;
    while ((route ? route_seen : check_seen) != '1) begin
      @(posedge clk_core);
      waited++;
      if (waited > ROUTE_TIMEOUT) begin
        fail($sformatf("%s does not finish: done %b", route ? "route" : "check",
                       route ? route_seen : check_seen));
        break;
      end
    end
    @(negedge clk_core);
  endtask

  // Access both table SRAMs through the BIST pins, once in shift mode
  task automatic bist_access(bit inverse, bit shift, logic [7:0] address, logic [31:0] data);
    @(posedge clk_core);
    #0.1;
    scan_en = shift;
    bist_sel_fwd = !inverse;
    bist_sel_inv = inverse;
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = address;
    bist_wdata = data;
    @(posedge clk_core);
    #0.1;
    scan_en = 1'b0;
    bist_we = 1'b0;
    @(posedge clk_core);
    #0.1;
    bist_ce = 1'b0;
    bist_sel_fwd = 1'b0;
    bist_sel_inv = 1'b0;
  endtask

  task automatic bist_check();
    for (int side = 0; side < 2; side++) begin
      automatic logic [31:0] word = 32'h5a00_0000 | 32'(side << 16) | 32'h00c3;
      bist_access(side[0], 1'b0, 8'h9d, word);
      if ((side ? g_engine[2].bist_rdata_inv : g_engine[2].bist_rdata_fwd) !== word) begin
        fail($sformatf("BIST reads %h from the %s table, wrote %h", side ? g_engine[2].bist_rdata_inv
                       : g_engine[2].bist_rdata_fwd, side ? "inverse" : "forward", word));
      end else begin
        pass();
      end
      bist_access(side[0], 1'b1, 8'h9d, ~word);
      if ((side ? g_engine[2].u_dut.u_inv_ram.u_macro.mem[8'h9d] : g_engine[2].u_dut.u_fwd_ram.u_macro.mem[8'h9d])
          !== word) begin
        fail($sformatf("a BIST write in shift mode reaches the %s table", side ? "inverse" : "forward"));
      end else begin
        pass();
      end
    end
    $display("BIST access to both tables: %0d passed, %0d failed", passed, failed);
  endtask

  // Run check and route on every case
  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    void'($value$plusargs("store_grant=%d", store_grant_percent));
    void'($value$plusargs("cfg_grant=%d", cfg_grant_percent));
    check_seen = '0;
    route_seen = '0;
    repeat (20) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (5) @(negedge clk_core);
    bist_check();

    for (int c = 0; c < CASES; c++) begin
      read_case(c);
      case_set = $urandom_range(31);
      set_index = 5'(case_set);
      $display("case %s, set %0d", CASE_NAME[c], case_set);

      check_seen = '0;
      @(posedge clk_core);
      #0.1 check_start = '1;
      @(posedge clk_core);
      #0.1 check_start = '0;
      wait_done(1'b0);
      g_engine[0].judge_check();
      g_engine[1].judge_check();
      g_engine[2].judge_check();
      g_engine[3].judge_check();

      if (c < ROUTED_CASES) begin
        route_seen = '0;
        @(posedge clk_core);
        #0.1 route_start = '1;
        @(posedge clk_core);
        #0.1 route_start = '0;
        wait_done(1'b1);
        repeat (4) @(negedge clk_core);
        g_engine[0].judge_route();
        g_engine[1].judge_route();
        g_engine[2].judge_route();
        g_engine[3].judge_route();
      end
      $display("after case %s: %0d passed, %0d failed", CASE_NAME[c], passed, failed);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "route engine unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "route engine unit test timed out");
  end

endmodule
