// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic       clk_core = 1'b1;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

`ifdef SCAN_TOP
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
    .pkt_out_tready (1'b0),
    .tck            (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .trst_n         (1'b0),
    .tdo            (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  trace_tile dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .proc_data  ('0),
    .trace_lane (),
    .cfg_valid  (1'b0),
    .cfg_addr   ('0),
    .cfg_data   ('0),
    .cfg_swap   (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Shift clock, falling edge first, so that no edge comes before the first bit
  always #(PERIOD / 2) clk_core = ~clk_core;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int seed = 1;

  initial begin
    bit pattern [CHAINS][$];
    int unknown_cycles [CHAINS];
    int arrived [CHAINS];
    int errors [CHAINS];
    int total_errors;
    int cycles;

    // Read each chain's length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("scan shift: no length or polarity for chain %0d", chain);
        $display("BENCH FAIL");
        $fatal(1, "chain plusargs missing");
      end
      if (length[chain] < 1) begin
        $display("BENCH FAIL");
        $fatal(1, "chain %0d has no flops", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      unknown_cycles[chain] = 0;
      arrived[chain] = 0;
      errors[chain] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    total_errors = 0;

    // Shift twice the longest chain, so that a full load of every chain
    // passes out through its port
    cycles = 2 * longest;
    $display("scan shift: %0d cycles at %0.1f ns, scan_en = 1, test_mode = 1, seed %0d", cycles, PERIOD, seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [7:0] bits;

      // Drive the next bit at the falling edge
      @(negedge clk_core);
      bits = $urandom;
      scan_in = bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(bits[chain]);
      end

      // Strobe the outputs 1 ns before the rising edge
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;

        if (cycle < length[chain]) begin
          if ($isunknown(scan_out[chain])) begin
            unknown_cycles[chain]++;
          end
          continue;
        end
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("scan shift: chain %0d cycle %0d: scan_out %b, bit %0d was %b, expected %b", chain, cycle,
                     scan_out[chain], cycle - length[chain], pattern[chain][cycle - length[chain]], expected);
          end
          errors[chain]++;
        end else begin
          arrived[chain]++;
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %s, %0d of %0d bits arrived, %0d wrong, X for the first %0d cycles",
               chain, length[chain], invert[chain] ? "inverting" : "non-inverting", arrived[chain],
               cycles - length[chain], errors[chain], unknown_cycles[chain]);
      if (errors[chain] > 0 || arrived[chain] != cycles - length[chain]) begin
        total_errors++;
      end
    end
    if (total_errors > 0) begin
      $display("scan shift: %0d chains failed", total_errors);
      $display("BENCH FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
