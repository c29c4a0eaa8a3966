// Memory BIST testbench through the TAP

module bist_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SRAMS = 6;
  localparam real TCK_PERIOD = 40.0;
  localparam int RESET_TCK_CYCLES = 4;
  localparam int SETTLE_CORE_CYCLES = 40;
  localparam int POLL_LIMIT = 100;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1F_5001;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  wire         tdo;

  trace_router dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .proc_data      ('0),
    .trace_lane     (),
    .trace_step     (),
    .pkt_in_tdata   ('0),
    .pkt_in_tvalid  (1'b0),
    .pkt_in_tlast   (1'b0),
    .pkt_in_tready  (),
    .pkt_out_tdata  (),
    .pkt_out_tvalid (),
    .pkt_out_tlast  (),
    .pkt_out_tready (1'b1),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Drive the core clock in whole picoseconds, the low phase first and the
  // longer of the two: 472 and 471 ps at the release's 0.943 ns (the
  // default), 417 and 416 ps at the 1.2 GHz grade's +period_ns=0.833
  function automatic int core_period_ps();
    real period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    return int'(period_ns * 1000.0);
  endfunction

  int period_ps;
  int clk_low_ps;
  int clk_high_ps;

  initial begin
    period_ps = core_period_ps();
    if (period_ps < 2) begin
      $fatal(1, "bist gate: +period_ns gives a period of %0d ps", period_ps);
    end
    clk_low_ps = (period_ps + 1) / 2;
    clk_high_ps = period_ps - clk_low_ps;
    forever begin
      #(clk_low_ps * 1ps) clk_core = 1'b1;
      #(clk_high_ps * 1ps) clk_core = 1'b0;
    end
  end

  // Start TCK off the core clock's grid. The two periods in picoseconds share
  // no factor (40,000 against 943, or 833 at the grade), so the TCK edges
  // sweep every phase of the core clock: by 394 ps a TCK cycle at 0.943 ns,
  // by 16 ps a TCK cycle at 0.833 ns.
  real tck_offset = 7.3;

  initial begin
    void'($value$plusargs("tck_offset_ns=%f", tck_offset));
    #(tck_offset);
    forever begin
      #(TCK_PERIOD / 2) tck = ~tck;
    end
  end

  longint core_cycles = 0;

  // Count core cycles for the report
  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("bist gate: ERROR %s", message);
    errors++;
  endtask

  // Take one TCK cycle: drive tms and tdi after the falling edge and sample
  // tdo at the rising edge, where the TAP also takes tms and tdi
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Walk from Run-Test/Idle through a shift of width bits and back to
  // Run-Test/Idle. Bit 0 goes in and comes out first.
  task automatic tap_shift(input bit instruction_register, input int width, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic unused;

    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction_register) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int position = 0; position < width; position++) begin
      tap_step(position == width - 1, data_in[position], data_out[position]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Load an instruction and check the Capture-IR pattern on its way out
  task automatic load_instruction(input logic [3:0] instruction);
    logic [31:0] captured;

    tap_shift(1'b1, 4, 32'(instruction), captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("Capture-IR shifted out %b, expected xx01", captured[3:0]));
    end
  endtask

  task automatic scan_data(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_shift(1'b0, width, data_in, data_out);
  endtask

  // Write MBIST_CTRL and check the value that it read back at Capture-DR
  task automatic write_control(input logic [4:0] value, input logic [4:0] previous);
    logic [31:0] captured;

    load_instruction(IR_MBIST_CTRL);
    scan_data(5, 32'(value), captured);
    if (captured[4:0] !== previous) begin
      fail($sformatf("MBIST_CTRL read back %b, expected %b", captured[4:0], previous));
    end
  endtask

  task automatic read_status(output logic [5:0] status);
    logic [31:0] captured;

    scan_data(6, 32'h0, captured);
    status = captured[5:0];
  endtask

  // Record each SRAM's outcome
  bit     passed [SRAMS];
  int     polls [SRAMS];
  longint run_cycles [SRAMS];

  // Run BIST on one SRAM, poll until done, check fail and the run's number,
  // then drop the start bit and check that done and fail clear
  task automatic run_bist(input int sram);
    logic [5:0] status;
    longint     start_cycle;
    bit         done;

    passed[sram] = 1'b0;
    write_control({4'(sram), 1'b1}, {4'(sram == 0 ? 0 : sram - 1), 1'b0});
    start_cycle = core_cycles;
    $display("bist gate: SRAM %0d: start bit set at core cycle %0d", sram, start_cycle);

    load_instruction(IR_MBIST_STATUS);
    done = 1'b0;
    polls[sram] = 0;
    while (!done && polls[sram] < POLL_LIMIT) begin
      read_status(status);
      polls[sram]++;
      if ($isunknown(status)) begin
        fail($sformatf("SRAM %0d: MBIST_STATUS is %b after %0d polls", sram, status, polls[sram]));
        break;
      end
      done = status[0];
      if (!done && status !== 6'b000000) begin
        fail($sformatf("SRAM %0d: MBIST_STATUS is %b before done", sram, status));
      end
    end
    run_cycles[sram] = core_cycles - start_cycle;

    if (!done) begin
      fail($sformatf("SRAM %0d: no done after %0d polls, %0d core cycles", sram, polls[sram], run_cycles[sram]));
    end else begin
      $display("bist gate: SRAM %0d: done after %0d polls, within %0d core cycles, fail %b, run of SRAM %0d",
               sram, polls[sram], run_cycles[sram], status[1], status[5:2]);
      if (status[1] !== 1'b0) begin
        fail($sformatf("SRAM %0d: BIST reports fail", sram));
      end
      if (status[5:2] !== 4'(sram)) begin
        fail($sformatf("SRAM %0d: MBIST_STATUS names SRAM %0d", sram, status[5:2]));
      end
      passed[sram] = status[1] === 1'b0 && status[5:2] === 4'(sram);
    end

    // Drop the start bit
    write_control({4'(sram), 1'b0}, {4'(sram), 1'b1});
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("SRAM %0d: done and fail read %b after the start bit fell", sram, status[1:0]));
      passed[sram] = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] idcode;
    logic [5:0]  status;
    logic        unused;
    string       failed_list;

    $display("bist gate: clk_core %0.3f ns, tck %0.1f ns, first tck edge at %0.3f ns", core_period_ps() / 1000.0,
             TCK_PERIOD, tck_offset);

    // Hold both resets across several TCK cycles with every clock running
    repeat (RESET_TCK_CYCLES) @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (SETTLE_CORE_CYCLES) @(posedge clk_core);
    $display("bist gate: resets released at core cycle %0d", core_cycles);

    // Enter Run-Test/Idle from Test-Logic-Reset
    for (int step = 0; step < 5; step++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);

    // Read IDCODE, the instruction after reset, then load it again
    scan_data(32, 32'h0, idcode);
    $display("bist gate: IDCODE 0x%08h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));
    end
    load_instruction(IR_IDCODE);
    scan_data(32, 32'h0, idcode);
    if (idcode !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE 0x%08h after loading IDCODE, expected 0x%08h", idcode, IDCODE_VALUE));
    end

    // Check that no run has ended yet
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    $display("bist gate: MBIST_STATUS %b before any run", status);
    if (status !== 6'b000000) begin
      fail($sformatf("MBIST_STATUS %b before any run, expected 000000", status));
    end

    // Test each SRAM in turn
    for (int sram = 0; sram < SRAMS; sram++) begin
      run_bist(sram);
    end

    // Report every SRAM
    failed_list = "";
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("bist gate: SRAM %0d: %s", sram, passed[sram] ? "pass" : "FAIL");
      if (!passed[sram]) begin
        failed_list = {failed_list, $sformatf(" %0d", sram)};
      end
    end
    $display("bist gate: %0d core cycles, %0d errors", core_cycles, errors);
    if (errors > 0 || failed_list != "") begin
      $display("bist gate: failed SRAMs:%s", failed_list);
      $display("BENCH FAIL");
      $fatal(1, "memory BIST failed");
    end
    $display("bist gate: all %0d SRAMs done with no fail", SRAMS);
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs in the TAP or the BIST
  initial begin
    #200us;
    $display("bist gate: ERROR time limit reached at core cycle %0d", core_cycles);
    $display("BENCH FAIL");
    $fatal(1, "time limit");
  end

endmodule
