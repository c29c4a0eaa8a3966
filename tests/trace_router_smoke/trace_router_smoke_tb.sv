// Trace router smoke test

`timescale 1ns/1ps

module trace_router_smoke_tb;

  localparam int ENGINES = 2;
  localparam string CASE_DIR = "tests/cases/";
  localparam int SET_NUMBER = 3;

  localparam logic [7:0] OP_SET_WRITE = 8'h01;
  localparam logic [7:0] OP_SELECT = 8'h02;
  localparam logic [7:0] OP_SWAP = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;

  localparam logic [7:0] OK = 8'h00;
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
  logic [7:0]  set_entries [0:511];
  logic [63:0] set_beats [0:63];

  task automatic fail(input string text);
    errors++;
    $error("smoke: %s", text);
  endtask

  // Drive random processor outputs and keep them for the lane check
  logic [2047:0] proc_history [0:15];
  bit            old_match [int];
  bit            new_match [int];

  always @(negedge clk_core) begin
    for (int w = 0; w < 64; w++) begin
      proc_data[32 * w +: 32] <= $urandom;
    end
  end

  // Compare every lane with the straight and the new routing
  always @(posedge clk_core) begin
    logic [2047:0] sample;
    bit            straight;
    bit            routed;
    cycle++;
    proc_history[cycle % 16] = proc_data;
    if (rst_n && (cycle > 40)) begin
      sample = proc_history[(cycle - 6) % 16];
      straight = 1'b1;
      routed = 1'b1;
      for (int lane = 0; lane < 512; lane++) begin
        int tile;
        tile = lane / 64;
        if (trace_lane[lane] !== sample[256 * tile + lane % 64]) straight = 1'b0;
        if (trace_lane[lane] !== sample[256 * tile + set_entries[lane]]) routed = 1'b0;
      end
      old_match[trace_step] = straight;
      new_match[trace_step] = routed;
    end
  end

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
    $display("smoke: reply opcode %02h tag %02h status %02h payload %010h, %0d beats", beats[0][63:56], beats[0][55:48], beats[0][47:40], beats[0][39:0], got_length);
    if (beats[0][63:56] !== opcode) fail($sformatf("opcode %02h, expected %02h", beats[0][63:56], opcode));
    if (beats[0][55:48] !== tag) fail($sformatf("tag %02h, expected %02h", beats[0][55:48], tag));
    if (beats[0][47:40] !== code) fail($sformatf("status %02h, expected %02h", beats[0][47:40], code));
    if (got_length != length) fail($sformatf("reply of %0d beats, expected %0d", got_length, length));
  endtask

  initial begin
    logic [63:0] beats [3];
    int          ready_cycles;
    int          swap_tag;
    string       case_name;

    // Take the case from +case=NAME, random1 unless given
    if (!$value$plusargs("case=%s", case_name))
      case_name = "random1";
    $readmemh({CASE_DIR, case_name, ".set.hex"}, set_entries);
    $readmemh({CASE_DIR, case_name, ".beats.hex"}, set_beats);

    // Reset both domains, with a status header waiting on the port
    $display("smoke: reset");
    #0.1;
    rst_n <= 1'b0;
    pkt_in_tdata <= header(OP_STATUS, 8'h11, 0);
    pkt_in_tlast <= 1'b1;
    pkt_in_tvalid <= 1'b1;
    repeat (20) begin
      @(posedge clk_core);
      if (pkt_in_tready !== 1'b0) fail("pkt_in_tready high during reset");
      if (pkt_out_tvalid !== 1'b0) fail("pkt_out_tvalid high during reset");
    end
    trst_n <= 1'b1;
    @(negedge clk_core);
    rst_n <= 1'b1;
    ready_cycles = 0;
    do begin
      @(posedge clk_core);
      ready_cycles++;
    end while (!pkt_in_tready);
    $display("smoke: command port ready %0d cycles after reset", ready_cycles);
    @(negedge clk_core);
    pkt_in_tvalid <= 1'b0;

    // Status after reset
    expect_reply(OP_STATUS, 8'h11, OK, 3, beats);
    if (beats[0][25:22] != ENGINES) fail("engine count in status");
    if (beats[0][28:26] != 3'd0) fail("route state after reset");
    if (beats[0][29] != 1'b0) fail("swapped flag after reset");
    if (beats[1] != 64'd0) fail("written map or route cycles after reset");

    // Error replies
    $display("smoke: error replies");
    send_beat(header(8'h09, 8'h21, 0), 1'b1);
    expect_reply(8'h09, 8'h21, ERR_OPCODE, 1, beats);
    send_beat(header(OP_SELECT, 8'h22, SET_NUMBER), 1'b1);
    expect_reply(OP_SELECT, 8'h22, ERR_UNWRITTEN, 1, beats);
    send_beat(header(OP_SELECT, 8'h23, SET_NUMBER), 1'b0);
    send_beat(64'd0, 1'b1);
    expect_reply(OP_SELECT, 8'h23, ERR_LENGTH, 1, beats);
    send_beat(header(OP_SWAP, 8'h24, 0), 1'b1);
    expect_reply(OP_SWAP, 8'h24, ERR_NO_ROUTE, 1, beats);

    // Write, select and swap
    $display("smoke: set write of %s to set %0d", case_name, SET_NUMBER);
    send_beat(header(OP_SET_WRITE, 8'h31, SET_NUMBER), 1'b0);
    for (int d = 0; d < 64; d++) begin
      send_beat(set_beats[d], d == 63);
    end
    expect_reply(OP_SET_WRITE, 8'h31, OK, 1, beats);

    $display("smoke: select and swap");
    send_beat(header(OP_SELECT, 8'h32, SET_NUMBER), 1'b1);
    send_beat(header(OP_SWAP, 8'h33, 0), 1'b1);
    expect_reply(OP_SELECT, 8'h32, OK, 1, beats);
    expect_reply(OP_SWAP, 8'h33, OK, 1, beats);
    swap_tag = int'(beats[0][15:0]);
    $display("smoke: swap tag %0d", swap_tag);

    // Lanes around the swap
    repeat (40) @(posedge clk_core);
    for (int step = swap_tag - 8; step <= swap_tag + 8; step++) begin
      if (!old_match.exists(step) || !new_match.exists(step)) begin
        fail($sformatf("step %0d was not seen on trace_step", step));
      end else if ((step <= swap_tag - 2) && !old_match[step]) begin
        fail($sformatf("step %0d is not routed straight", step));
      end else if ((step >= swap_tag) && !new_match[step]) begin
        fail($sformatf("step %0d is not routed by the new set", step));
      end
    end
    $display("smoke: lanes checked for steps %0d to %0d", swap_tag - 8, swap_tag + 8);

    // Status after the swap
    send_beat(header(OP_STATUS, 8'h41, 0), 1'b1);
    expect_reply(OP_STATUS, 8'h41, OK, 3, beats);
    $display("smoke: route cycles %0d, table steps %0d, table cycles %0d", beats[1][63:32], beats[2][31:0], beats[2][63:32]);
    if (beats[0][39:35] != 5'(SET_NUMBER)) fail("active set");
    if (beats[0][34:30] != 5'(SET_NUMBER)) fail("selected set");
    if (beats[0][29] != 1'b1) fail("swapped flag");
    if (beats[0][28:26] != 3'd0) fail("route state after the swap");
    if (beats[0][15:0] != 16'(swap_tag)) fail("last swap tag");
    if (beats[1][31:0] != (32'd1 << SET_NUMBER)) fail("written map");
    if (beats[1][63:32] == 32'd0) fail("route cycles");
    if (beats[2][31:0] == 32'd0) fail("table steps");

    send_beat(header(OP_SWAP, 8'h42, 0), 1'b1);
    expect_reply(OP_SWAP, 8'h42, ERR_NO_ROUTE, 1, beats);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("smoke: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
