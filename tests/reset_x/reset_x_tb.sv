// Control outputs after reset, in four states

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RELEASE_PERIOD = 0.943;
  localparam real TCK_PERIOD = 40.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TCK_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 3000;

  // Every input is driven to a known value from time 0, and every register
  // and memory starts unknown.
  logic          clk_core = 1'b0;
  logic          rst_n = 1'b0;
  logic [2047:0] proc_data = '0;
  logic [511:0]  trace_lane;
  logic [15:0]   trace_step;
  logic [63:0]   pkt_in_tdata = '0;
  logic          pkt_in_tvalid = 1'b0;
  logic          pkt_in_tlast = 1'b0;
  logic          pkt_in_tready;
  logic [63:0]   pkt_out_tdata;
  logic          pkt_out_tvalid;
  logic          pkt_out_tlast;
  logic          pkt_out_tready = 1'b1;
  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          trst_n = 1'b0;
  logic          tdo;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  trace_router dut (.*);

  // Core clock period: the release's 0.943 ns unless +period_ns= gives another
  function automatic real core_period();
    real period_ns = RELEASE_PERIOD;
    void'($value$plusargs("period_ns=%f", period_ns));
    return period_ns;
  endfunction

  // Without +period_ns the clock toggles every 0.943 / 2 ns, as release 1.1's
  // runs did, which the simulator rounds to 472 ps (a period of 944 ps). With
  // +period_ns it runs at that period in whole picoseconds, the low phase first
  // and the longer: 417 and 416 ps at the 1.2 GHz grade's 0.833 ns.
  initial begin
    int period_ps;
    int low_ps;

    if (!$test$plusargs("period_ns=")) begin
      forever #(RELEASE_PERIOD / 2) clk_core = ~clk_core;
    end
    period_ps = int'(core_period() * 1000.0);
    if (period_ps < 2) begin
      $fatal(1, "reset x: +period_ns gives a period of %0d ps", period_ps);
    end
    low_ps = (period_ps + 1) / 2;
    forever begin
      #(low_ps * 1ps) clk_core = 1'b1;
      #((period_ps - low_ps) * 1ps) clk_core = 1'b0;
    end
  end

  always #(TCK_PERIOD / 2) tck = ~tck;

  // Watch each domain's control outputs from the end of its first reset
  bit core_watch = 1'b0;
  bit tap_watch = 1'b0;
  int core_samples = 0;
  int tap_samples = 0;
  int unknown = 0;
  int commands = 0;
  int replies = 0;

  task automatic report_unknown(string name, logic [15:0] value);
    if (unknown < 10) begin
      $display("reset x: %t: %s is %b", $realtime, name, value);
    end
    unknown++;
  endtask

  always @(negedge clk_core) begin
    if (core_watch) begin
      core_samples++;
      commands += pkt_in_tvalid && pkt_in_tready === 1'b1;
      replies += pkt_out_tvalid === 1'b1 && pkt_out_tready;
      if ($isunknown(pkt_in_tready)) report_unknown("pkt_in_tready", 16'(pkt_in_tready));
      if ($isunknown(pkt_out_tvalid)) report_unknown("pkt_out_tvalid", 16'(pkt_out_tvalid));
      if ($isunknown(pkt_out_tlast)) report_unknown("pkt_out_tlast", 16'(pkt_out_tlast));
      if ($isunknown(trace_step)) report_unknown("trace_step", trace_step);
    end
  end

  // tdo changes on the falling edge of tck
  always @(posedge tck) begin
    if (tap_watch) begin
      tap_samples++;
      if ($isunknown(tdo)) report_unknown("tdo", 16'(tdo));
    end
  end

  // Offer random one-beat commands: status, select, swap and unknown opcodes
  bit traffic = 1'b0;

  always @(posedge clk_core) begin
    if (pkt_in_tvalid && pkt_in_tready) begin
      pkt_in_tvalid <= 1'b0;
    end
    if (traffic && (!pkt_in_tvalid || pkt_in_tready) && $urandom_range(3) == 0) begin
      logic [7:0] opcode;

      case ($urandom_range(3))
        0: opcode = 8'h04;
        1: opcode = 8'h02;
        2: opcode = 8'h03;
        default: opcode = 8'($urandom_range(255, 5));
      endcase
      pkt_in_tdata <= {opcode, 8'($urandom), 48'($urandom)};
      pkt_in_tlast <= 1'b1;
      pkt_in_tvalid <= 1'b1;
    end
    if (traffic) begin
      pkt_out_tready <= $urandom_range(1);
      proc_data <= {64{$urandom}};
    end
  end

  // Walk the TAP through random states with random data
  always @(negedge tck) begin
    if (traffic) begin
      tms <= $urandom_range(1);
      tdi <= $urandom_range(1);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic tck_cycles(int count);
    repeat (count) @(posedge tck);
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("reset x: seed %0d", seed);
    if ($test$plusargs("period_ns=")) begin
      $display("reset x: clk_core %0.3f ns from +period_ns", int'(core_period() * 1000.0) / 1000.0);
    end

    // Both resets at their minimum length from time 0
    fork
      begin
        core_cycles(CORE_RESET_CYCLES);
        #(core_period() / 4) rst_n = 1'b1;
        core_watch = 1'b1;
        $display("reset x: %t: rst_n released after %0d core cycles", $realtime, CORE_RESET_CYCLES);
      end
      begin
        tck_cycles(TCK_RESET_CYCLES);
        #(TCK_PERIOD / 4) trst_n = 1'b1;
        tap_watch = 1'b1;
        $display("reset x: %t: trst_n released after %0d tck cycles", $realtime, TCK_RESET_CYCLES);
      end
    join
    core_cycles(SETTLE_CYCLES);
    $display("reset x: idle for %0d core cycles, %0d unknown", SETTLE_CYCLES, unknown);

    // Random commands and TAP states
    traffic = 1'b1;
    core_cycles(TRAFFIC_CYCLES);
    $display("reset x: %0d core cycles of random commands and TAP states, %0d commands, %0d reply beats, %0d unknown",
             TRAFFIC_CYCLES, commands, replies, unknown);

    // Core reset alone in mid-traffic
    #(core_period() / 3) rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    #(core_period() / 4) rst_n = 1'b1;
    core_cycles(TRAFFIC_CYCLES / 2);
    $display("reset x: core reset alone, %0d unknown so far", unknown);

    // TAP reset alone
    #(TCK_PERIOD / 3) trst_n = 1'b0;
    tck_cycles(TCK_RESET_CYCLES);
    #(TCK_PERIOD / 4) trst_n = 1'b1;
    tck_cycles(40);
    $display("reset x: TAP reset alone, %0d unknown so far", unknown);

    traffic = 1'b0;
    core_cycles(SETTLE_CYCLES);
    $display("reset x: %0d core and %0d tck samples of pkt_in_tready, pkt_out_tvalid, pkt_out_tlast, trace_step and tdo",
             core_samples, tap_samples);
    if (unknown > 0 || core_samples == 0 || tap_samples == 0 || replies == 0) begin
      $display("reset x: %0d unknown samples", unknown);
      $display("BENCH FAIL");
      $fatal(1, "control outputs unknown after reset");
    end
    $display("reset x: no control output unknown after reset");
    $display("BENCH PASS");
    $finish;
  end

endmodule
