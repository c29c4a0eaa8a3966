// Done-crossing reset monitor

module crossing_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  realtime done_rise = -1.0;
  int      tck_edges = 0;
  int      done_count = 0;
  bit      core_cycle [1:3];
  bit      tap_cycle [1:3];

  // Count the TCK cycle of the done transfer: cycle 1 runs from the done edge
  // to the first rising TCK edge, where the TAP's synchronizer first samples
  // done, cycle 2 to the second, and cycle 3 to the third
  function automatic int transfer_cycle();
    return tck_edges + 1;
  endfunction

  always @(posedge trace_router_tb.dut.u_mbist.mbist_done) begin
    done_rise = $realtime;
    tck_edges = 0;
    done_count++;
  end

  always @(posedge trace_router_tb.tck)
    if (done_rise >= 0.0)
      tck_edges++;

  // Note each reset that falls in the first three TCK cycles after a done edge
  always @(negedge trace_router_tb.rst_n) begin
    if (done_rise >= 0.0 && transfer_cycle() <= 3) begin
      core_cycle[transfer_cycle()] = 1'b1;
      $display("crossing monitor: core reset %0.3f ns after done edge %0d, TCK cycle %0d",
               $realtime - done_rise, done_count, transfer_cycle());
    end
  end

  always @(negedge trace_router_tb.trst_n) begin
    if (done_rise >= 0.0 && transfer_cycle() <= 3) begin
      tap_cycle[transfer_cycle()] = 1'b1;
      $display("crossing monitor: TAP reset %0.3f ns after done edge %0d, TCK cycle %0d",
               $realtime - done_rise, done_count, transfer_cycle());
    end
  end

  // Require each kind of reset in each of the three cycles
  final begin
    for (int cycle = 1; cycle <= 3; cycle++) begin
      if (!core_cycle[cycle])
        $error("crossing monitor: no core reset in TCK cycle %0d of a done transfer", cycle);
      if (!tap_cycle[cycle])
        $error("crossing monitor: no TAP reset in TCK cycle %0d of a done transfer", cycle);
    end
    $display("crossing monitor: %0d done edges, core resets in cycles %0b%0b%0b, TAP resets in cycles %0b%0b%0b",
             done_count, core_cycle[1], core_cycle[2], core_cycle[3], tap_cycle[1], tap_cycle[2], tap_cycle[3]);
  end
endmodule
