// Set writes to the set being routed

`timescale 1ns/1ps

module busy_write_tb;

  localparam int ENGINES = 2;
  localparam string CASE_DIR = "tests/cases/";
  localparam string CASE = "random1";
  localparam int SET_NUMBER = 3;

  localparam logic [7:0] OP_SET_WRITE = 8'h01;
  localparam logic [7:0] OP_SELECT = 8'h02;
  localparam logic [7:0] OP_SWAP = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] ERR_OPCODE = 8'h01;
  localparam logic [7:0] ERR_LENGTH = 8'h02;
  localparam logic [7:0] ERR_SET_BUSY = 8'h03;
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
  logic [63:0] set_beats [0:63];

  task automatic fail(input string text);
    errors++;
    $error("busy write: %s", text);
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
    $display("busy write: reply opcode %02h tag %02h status %02h payload %010h, %0d beats", beats[0][63:56], beats[0][55:48], beats[0][47:40], beats[0][39:0], got_length);
    if (beats[0][63:56] !== opcode) fail($sformatf("opcode %02h, expected %02h", beats[0][63:56], opcode));
    if (beats[0][55:48] !== tag) fail($sformatf("tag %02h, expected %02h", beats[0][55:48], tag));
    if (beats[0][47:40] !== code) fail($sformatf("status %02h, expected %02h", beats[0][47:40], code));
    if (got_length != length) fail($sformatf("reply of %0d beats, expected %0d", got_length, length));
  endtask

  // Status of the route state and the written map
  task automatic check_status(input logic [7:0] tag, input int state, input bit set_written, input string when);
    logic [63:0] beats [3];
    send_beat(header(OP_STATUS, tag, 0), 1'b1);
    expect_reply(OP_STATUS, tag, OK, 3, beats);
    $display("busy write: %s: route state %0d, written map %08h", when, beats[0][28:26], beats[1][31:0]);
    if (beats[0][28:26] != 3'(state))
      fail($sformatf("%s: route state %0d, expected %0d", when, beats[0][28:26], state));
    if (beats[1][SET_NUMBER] != set_written)
      fail($sformatf("%s: written map %08h, set %0d expected %s", when, beats[1][31:0], SET_NUMBER, set_written ? "written" : "unwritten"));
  endtask

  initial begin
    logic [63:0] beats [3];

    $readmemh({CASE_DIR, CASE, ".beats.hex"}, set_beats);

    // Reset both domains
    $display("busy write: reset");
    #0.1;
    rst_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    trst_n <= 1'b1;
    @(negedge clk_core);
    rst_n <= 1'b1;
    do @(posedge clk_core); while (!pkt_in_tready);

    // Write the set and start its route
    $display("busy write: set write of %s to set %0d, then select", CASE, SET_NUMBER);
    send_beat(header(OP_SET_WRITE, 8'h31, SET_NUMBER), 1'b0);
    for (int d = 0; d < 64; d++)
      send_beat(set_beats[d], d == 63);
    expect_reply(OP_SET_WRITE, 8'h31, OK, 1, beats);
    send_beat(header(OP_SELECT, 8'h32, SET_NUMBER), 1'b1);
    expect_reply(OP_SELECT, 8'h32, OK, 1, beats);
    check_status(8'h33, 2, 1'b1, "after the select");

    // A whole write to the set being routed is refused and keeps the mark
    $display("busy write: whole set write to the routed set");
    send_beat(header(OP_SET_WRITE, 8'h41, SET_NUMBER), 1'b0);
    for (int d = 0; d < 64; d++)
      send_beat(~set_beats[d], d == 63);
    expect_reply(OP_SET_WRITE, 8'h41, ERR_SET_BUSY, 1, beats);
    check_status(8'h42, 2, 1'b1, "after ERR_SET_BUSY");

    // A write with an early pkt_in_tlast gets ERR_LENGTH and leaves the set unwritten
    $display("busy write: set write of 5 data beats to the routed set");
    send_beat(header(OP_SET_WRITE, 8'h51, SET_NUMBER), 1'b0);
    for (int d = 0; d < 5; d++)
      send_beat(set_beats[d], d == 4);
    expect_reply(OP_SET_WRITE, 8'h51, ERR_LENGTH, 1, beats);
    check_status(8'h52, 2, 1'b0, "after the early pkt_in_tlast");

    // Finish the route, then write the set again and route it once more
    $display("busy write: swap, set write and select again");
    send_beat(header(OP_SWAP, 8'h61, 0), 1'b1);
    expect_reply(OP_SWAP, 8'h61, OK, 1, beats);
    send_beat(header(OP_SET_WRITE, 8'h62, SET_NUMBER), 1'b0);
    for (int d = 0; d < 64; d++)
      send_beat(set_beats[d], d == 63);
    expect_reply(OP_SET_WRITE, 8'h62, OK, 1, beats);
    send_beat(header(OP_SELECT, 8'h63, SET_NUMBER), 1'b1);
    expect_reply(OP_SELECT, 8'h63, OK, 1, beats);
    check_status(8'h64, 2, 1'b1, "after the second select");

    // A write with a late pkt_in_tlast gets ERR_LENGTH and leaves the set unwritten
    $display("busy write: set write of 66 data beats to the routed set");
    send_beat(header(OP_SET_WRITE, 8'h71, SET_NUMBER), 1'b0);
    for (int d = 0; d < 66; d++)
      send_beat(set_beats[d % 64], d == 65);
    expect_reply(OP_SET_WRITE, 8'h71, ERR_LENGTH, 1, beats);
    check_status(8'h72, 2, 1'b0, "after the late pkt_in_tlast");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("busy write: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
