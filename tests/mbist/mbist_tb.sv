// Memory BIST and test access port testbench

`timescale 1ns/1ps

module mbist_tb;

  localparam int ENGINES = 2;
  localparam int SRAMS = 2 * ENGINES + 2;
  localparam int MARCH_ACCESSES = 2560;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1F5001;

  // Clocks, resets and TAP pins
  logic    tck = 1'b0;
  logic    clk_core = 1'b0;
  logic    trst_n = 1'b0;
  logic    rst_n = 1'b0;
  logic    tms = 1'b1;
  logic    tdi = 1'b0;
  realtime core_shift = 0ns;

  always #20ns tck = ~tck;

  // Core clock period in whole picoseconds: the release's 0.943 ns unless
  // +period_ns= gives another (0.833 for the 1.2 GHz grade)
  function automatic int core_period_ps();
    real period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    return int'(period_ns * 1000.0);
  endfunction

  // Run clk_core at that period, the low phase first and the shorter (471 and
  // 472 ps at 0.943 ns, 416 and 417 ps at 0.833 ns); core_shift stretches one
  // low phase to move it against tck
  initial begin
    int phase_ps;
    int period_ps;
    period_ps = core_period_ps();
    if (period_ps < 2) begin
      $fatal(1, "+period_ns gives a period of %0d ps", period_ps);
    end
    if ($value$plusargs("core_phase_ps=%d", phase_ps)) begin
      #(phase_ps * 1ps);
    end
    forever begin
      #((period_ps / 2) * 1ps) clk_core = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk_core = 1'b0;
      if (core_shift > 0ns) begin
        #(core_shift);
        core_shift = 0ns;
      end
    end
  end

  // Units under test
  logic                       tdo;
  logic                       mbist_start;
  logic [3:0]                 mbist_select;
  logic                       mbist_done;
  logic                       mbist_fail;
  logic [3:0]                 mbist_ran_select;
  logic                       bist_req;
  logic                       bist_gnt = 1'b0;
  logic                       bist_end;
  logic [SRAMS-1:0]           bist_sel;
  logic                       bist_ce;
  logic                       bist_we;
  logic [7:0]                 bist_addr;
  logic [255:0]               bist_wdata;
  logic [255:0]               rdata_store0;
  logic [255:0]               rdata_store1;
  logic [2*ENGINES-1:0][31:0] rdata_table;

  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .rst_n           (rst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_start     (mbist_start),
    .mbist_select    (mbist_select),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_ran_select(mbist_ran_select)
  );

  mbist_ctrl #(
    .ENGINES(ENGINES)
  ) u_mbist (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .mbist_start      (mbist_start),
    .mbist_select     (mbist_select),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_ran_select (mbist_ran_select),
    .bist_req         (bist_req),
    .bist_gnt         (bist_gnt),
    .bist_end         (bist_end),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata_store0(rdata_store0),
    .bist_rdata_store1(rdata_store1),
    .bist_rdata_table (rdata_table)
  );

  // SRAMs: each slot holds the kit model and a stuck-cell variant, and use_faulty picks one
  logic [SRAMS-1:0] use_faulty = '0;
  logic [7:0]       fault_addr = 8'd0;
  int               fault_bit = 0;
  logic             fault_value = 1'b0;

  for (genvar n = 0; n < SRAMS; n++) begin : g_sram
    localparam int WIDTH = (n < 2) ? 256 : 32;
    logic             ce;
    logic             ce_seen = 1'b0;
    logic [WIDTH-1:0] kit_rdata;
    logic [WIDTH-1:0] faulty_rdata;
    logic [WIDTH-1:0] rdata;

    // Stand in for the wrapper's BIST multiplexer, with the function side idle
    assign ce = bist_sel[n] & bist_ce;

    if (n < 2) begin : g_store
      fakeram7_256x256 u_macro (
        .rd_out (kit_rdata),
        .addr_in(bist_addr),
        .we_in  (bist_we),
        .wd_in  (bist_wdata),
        .clk    (clk_core),
        .ce_in  (ce & ~use_faulty[n])
      );

      task automatic fill_random();
        for (int a = 0; a < 256; a++) begin
          mbist_tb.g_sram[n].g_store.u_macro.mem[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      endtask

      function automatic int nonzero_words();
        int words = 0;
        for (int a = 0; a < 256; a++) begin
          if (mbist_tb.g_sram[n].g_store.u_macro.mem[a] !== '0) begin
            words++;
          end
        end
        return words;
      endfunction
    end else begin : g_table
      fakeram7_256x32 u_macro (
        .rd_out (kit_rdata),
        .addr_in(bist_addr),
        .we_in  (bist_we),
        .wd_in  (bist_wdata[31:0]),
        .clk    (clk_core),
        .ce_in  (ce & ~use_faulty[n])
      );

      task automatic fill_random();
        for (int a = 0; a < 256; a++) begin
          mbist_tb.g_sram[n].g_table.u_macro.mem[a] = $urandom;
        end
      endtask

      function automatic int nonzero_words();
        int words = 0;
        for (int a = 0; a < 256; a++) begin
          if (mbist_tb.g_sram[n].g_table.u_macro.mem[a] !== '0) begin
            words++;
          end
        end
        return words;
      endfunction
    end

    stuck_bit_sram #(
      .WIDTH(WIDTH)
    ) u_faulty (
      .rd_out     (faulty_rdata),
      .addr_in    (bist_addr),
      .we_in      (bist_we),
      .wd_in      (bist_wdata[WIDTH-1:0]),
      .clk        (clk_core),
      .ce_in      (ce & use_faulty[n]),
      .fault_addr (fault_addr),
      .fault_bit  (fault_bit),
      .fault_value(fault_value)
    );

    // Drive X after a cycle without an access, as the kit's own model does
    always @(posedge clk_core) begin
      ce_seen <= ce;
    end

    assign rdata = ce_seen ? (use_faulty[n] ? faulty_rdata : kit_rdata) : 'x;
  end

  assign rdata_store0 = g_sram[0].rdata;
  assign rdata_store1 = g_sram[1].rdata;

  for (genvar t = 0; t < 2 * ENGINES; t++) begin : g_table_rdata
    assign rdata_table[t] = g_sram[t+2].rdata;
  end

  task automatic fill_sram(input int n);
    case (n)
      0: g_sram[0].g_store.fill_random();
      1: g_sram[1].g_store.fill_random();
      2: g_sram[2].g_table.fill_random();
      3: g_sram[3].g_table.fill_random();
      4: g_sram[4].g_table.fill_random();
      5: g_sram[5].g_table.fill_random();
      default: $fatal(1, "no SRAM %0d in the bench", n);
    endcase
  endtask

  function automatic int sram_nonzero_words(input int n);
    case (n)
      0: return g_sram[0].g_store.nonzero_words();
      1: return g_sram[1].g_store.nonzero_words();
      2: return g_sram[2].g_table.nonzero_words();
      3: return g_sram[3].g_table.nonzero_words();
      4: return g_sram[4].g_table.nonzero_words();
      5: return g_sram[5].g_table.nonzero_words();
      default: return -1;
    endcase
  endfunction

  // Grant the SRAMs grant_delay cycles after a request, unless held back
  bit grant_hold = 1'b0;
  int grant_delay = 3;
  int request_age = 0;

  always @(posedge clk_core) begin
    if (!rst_n || !bist_req) begin
      bist_gnt <= 1'b0;
      request_age <= 0;
    end else begin
      request_age <= request_age + 1;
      if (!grant_hold && request_age >= grant_delay) begin
        bist_gnt <= 1'b1;
      end
    end
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check_that(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL: %s", what);
    end
  endtask

  // Expected March C- accesses, built from the element list
  bit expected_write [$];
  int expected_addr [$];
  bit expected_value [$];

  task automatic add_element(input bit down, input bit has_read, input bit read_value, input bit has_write, input bit write_value);
    for (int i = 0; i < 256; i++) begin
      int address = down ? 255 - i : i;
      if (has_read) begin
        expected_write.push_back(1'b0);
        expected_addr.push_back(address);
        expected_value.push_back(read_value);
      end
      if (has_write) begin
        expected_write.push_back(1'b1);
        expected_addr.push_back(address);
        expected_value.push_back(write_value);
      end
    end
  endtask

  initial begin
    add_element(0, 0, 0, 1, 0);
    add_element(0, 1, 0, 1, 1);
    add_element(0, 1, 1, 1, 0);
    add_element(1, 1, 0, 1, 1);
    add_element(1, 1, 1, 1, 0);
    add_element(0, 1, 0, 0, 0);
  end

  // Watch every SRAM access and the handshake
  longint core_cycle = 0;
  bit     core_ready = 1'b0;
  int     expected_sram = 0;
  int     access_count = 0;
  int     access_errors = 0;
  int     protocol_errors = 0;
  int     end_count = 0;
  int     request_cycles = 0;
  longint grant_cycle = 0;
  longint done_cycle = 0;
  logic   gnt_seen = 1'b0;
  logic   done_seen = 1'b0;
  logic   fail_seen = 1'b0;
  logic   end_seen = 1'b0;

  task automatic protocol_error(input string what);
    protocol_errors++;
    if (protocol_errors <= 20) begin
      $error("protocol: %s at cycle %0d", what, core_cycle);
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_n === 1'b1 && core_ready) begin
      if ($isunknown({mbist_done, mbist_fail, mbist_ran_select, bist_req, bist_sel, bist_ce, bist_end})) begin
        protocol_error("unknown control output");
      end
      if ((bist_sel != '0 || bist_ce) && !bist_gnt) begin
        protocol_error("SRAM selected without the grant");
      end
      if (bist_ce && bist_sel != SRAMS'(1) << expected_sram) begin
        protocol_error($sformatf("access with bist_sel %b, expected SRAM %0d", bist_sel, expected_sram));
      end
      if (mbist_fail && !mbist_done) begin
        protocol_error("fail without done");
      end
      if (mbist_done && done_seen && mbist_fail !== fail_seen) begin
        protocol_error("fail changed while done was high");
      end
      if (bist_end && (end_seen || !bist_gnt)) begin
        protocol_error("bist_end longer than a cycle or without the grant");
      end
      if (bist_gnt && !gnt_seen) begin
        grant_cycle <= core_cycle;
        access_count <= 0;
        access_errors <= 0;
      end
      if (mbist_done && !done_seen) begin
        done_cycle <= core_cycle;
      end
      if (bist_end) begin
        end_count <= end_count + 1;
      end
      if (bist_req) begin
        request_cycles <= request_cycles + 1;
      end
      if (bist_ce) begin
        bit data_ok;
        data_ok = (expected_sram < 2) ? (bist_wdata === {256{expected_value[access_count]}}) : (bist_wdata[31:0] === {32{expected_value[access_count]}});
        if (access_count >= MARCH_ACCESSES) begin
          access_errors <= access_errors + 1;
        end else if (bist_we !== expected_write[access_count] || bist_addr !== 8'(expected_addr[access_count]) || (bist_we && !data_ok)) begin
          access_errors <= access_errors + 1;
          if (access_errors < 5) begin
            $display("  access %0d: we %b addr %0d, expected we %b addr %0d value %b", access_count, bist_we, bist_addr, expected_write[access_count], expected_addr[access_count], expected_value[access_count]);
          end
        end
        access_count <= access_count + 1;
      end
    end
    gnt_seen <= bist_gnt;
    done_seen <= mbist_done;
    fail_seen <= mbist_fail;
    end_seen <= bist_end;
  end

  // tdo may change only on the falling edge of tck
  always @(tdo) begin
    if (trst_n === 1'b1 && $time > 0 && tck !== 1'b0) begin
      protocol_error("tdo changed while tck was high");
    end
  end

  // TAP driver: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  logic [3:0] current_ir = IR_IDCODE;
  logic [4:0] ctrl_shadow = 5'd0;
  logic [4:0] ctrl_at_update;

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) begin
      tap_clock(1'b0, 1'b0, unused);
    end
  endtask

  // Shift an instruction or data register from Run-Test/Idle back to Run-Test/Idle,
  // optionally through Pause after bit pause_after
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in, output logic [31:0] data_out, input int pause_after = -1);
    logic bit_out;
    tap_clock(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_clock(1'b1, 1'b0, bit_out);
    end
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1 || i == pause_after, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after && i != length - 1) begin
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
      end
    end
    tap_clock(1'b1, 1'b0, bit_out);
    #1ns;
    ctrl_at_update = {mbist_select, mbist_start};
    tap_clock(1'b0, 1'b0, bit_out);
    #1ns;
  endtask

  task automatic set_ir(input logic [3:0] code, input int pause_after = -1);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(code), captured, pause_after);
    check_that(captured[3:0] == 4'b0001, $sformatf("Capture-IR loads 0001 (got %b)", captured[3:0]));
    current_ir = code;
  endtask

  task automatic read_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out, input int pause_after = -1);
    tap_shift(1'b0, length, data_in, data_out, pause_after);
  endtask

  task automatic write_ctrl(input logic [3:0] select, input logic start);
    logic [31:0] captured;
    if (current_ir != IR_MBIST_CTRL) begin
      set_ir(IR_MBIST_CTRL);
    end
    read_dr(5, {27'd0, select, start}, captured);
    check_that(captured[4:0] == ctrl_shadow, $sformatf("MBIST_CTRL reads back %b (got %b)", ctrl_shadow, captured[4:0]));
    check_that(ctrl_at_update == ctrl_shadow, "MBIST_CTRL outputs hold until Update-DR");
    ctrl_shadow = {select, start};
    check_that({mbist_select, mbist_start} == ctrl_shadow, "MBIST_CTRL outputs take the new value at Update-DR");
  endtask

  task automatic read_status(output logic [5:0] status);
    logic [31:0] captured;
    if (current_ir != IR_MBIST_STATUS) begin
      set_ir(IR_MBIST_STATUS);
    end
    read_dr(6, 32'h3F, captured);
    status = captured[5:0];
  endtask

  task automatic trst_pulse();
    trst_n = 1'b0;
    #1ps;
    check_that(mbist_start === 1'b0 && mbist_select === 4'd0, "trst_n clears MBIST_CTRL at once");
    #80ns;
    trst_n = 1'b1;
    current_ir = IR_IDCODE;
    ctrl_shadow = 5'd0;
    tap_idle(1);
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  // Assert and release the core reset at a random point of the core period,
  // up to 900 ps into it at 0.943 ns and the same share of another period
  task automatic core_reset(input int cycles);
    #($urandom_range(core_period_ps() * 900 / 943) * 1ps);
    rst_n = 1'b0;
    core_cycles(cycles);
    #($urandom_range(core_period_ps() * 900 / 943) * 1ps);
    rst_n = 1'b1;
  endtask

  // Wait for a run to start on the SRAM bus, up to a limit
  task automatic wait_for_access(input int limit, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < limit && !seen; i++) begin
      @(posedge clk_core);
      seen = bist_ce;
    end
  endtask

  // Poll MBIST_STATUS until done; done and fail must stay 0 before that
  task automatic poll_status(output logic [5:0] status, output int polls);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (!status[0]) begin
        check_that(status[1] == 1'b0, "fail stays 0 while done is 0");
      end
    end while (!status[0] && polls < 40);
  endtask

  // Run March C- on SRAM n through the TAP and check its result
  task automatic bist_run(input int n, input bit expect_fail);
    logic [5:0] status;
    int         polls;
    int         ends_before;
    expected_sram = n;
    ends_before = end_count;
    if (!expect_fail) begin
      fill_sram(n);
    end
    write_ctrl(4'(n), 1'b1);
    poll_status(status, polls);
    check_that(status == {4'(n), expect_fail, 1'b1}, $sformatf("SRAM %0d: status %b, expected done, fail %0d, SRAM %0d", n, status, expect_fail, n));
    check_that(access_count == MARCH_ACCESSES && access_errors == 0, $sformatf("SRAM %0d: %0d accesses, %0d off the March C- sequence", n, access_count, access_errors));
    check_that(end_count == ends_before + 1, "bist_end pulses once at the end of the run");
    if (!expect_fail) begin
      check_that(sram_nonzero_words(n) == 0, $sformatf("SRAM %0d: every word reads 0 after the run (%0d do not)", n, sram_nonzero_words(n)));
    end
    $display("[%0t] SRAM %0d: done after %0d cycles from the grant, %0d accesses, fail %0d, %0d status reads", $time, n, done_cycle - grant_cycle, access_count, status[1], polls);
    write_ctrl(4'(n), 1'b0);
    read_status(status);
    check_that(status == 6'b000000, "a falling start clears done and fail");
  endtask

  task automatic fault_run(input int n, input logic [7:0] address, input int bit_index, input logic value);
    $display("[%0t] forced fail: SRAM %0d, address %0d, bit %0d stuck at %0d", $time, n, address, bit_index, value);
    use_faulty[n] = 1'b1;
    fault_addr = address;
    fault_bit = bit_index;
    fault_value = value;
    bist_run(n, 1'b1);
    use_faulty[n] = 1'b0;
  endtask

  // Reset the TAP in mid-run and count the clk_core edges until the SRAM bus is released
  task automatic trst_abort(input int n, input int run_cycles);
    bit seen;
    int ends_before;
    int edges;
    expected_sram = n;
    write_ctrl(4'(n), 1'b1);
    wait_for_access(20000, seen);
    check_that(seen, $sformatf("SRAM %0d: run started", n));
    core_cycles(run_cycles);
    #($urandom_range(core_period_ps() - 1) * 1ps);
    ends_before = end_count;
    fork
      trst_pulse();
      begin
        edges = 0;
        while (edges < 10 && (bist_sel != '0 || bist_ce)) begin
          @(posedge clk_core);
          #1ps;
          edges++;
        end
      end
    join
    $display("[%0t] trst_n released SRAM %0d after %0d clk_core edges", $time, n, edges);
    check_that(edges <= 3, $sformatf("TAP reset releases the SRAMs within 3 clk_core cycles (took %0d)", edges));
    check_that(end_count == ends_before + 1, "bist_end pulses once at the abort");
    check_that(!mbist_done && !mbist_fail, "abort clears done and fail");
  endtask

  // Fail a run on SRAM n and leave start high, so that done and fail stay
  task automatic failed_run(input int n, input logic [7:0] address, input int bit_index, input logic value);
    logic [5:0] status;
    int         polls;
    expected_sram = n;
    use_faulty[n] = 1'b1;
    fault_addr = address;
    fault_bit = bit_index;
    fault_value = value;
    write_ctrl(4'(n), 1'b1);
    poll_status(status, polls);
    use_faulty[n] = 1'b0;
    check_that(status == {4'(n), 1'b1, 1'b1}, $sformatf("SRAM %0d fails before the core reset (status %b)", n, status));
  endtask

  // Reset leads inside each tck cycle before the capture
  localparam int RESET_LEADS_NS [6] = '{1, 6, 13, 21, 29, 37};

  // Scan MBIST_STATUS from Run-Test/Idle with a core reset that falls
  // lead_ps before the Capture-DR edge and stays low for 16 clk_core cycles.
  // The scan starts on a tck rising edge, so the capture lands on the seventh
  // edge after it: four in Run-Test/Idle, Select-DR, Capture-DR, then the
  // edge that leaves Capture-DR.
  task automatic status_across_reset(input int lead_ps, output logic [5:0] status, output int tck_cycle);
    logic [31:0] captured;
    realtime     capture_edge;
    realtime     reset_fall;
    tap_idle(1);
    capture_edge = $realtime + 280ns;
    fork
      begin
        #(capture_edge - $realtime - lead_ps * 1ps);
        rst_n = 1'b0;
        reset_fall = $realtime;
        core_cycles(16);
        #((core_period_ps() / 3) * 1ps);
        rst_n = 1'b1;
      end
      begin
        tap_idle(4);
        read_dr(6, 32'h3F, captured);
      end
    join
    status = captured[5:0];
    tck_cycle = int'($floor((capture_edge - reset_fall) / 40ns)) + 1;
  endtask

  // Tests
  logic [31:0] captured;
  logic [5:0]  status;
  bit          seen;
  int          ends_before;
  int          requests_before;
  int          polls;

  initial begin
    #2ms;
    $error("watchdog: the bench did not finish");
    $finish;
  end

  initial begin
    if ($test$plusargs("period_ns=")) begin
      $display("[%0t] clk_core %0.3f ns from +period_ns", $time, core_period_ps() / 1000.0);
    end
    $display("[%0t] reset", $time);
    #100ns;
    trst_n = 1'b1;
    core_cycles(20);
    rst_n = 1'b1;
    core_ready = 1'b1;
    tap_idle(2);

    $display("[%0t] IDCODE after reset", $time);
    read_dr(32, 32'h0, captured);
    check_that(captured == IDCODE_VALUE, $sformatf("IDCODE after trst_n (got %h)", captured));
    set_ir(IR_IDCODE);
    read_dr(32, 32'hFFFF_FFFF, captured);
    check_that(captured == IDCODE_VALUE, $sformatf("IDCODE instruction (got %h)", captured));
    read_dr(32, 32'h0, captured, 9);
    check_that(captured == IDCODE_VALUE, $sformatf("IDCODE through Pause-DR (got %h)", captured));

    $display("[%0t] BYPASS and unused codes", $time);
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) begin
        continue;
      end
      set_ir(4'(code));
      read_dr(9, 32'h1A5, captured);
      check_that(captured[8:0] == {8'hA5, 1'b0}, $sformatf("code %h is a 1-bit bypass (got %b)", code, captured[8:0]));
    end

    $display("[%0t] MBIST_CTRL read back and Test-Logic-Reset", $time);
    set_ir(IR_MBIST_CTRL, 1);
    write_ctrl(4'hA, 1'b0);
    write_ctrl(4'h5, 1'b0);
    write_ctrl(4'h5, 1'b0);
    read_status(status);
    check_that(status == 6'b000000, "MBIST_STATUS reads 0 before any run");
    read_status(status);
    check_that(status == 6'b000000, "MBIST_STATUS is read only");
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    #1ns;
    check_that(mbist_start === 1'b0 && mbist_select === 4'd0, "Test-Logic-Reset clears MBIST_CTRL");
    tap_idle(1);
    current_ir = IR_IDCODE;
    ctrl_shadow = 5'd0;
    read_dr(32, 32'h0, captured);
    check_that(captured == IDCODE_VALUE, "Test-Logic-Reset loads IDCODE");
    write_ctrl(4'h3, 1'b0);

    $display("[%0t] pass on every SRAM", $time);
    for (int n = 0; n < SRAMS; n++) begin
      bist_run(n, 1'b0);
    end

    $display("[%0t] forced fails", $time);
    fault_run(0, 8'd0, 255, 1'b1);
    fault_run(1, 8'd131, 0, 1'b0);
    fault_run(2, 8'd255, 31, 1'b1);
    fault_run(3, 8'd77, 16, 1'b0);
    fault_run(5, 8'd200, 7, 1'b1);

    $display("[%0t] SRAM numbers above the last one", $time);
    for (int s = SRAMS; s < 16; s += 3) begin
      requests_before = request_cycles;
      write_ctrl(4'(s), 1'b1);
      core_cycles(300);
      check_that(request_cycles == requests_before, $sformatf("select %0d requests nothing", s));
      write_ctrl(4'd2, 1'b1);
      core_cycles(300);
      check_that(request_cycles == requests_before, "a new select with start held high requests nothing");
      read_status(status);
      check_that(status == 6'b000000, "no run, no done");
      write_ctrl(4'd2, 1'b0);
    end

    $display("[%0t] select changed during a run", $time);
    expected_sram = 4;
    write_ctrl(4'd4, 1'b1);
    wait_for_access(20000, seen);
    write_ctrl(4'd1, 1'b1);
    poll_status(status, polls);
    check_that(status == {4'd4, 1'b0, 1'b1}, $sformatf("the run reports the SRAM that it started on (status %b)", status));
    check_that(access_count == MARCH_ACCESSES && access_errors == 0, "SRAM 4 stays under test");
    write_ctrl(4'd1, 1'b0);

    $display("[%0t] abort by trst_n, then a run on another SRAM", $time);
    trst_abort(1, 1200);
    read_dr(32, 32'h0, captured);
    check_that(captured == IDCODE_VALUE, "trst_n loads IDCODE");
    read_status(status);
    check_that(status == 6'b000000, "no done after the abort");
    bist_run(4, 1'b0);

    $display("[%0t] abort by trst_n after a fault was seen, then a good SRAM", $time);
    use_faulty[3] = 1'b1;
    fault_addr = 8'd2;
    fault_bit = 3;
    fault_value = 1'b1;
    trst_abort(3, 1500);
    use_faulty[3] = 1'b0;
    bist_run(1, 1'b0);

    $display("[%0t] trst_n after a failed run, then a good SRAM", $time);
    use_faulty[5] = 1'b1;
    fault_addr = 8'd10;
    fault_bit = 30;
    fault_value = 1'b0;
    expected_sram = 5;
    write_ctrl(4'd5, 1'b1);
    poll_status(status, polls);
    check_that(status == {4'd5, 1'b1, 1'b1}, $sformatf("SRAM 5 fails (status %b)", status));
    use_faulty[5] = 1'b0;
    ends_before = end_count;
    trst_pulse();
    core_cycles(4);
    check_that(!mbist_done && !mbist_fail, "trst_n clears done and fail of a finished run");
    check_that(end_count == ends_before, "no bist_end without a run");
    read_status(status);
    check_that(status == 6'b000000, "no done after trst_n");
    bist_run(2, 1'b0);

    $display("[%0t] abort through Test-Logic-Reset by tms", $time);
    expected_sram = 1;
    write_ctrl(4'd1, 1'b1);
    wait_for_access(20000, seen);
    ends_before = end_count;
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b1, 1'b0, seen);
    tap_idle(1);
    current_ir = IR_IDCODE;
    ctrl_shadow = 5'd0;
    check_that(end_count == ends_before + 1 && !bist_ce && bist_sel == '0, "Test-Logic-Reset aborts the run");

    $display("[%0t] core reset with start held high", $time);
    bist_run(3, 1'b0);
    write_ctrl(4'd3, 1'b1);
    poll_status(status, polls);
    check_that(status == {4'd3, 1'b0, 1'b1}, "SRAM 3 passes before the reset");
    core_reset(16);
    check_that(!mbist_done && !bist_req, "core reset clears done and the request");
    requests_before = request_cycles;
    core_cycles(4000);
    check_that(request_cycles == requests_before, "start held across a core reset requests nothing");
    read_status(status);
    check_that(status == 6'b000000, "no done after the core reset");
    write_ctrl(4'd3, 1'b0);
    bist_run(5, 1'b0);

    $display("[%0t] core reset during a run with start held high", $time);
    expected_sram = 0;
    write_ctrl(4'd0, 1'b1);
    wait_for_access(20000, seen);
    core_cycles(700);
    ends_before = end_count;
    core_reset(16);
    check_that(!bist_ce && bist_sel == '0 && !bist_req, "core reset releases the SRAMs");
    requests_before = request_cycles;
    core_cycles(4000);
    check_that(request_cycles == requests_before, "no restart after the core reset");
    check_that(end_count == ends_before, "no bist_end from a core reset");
    write_ctrl(4'd0, 1'b0);
    bist_run(1, 1'b0);

    $display("[%0t] core reset with start low, then a run", $time);
    core_reset(16);
    bist_run(2, 1'b0);

    $display("[%0t] request waits for the grant", $time);
    grant_hold = 1'b1;
    expected_sram = 5;
    write_ctrl(4'd5, 1'b1);
    core_cycles(5);
    requests_before = request_cycles;
    core_cycles(3000);
    check_that(request_cycles - requests_before == 3000, $sformatf("bist_req held while pending (%0d of 3000 cycles)", request_cycles - requests_before));
    check_that(access_count == MARCH_ACCESSES, "no SRAM access before the grant");
    read_status(status);
    check_that(status == 6'b000000, "no done while pending");
    grant_hold = 1'b0;
    poll_status(status, polls);
    check_that(status == {4'd5, 1'b0, 1'b1}, $sformatf("run after a late grant passes (status %b)", status));
    check_that(access_count == MARCH_ACCESSES && access_errors == 0, "full March C- after a late grant");
    write_ctrl(4'd5, 1'b0);

    $display("[%0t] abort while pending", $time);
    grant_hold = 1'b1;
    ends_before = end_count;
    write_ctrl(4'd0, 1'b1);
    core_cycles(5);
    check_that(bist_req === 1'b1, "request raised");
    write_ctrl(4'd0, 1'b0);
    core_cycles(4);
    check_that(bist_req === 1'b0, "falling start withdraws the request");
    grant_hold = 1'b0;
    core_cycles(200);
    check_that(end_count == ends_before && !bist_gnt, "no grant and no bist_end for a withdrawn request");

    // Each run stretches one low phase by one more sixth of the core period,
    // to the nearest picosecond: 157 ps at 0.943 ns, 139 ps at 0.833 ns
    $display("[%0t] runs at several tck and clk_core phases", $time);
    for (int p = 0; p < 6; p++) begin
      core_shift = ((core_period_ps() + 3) / 6 * (p + 1)) * 1ps;
      grant_delay = p;
      bist_run(p, 1'b0);
      trst_abort((p + 3) % SRAMS, 300 + 211 * p);
    end
    grant_delay = 3;

    // Expect the finished run's word or 0, never a done from before the reset
    // with fail or the SRAM number from after it
    $display("[%0t] core reset before a Capture-DR of MBIST_STATUS after a failed run", $time);
    begin
      int sram;
      int tck_cycle;
      logic [5:0] finished;
      sram = 1;
      for (int cycle_before = 0; cycle_before < 4; cycle_before++) begin
        for (int i = 0; i < 6; i++) begin
          int lead_ps;
          lead_ps = (40 * cycle_before + RESET_LEADS_NS[i]) * 1000 + 97 * i;
          failed_run(sram, 8'(37 * i + 11), (5 * i + cycle_before) % (sram < 2 ? 256 : 32), 1'(i));
          finished = {4'(sram), 1'b1, 1'b1};
          status_across_reset(lead_ps, status, tck_cycle);
          $display("[%0t] SRAM %0d, reset %0d ps before the capture (tck cycle %0d): MBIST_STATUS %02h", $time, sram, lead_ps, tck_cycle, status);
          check_that(tck_cycle == cycle_before + 1, $sformatf("reset %0d ps ahead falls in tck cycle %0d, expected %0d", lead_ps, tck_cycle, cycle_before + 1));
          check_that(status == finished || status == 6'h00, $sformatf("SRAM %0d, reset %0d ps before the capture: MBIST_STATUS %02h, expected %02h or 00", sram, lead_ps, status, finished));
          read_status(status);
          check_that(status == 6'h00, $sformatf("no done after the core reset (MBIST_STATUS %02h)", status));
          write_ctrl(4'(sram), 1'b0);
          sram = sram % (SRAMS - 1) + 1;
        end
      end

      // Check the scan timing with a reset that falls just after the capture
      failed_run(sram, 8'd90, 2, 1'b1);
      finished = {4'(sram), 1'b1, 1'b1};
      status_across_reset(-3000, status, tck_cycle);
      $display("[%0t] SRAM %0d, reset 3000 ps after the capture: MBIST_STATUS %02h", $time, sram, status);
      check_that(status == finished, $sformatf("reset after the capture: MBIST_STATUS %02h, expected %02h", status, finished));
      write_ctrl(4'(sram), 1'b0);
    end

    core_cycles(10);
    check_that(protocol_errors == 0, $sformatf("handshake and bus monitors (%0d violations)", protocol_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("mbist_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
