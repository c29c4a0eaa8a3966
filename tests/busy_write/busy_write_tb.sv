// Refused set writes

`timescale 1ns/1ps

module busy_write_tb;

  parameter int ENGINES = 2;
  localparam string CASE_DIR = "tests/cases/";
  localparam int SET_NUMBER = 3;

  localparam logic [7:0] OP_SET_WRITE = 8'h01;
  localparam logic [7:0] OP_SELECT = 8'h02;
  localparam logic [7:0] OP_SWAP = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] ERR_LENGTH = 8'h02;
  localparam logic [7:0] ERR_SET_BUSY = 8'h03;
  localparam logic [7:0] BUSY = 8'h07;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ROUTING = 2;
  localparam int STATE_BIST = 5;

  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;

  // Data beats of the wrong-length writes, where 0 puts pkt_in_tlast on the header
  localparam int ROUTE_SHAPES [3] = '{10, 0, 66};
  localparam int BIST_SHAPES [3] = '{0, 10, 66};
  localparam int BIST_SRAMS [3] = '{1, 2, 2 * ENGINES + 1};

  logic          clk_core = 1'b0;
  logic          rst_n = 1'b1;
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
  logic          pkt_out_tready = 1'b0;
  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          trst_n = 1'b0;
  logic          tdo;
  logic [7:0]    scan_out;

  trace_router #(
    .ENGINES (ENGINES)
  ) dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .proc_data      (proc_data),
    .trace_lane     (trace_lane),
    .trace_step     (trace_step),
    .pkt_in_tdata   (pkt_in_tdata),
    .pkt_in_tvalid  (pkt_in_tvalid),
    .pkt_in_tlast   (pkt_in_tlast),
    .pkt_in_tready  (pkt_in_tready),
    .pkt_out_tdata  (pkt_out_tdata),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tready (pkt_out_tready),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Core clock period in picoseconds, 0.943 ns unless +period_ns= gives another
  function automatic int core_period_ps();
    real period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    return int'(period_ns * 1000.0);
  endfunction

  initial begin
    int period_ps;
    period_ps = core_period_ps();
    forever begin
      #((period_ps / 2) * 1ps) clk_core = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk_core = 1'b0;
    end
  end

  always #20 tck = ~tck;

  int checks = 0;
  int errors = 0;
  logic [7:0] tag = 8'h10;

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $error("busy write: %s", text);
    end
  endtask

  // Accept replies with a random ready
  logic [63:0] reply_beats [$];
  int          reply_lengths [$];
  int          beats_in_reply = 0;

  always @(negedge clk_core) begin
    pkt_out_tready <= ($urandom % 4) != 0;
  end

  always @(posedge clk_core) begin
    if (pkt_out_tvalid && pkt_out_tready) begin
      reply_beats.push_back(pkt_out_tdata);
      beats_in_reply++;
      if (pkt_out_tlast) begin
        reply_lengths.push_back(beats_in_reply);
        beats_in_reply = 0;
      end
    end
  end

  task automatic send_beat(input logic [63:0] data, input bit last);
    @(negedge clk_core);
    pkt_in_tdata <= data;
    pkt_in_tlast <= last;
    pkt_in_tvalid <= 1'b1;
    do @(posedge clk_core); while (!pkt_in_tready);
    @(negedge clk_core);
    pkt_in_tvalid <= 1'b0;
  endtask

  function automatic logic [63:0] header(input logic [7:0] opcode, input logic [7:0] command_tag, input int set_number);
    return {opcode, command_tag, 3'd0, 5'(set_number), 40'd0};
  endfunction

  task automatic get_reply(output logic [63:0] beats [3], output int length);
    int waited = 0;
    while (reply_lengths.size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        check(1'b0, "no reply within 100000 cycles");
        $display("BENCH FAIL");
        $finish;
      end
    end
    length = reply_lengths.pop_front();
    for (int b = 0; b < length; b++) begin
      beats[b] = reply_beats.pop_front();
    end
  endtask

  task automatic expect_reply(input logic [7:0] opcode, input logic [7:0] code, input int length, output logic [63:0] beats [3]);
    int got_length;
    get_reply(beats, got_length);
    $display("busy write: reply opcode %02h tag %02h status %02h payload %010h, %0d beats", beats[0][63:56], beats[0][55:48], beats[0][47:40], beats[0][39:0], got_length);
    check(beats[0][63:56] === opcode, $sformatf("opcode %02h, expected %02h", beats[0][63:56], opcode));
    check(beats[0][55:48] === tag, $sformatf("tag %02h, expected %02h", beats[0][55:48], tag));
    check(beats[0][47:40] === code, $sformatf("status %02h, expected %02h", beats[0][47:40], code));
    check(got_length == length, $sformatf("reply of %0d beats, expected %0d", got_length, length));
    tag++;
  endtask

  task automatic command(input logic [7:0] opcode, input int set_number, input logic [7:0] code, output logic [63:0] beats [3]);
    send_beat(header(opcode, tag, set_number), 1'b1);
    expect_reply(opcode, code, opcode == OP_STATUS ? 3 : 1, beats);
  endtask

  // Send a set write of data_beats data beats, with pkt_in_tlast on the last
  // beat (on the header when there are none)
  task automatic set_write(input logic [63:0] data [0:63], input int data_beats, input logic [7:0] code);
    logic [63:0] beats [3];
    send_beat(header(OP_SET_WRITE, tag, SET_NUMBER), data_beats == 0);
    for (int d = 0; d < data_beats; d++) begin
      send_beat(data[d % 64], d == data_beats - 1);
    end
    expect_reply(OP_SET_WRITE, code, 1, beats);
  endtask

  // Read the status and check the route state (unless negative) and the set's written bit
  task automatic check_status(input int state, input bit set_written, input string when, output logic [63:0] beats [3]);
    command(OP_STATUS, 0, OK, beats);
    $display("busy write: %s: route state %0d, written map %08h", when, beats[0][28:26], beats[1][31:0]);
    if (state >= 0) begin
      check(beats[0][28:26] == 3'(state), $sformatf("%s: route state %0d, expected %0d", when, beats[0][28:26], state));
    end
    check(beats[1][SET_NUMBER] == set_written, $sformatf("%s: written map %08h, set %0d expected %s", when, beats[1][31:0], SET_NUMBER, set_written ? "written" : "unwritten"));
  endtask

  // Read back the input that every lane watches. Pattern b drives bit b of
  // each input's own index on that input, and eight patterns give the index.
  task automatic check_lanes(input logic [7:0] entries [0:511], input string what);
    logic [7:0] source [0:511];
    int wrong = 0;
    for (int b = 0; b < 8; b++) begin
      @(negedge clk_core);
      for (int i = 0; i < 2048; i++) begin
        proc_data[i] = 1'(((i % 256) >> b) & 1);
      end
      repeat (12) @(negedge clk_core);
      for (int lane = 0; lane < 512; lane++) begin
        source[lane][b] = trace_lane[lane];
      end
    end
    for (int lane = 0; lane < 512; lane++) begin
      if (source[lane] !== entries[lane]) begin
        wrong++;
        if (wrong <= 4) begin
          $display("busy write: %s: lane %0d watches input %0d, expected %0d", what, lane, source[lane], entries[lane]);
        end
      end
    end
    $display("busy write: %s: %0d of 512 lanes off the set", what, wrong);
    check(wrong == 0, $sformatf("%s: %0d lanes do not carry the set", what, wrong));
  endtask

  // Swap and wait for the first step routed wholly by the new set
  task automatic swap();
    logic [63:0] beats [3];
    logic [15:0] first_step;
    int waited = 0;
    command(OP_SWAP, 0, OK, beats);
    first_step = beats[0][15:0];
    while (16'(trace_step - first_step) >= 16'h8000 && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    check(waited < 100, $sformatf("trace_step did not reach %0d", first_step));
  endtask

  // Drive the TAP on the falling edge of tck
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // Shift a register from Run-Test/Idle, back to Run-Test/Idle through Update
  task automatic tap_scan(input bit instruction, input int length, input logic [7:0] value);
    tap_step(1'b1, 1'b0);
    if (instruction) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic write_mbist_ctrl(input int sram, input bit start);
    tap_scan(1'b0, 5, {3'd0, 4'(sram), start});
  endtask

  // Start a run on one SRAM and wait until the status shows it
  task automatic start_bist(input int sram);
    logic [63:0] beats [3];
    int polls = 0;
    $display("busy write: start BIST on SRAM %0d", sram);
    write_mbist_ctrl(sram, 1'b1);
    do begin
      repeat (20) @(posedge clk_core);
      command(OP_STATUS, 0, OK, beats);
      polls++;
    end while (beats[0][28:26] != 3'(STATE_BIST) && polls < 50);
    check(beats[0][28:26] == 3'(STATE_BIST), $sformatf("SRAM %0d: no BIST run after %0d status reads", sram, polls));
  endtask

  // Wait for the run to end, then drop the start bit
  task automatic finish_bist(input int sram);
    logic [63:0] beats [3];
    int polls = 0;
    do begin
      repeat (200) @(posedge clk_core);
      command(OP_STATUS, 0, OK, beats);
      polls++;
    end while (beats[0][28:26] == 3'(STATE_BIST) && polls < 100);
    $display("busy write: after BIST on SRAM %0d: route state %0d, written map %08h", sram, beats[0][28:26], beats[1][31:0]);
    check(beats[0][28:26] == 3'(STATE_IDLE), $sformatf("SRAM %0d: route state %0d after the run", sram, beats[0][28:26]));
    check(beats[1][31:0] == 32'd0, $sformatf("SRAM %0d: written map %08h after the run", sram, beats[1][31:0]));
    write_mbist_ctrl(sram, 1'b0);
  endtask

  function automatic string shape_name(input int data_beats);
    if (data_beats == 0) begin
      return "header-only";
    end
    return $sformatf("%0d-data-beat", data_beats);
  endfunction

  logic [63:0] route_beats [3][0:63];
  logic [7:0]  route_entries [3][0:511];
  logic [63:0] refused_beats [0:63];

  initial begin
    logic [63:0] beats [3];

    for (int r = 0; r < 3; r++) begin
      $readmemh($sformatf("%srandom%0d.beats.hex", CASE_DIR, r + 1), route_beats[r]);
      $readmemh($sformatf("%srandom%0d.set.hex", CASE_DIR, r + 1), route_entries[r]);
    end
    $readmemh({CASE_DIR, "random4.beats.hex"}, refused_beats);
    $display("busy write: ENGINES = %0d, clk_core %0.3f ns", ENGINES, core_period_ps() / 1000.0);

    // Reset both domains
    $display("busy write: reset");
    #0.1;
    rst_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    trst_n <= 1'b1;
    @(negedge clk_core);
    rst_n <= 1'b1;
    do @(posedge clk_core); while (!pkt_in_tready);

    // Load MBIST_CTRL as the instruction
    tap_step(1'b0, 1'b0);
    tap_scan(1'b1, 4, 8'(IR_MBIST_CTRL));

    // Each wrong-length shape on a route of its own. The refused writes carry
    // another case's data, so that a write that lands shows on the lanes.
    for (int r = 0; r < 3; r++) begin
      $display("busy write: route of random%0d, then a %s set write", r + 1, shape_name(ROUTE_SHAPES[r]));
      set_write(route_beats[r], 64, OK);
      command(OP_SELECT, SET_NUMBER, OK, beats);
      check_status(STATE_ROUTING, 1'b1, "after the select", beats);

      set_write(refused_beats, 64, ERR_SET_BUSY);
      check_status(STATE_ROUTING, 1'b1, "after ERR_SET_BUSY", beats);

      set_write(refused_beats, ROUTE_SHAPES[r], ERR_LENGTH);
      check_status(STATE_ROUTING, 1'b0, $sformatf("after the %s write", shape_name(ROUTE_SHAPES[r])), beats);

      swap();
      check_lanes(route_entries[r], $sformatf("route of random%0d", r + 1));
    end

    // Each wrong-length shape during a BIST run of its own
    for (int r = 0; r < 3; r++) begin
      $display("busy write: BIST on SRAM %0d, then a %s set write", BIST_SRAMS[r], shape_name(BIST_SHAPES[r]));
      set_write(route_beats[0], 64, OK);
      check_status(-1, 1'b1, "before BIST", beats);
      start_bist(BIST_SRAMS[r]);

      set_write(refused_beats, 64, BUSY);
      check_status(STATE_BIST, 1'b1, "after BUSY", beats);

      set_write(refused_beats, BIST_SHAPES[r], ERR_LENGTH);
      check_status(STATE_BIST, 1'b0, $sformatf("after the %s write", shape_name(BIST_SHAPES[r])), beats);

      finish_bist(BIST_SRAMS[r]);
    end

    $display("busy write: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
