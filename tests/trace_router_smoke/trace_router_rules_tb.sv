// Trace router command rules test

`timescale 1ns/1ps

module trace_router_rules_tb;

  parameter int ENGINES = 2;
  localparam string CASE_DIR = "tests/cases/";

  localparam logic [7:0] OP_SET_WRITE = 8'h01;
  localparam logic [7:0] OP_SELECT = 8'h02;
  localparam logic [7:0] OP_SWAP = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] ERR_SET_BUSY = 8'h03;
  localparam logic [7:0] ERR_REPEAT = 8'h04;
  localparam logic [7:0] BUSY = 8'h07;
  localparam logic [7:0] ERR_OPCODE = 8'h01;
  localparam logic [7:0] ERR_LENGTH = 8'h02;
  localparam logic [7:0] ERR_NO_ROUTE = 8'h05;
  localparam logic [7:0] ERR_UNWRITTEN = 8'h06;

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

  always #0.4715 clk_core = ~clk_core;

  int errors = 0;
  int cycle = 0;
  logic [7:0]  r1_entries [0:511];
  logic [63:0] r1_beats [0:63];
  logic [7:0]  s64_entries [0:511];
  logic [63:0] s64_beats [0:63];
  logic [63:0] rep_beats [0:63];
  logic [8:0]  rep_info [0:7];

  task automatic fail(input string text);
    errors++;
    $error("rules: %s", text);
  endtask

  // Drive random processor outputs and keep them for the lane check
  logic [2047:0] proc_history [0:15];

  always @(negedge clk_core) begin
    for (int w = 0; w < 64; w++) begin
      proc_data[32 * w +: 32] <= $urandom;
    end
  end

  // Keep the lanes and their sample of the last 128 steps
  logic [2047:0] ring_sample [0:127];
  logic [511:0]  ring_lanes [0:127];
  int            ring_step [0:127];

  always @(posedge clk_core) begin
    cycle++;
    proc_history[cycle % 16] = proc_data;
    if (rst_n && cycle > 40) begin
      ring_sample[trace_step % 128] = proc_history[(cycle - 6) % 16];
      ring_lanes[trace_step % 128] = trace_lane;
      ring_step[trace_step % 128] = trace_step;
    end
  end

  // Compare every lane of one step with a set, or with the straight routing
  function automatic bit step_matches(input int step, input logic [7:0] entries [0:511], input bit straight);
    if (ring_step[step % 128] != step) return 0;
    for (int lane = 0; lane < 512; lane++) begin
      int tile = lane / 64;
      int source = straight ? lane % 64 : int'(entries[lane]);
      if (ring_lanes[step % 128][lane] !== ring_sample[step % 128][256 * tile + source]) return 0;
    end
    return 1;
  endfunction

  logic [7:0] no_entries [0:511];

  // Check old routing up to step N-2 and the new set from step N on
  task automatic check_swap(input int tag, input logic [7:0] old_entries [0:511], input bit old_straight, input logic [7:0] new_entries [0:511], input string what);
    repeat (30) @(posedge clk_core);
    for (int step = tag - 8; step <= tag + 8; step++) begin
      if (step <= tag - 2 && !step_matches(step, old_entries, old_straight)) fail($sformatf("%s: step %0d not old", what, step));
      if (step >= tag && !step_matches(step, new_entries, 0)) fail($sformatf("%s: step %0d not new", what, step));
    end
    $display("rules: %s lanes checked around step %0d", what, tag);
  endtask

  // Check a recent step against a set
  task automatic check_now(input logic [7:0] entries [0:511], input string what);
    int step;
    repeat (10) @(posedge clk_core);
    step = trace_step - 2;
    if (!step_matches(step, entries, 0)) fail($sformatf("%s: step %0d not routed", what, step));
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

  function automatic logic [63:0] header(input logic [7:0] opcode, input logic [7:0] tag, input int set_number);
    return {opcode, tag, 3'd0, 5'(set_number), 40'd0};
  endfunction

  task automatic get_reply(output logic [63:0] beats [3], output int length);
    int waited = 0;
    while (reply_lengths.size() == 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail("no reply within 100000 cycles");
        $display("BENCH FAIL");
        $finish;
      end
    end
    length = reply_lengths.pop_front();
    for (int b = 0; b < length; b++) begin
      beats[b] = reply_beats.pop_front();
    end
  endtask

  task automatic expect_reply(input logic [7:0] opcode, input logic [7:0] tag, input logic [7:0] code, input int length, output logic [63:0] beats [3]);
    int got_length;
    get_reply(beats, got_length);
    $display("rules: reply opcode %02h tag %02h status %02h payload %010h, %0d beats", beats[0][63:56], beats[0][55:48], beats[0][47:40], beats[0][39:0], got_length);
    if (beats[0][63:56] !== opcode) fail($sformatf("opcode %02h, expected %02h", beats[0][63:56], opcode));
    if (beats[0][55:48] !== tag) fail($sformatf("tag %02h, expected %02h", beats[0][55:48], tag));
    if (beats[0][47:40] !== code) fail($sformatf("status %02h, expected %02h", beats[0][47:40], code));
    if (got_length != length) fail($sformatf("reply of %0d beats, expected %0d", got_length, length));
  endtask

  task automatic write_set(input int set_number, input logic [63:0] data [0:63], input logic [7:0] tag, input logic [7:0] code);
    logic [63:0] beats [3];
    send_beat(header(OP_SET_WRITE, tag, set_number), 1'b0);
    for (int d = 0; d < 64; d++) send_beat(data[d], d == 63);
    expect_reply(OP_SET_WRITE, tag, code, 1, beats);
  endtask

  task automatic status(input logic [7:0] tag, output logic [63:0] beats [3]);
    send_beat(header(OP_STATUS, tag, 0), 1'b1);
    expect_reply(OP_STATUS, tag, OK, 3, beats);
    $display("rules: status state %0d written %08h selected %0d active %0d", beats[0][28:26], beats[1][31:0], beats[0][34:30], beats[0][39:35]);
  endtask

  // Drive the TAP at 40 ns
  always #20 tck = ~tck;

  task automatic tap_clock(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in);
    tap_clock(1'b1, 1'b0);
    if (instruction) tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_clock(1'b0, 1'b0);
    for (int i = 0; i < length; i++) tap_clock(i == length - 1, data_in[i]);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
  endtask

  initial begin
    logic [63:0] beats [3];
    int tag;
    int accepted;
    int route_tag;

    $readmemh({CASE_DIR, "random1.set.hex"}, r1_entries);
    $readmemh({CASE_DIR, "random1.beats.hex"}, r1_beats);
    $readmemh({CASE_DIR, "shift64.set.hex"}, s64_entries);
    $readmemh({CASE_DIR, "shift64.beats.hex"}, s64_beats);
    $readmemh({CASE_DIR, "repeat_tile7.beats.hex"}, rep_beats);
    $readmemh({CASE_DIR, "repeat_tile7.repeat.hex"}, rep_info);

    #0.1;
    rst_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    trst_n <= 1'b1;
    @(negedge clk_core);
    rst_n <= 1'b1;
    @(posedge clk_core);
    while (!pkt_in_tready) @(posedge clk_core);

    // Two reply places: the third header waits while the replies are held
    $display("rules: reply back-pressure");
    force pkt_out_tready = 1'b0;
    accepted = 0;
    fork
      begin
        for (int c = 0; c < 3; c++) begin
          send_beat(header(OP_STATUS, 8'h50 + 8'(c), 0), 1'b1);
          accepted++;
        end
      end
      begin
        repeat (60) @(posedge clk_core);
      end
    join_any
    if (accepted != 2) fail($sformatf("%0d headers taken with the replies held, expected 2", accepted));
    release pkt_out_tready;
    wait (accepted == 3);
    for (int c = 0; c < 3; c++) expect_reply(OP_STATUS, 8'h50 + 8'(c), OK, 3, beats);

    // Rejected set
    $display("rules: repeat in tile 7");
    write_set(7, rep_beats, 8'h60, OK);
    send_beat(header(OP_SELECT, 8'h61, 7), 1'b1);
    expect_reply(OP_SELECT, 8'h61, ERR_REPEAT, 1, beats);
    if (beats[0][2:0] != 3'd7 || beats[0][15:8] != rep_info[7][7:0]) fail($sformatf("repeat payload %h, expected tile 7 index %h", beats[0][39:0], rep_info[7][7:0]));
    status(8'h62, beats);
    if (beats[0][28:26] != 3'd4) fail("state after a rejected select");
    send_beat(header(OP_SWAP, 8'h63, 0), 1'b1);
    expect_reply(OP_SWAP, 8'h63, ERR_NO_ROUTE, 1, beats);

    // Commands during a route
    $display("rules: commands during a route");
    write_set(3, r1_beats, 8'h70, OK);
    write_set(4, r1_beats, 8'h71, OK);
    send_beat(header(OP_SELECT, 8'h72, 3), 1'b1);
    expect_reply(OP_SELECT, 8'h72, OK, 1, beats);
    status(8'h73, beats);
    if (beats[0][28:26] != 3'd2) fail("state during a route");
    send_beat(header(OP_SELECT, 8'h74, 4), 1'b1);
    expect_reply(OP_SELECT, 8'h74, BUSY, 1, beats);
    write_set(3, s64_beats, 8'h75, ERR_SET_BUSY);
    write_set(4, s64_beats, 8'h76, OK);
    status(8'h77, beats);
    if (beats[0][28:26] != 3'd2) fail("route finished before the swap test");
    if (beats[1][31:0] != 32'h98) fail("written map during the route");
    send_beat(header(OP_SWAP, 8'h78, 0), 1'b1);
    expect_reply(OP_SWAP, 8'h78, OK, 1, beats);
    route_tag = int'(beats[0][15:0]);
    check_swap(route_tag, no_entries, 1, r1_entries, "first swap");

    // The write during the route landed
    send_beat(header(OP_SELECT, 8'h80, 4), 1'b1);
    expect_reply(OP_SELECT, 8'h80, OK, 1, beats);
    send_beat(header(OP_SWAP, 8'h81, 0), 1'b1);
    expect_reply(OP_SWAP, 8'h81, OK, 1, beats);
    check_swap(int'(beats[0][15:0]), r1_entries, 0, s64_entries, "second swap");
    status(8'h82, beats);
    $display("rules: route cycles %0d, table steps %0d, table cycles %0d", beats[1][63:32], beats[2][31:0], beats[2][63:32]);
    if (beats[1][63:32] > 32'(21000 / ENGINES)) fail("route time over 21000/ENGINES");

    // Early and late ends
    $display("rules: length errors");
    send_beat(header(OP_SET_WRITE, 8'h90, 3), 1'b0);
    for (int d = 0; d < 10; d++) send_beat(r1_beats[d], d == 9);
    expect_reply(OP_SET_WRITE, 8'h90, ERR_LENGTH, 1, beats);
    send_beat(header(OP_SET_WRITE, 8'h91, 5), 1'b0);
    for (int d = 0; d < 66; d++) send_beat(r1_beats[d % 64], d == 65);
    expect_reply(OP_SET_WRITE, 8'h91, ERR_LENGTH, 1, beats);
    send_beat(header(OP_SELECT, 8'h92, 3), 1'b1);
    expect_reply(OP_SELECT, 8'h92, ERR_UNWRITTEN, 1, beats);
    send_beat(header(8'h00, 8'h93, 3), 1'b0);
    send_beat(64'd5, 1'b1);
    expect_reply(8'h00, 8'h93, ERR_OPCODE, 1, beats);

    // Memory BIST on SRAM 0 through the TAP
    $display("rules: memory BIST");
    write_set(3, r1_beats, 8'ha0, OK);
    tap_clock(1'b1, 1'b0);
    tap_clock(1'b0, 1'b0);
    tap_shift(1'b1, 4, 32'h8);
    tap_shift(1'b0, 5, 32'b00001);
    repeat (200) @(posedge clk_core);
    status(8'ha1, beats);
    if (beats[0][28:26] != 3'd5) fail("state during BIST");
    write_set(6, r1_beats, 8'ha2, BUSY);
    send_beat(header(OP_SELECT, 8'ha3, 3), 1'b1);
    expect_reply(OP_SELECT, 8'ha3, BUSY, 1, beats);
    check_now(s64_entries, "during BIST");
    repeat (4000) @(posedge clk_core);
    status(8'ha4, beats);
    if (beats[0][28:26] != 3'd0) fail("state after BIST");
    if (beats[1][31:0] != 32'd0) fail("written map after BIST");
    check_now(s64_entries, "after BIST");
    send_beat(header(OP_SELECT, 8'ha5, 3), 1'b1);
    expect_reply(OP_SELECT, 8'ha5, ERR_UNWRITTEN, 1, beats);
    tap_shift(1'b0, 5, 32'b00000);
    write_set(3, r1_beats, 8'ha6, OK);
    send_beat(header(OP_SELECT, 8'ha7, 3), 1'b1);
    expect_reply(OP_SELECT, 8'ha7, OK, 1, beats);
    send_beat(header(OP_SWAP, 8'ha8, 0), 1'b1);
    expect_reply(OP_SWAP, 8'ha8, OK, 1, beats);
    check_swap(int'(beats[0][15:0]), s64_entries, 0, r1_entries, "swap after BIST");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rules: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
