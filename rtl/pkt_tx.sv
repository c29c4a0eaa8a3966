// Reply queue and output stream

module pkt_tx (
  input  logic        clk_core,
  input  logic        rst_n,

  // replies from the parser
  input  logic        reply_valid,
  input  logic        reply_long,
  input  logic [63:0] reply_beat0,
  input  logic [63:0] reply_beat1,
  input  logic [63:0] reply_beat2,
  output logic        reply_sent,

  // reply stream
  output logic [63:0] pkt_out_tdata,
  output logic        pkt_out_tvalid,
  output logic        pkt_out_tlast,
  input  logic        pkt_out_tready
);

  // Two reply places, written in turn. The parser keeps at most two replies
  // outstanding, so the place that a new reply takes is always free.
  logic [1:0][2:0][63:0] place_beat;
  logic [1:0]            place_long;
  logic [1:0]            place_valid;
  logic                  write_place;

  // Output register
  // The port is driven straight from its flops. pkt_out_tready reaches only
  // its load enable and the read pointers, because the beat that it loads
  // next is selected by registers alone.
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;

  logic        read_place;
  logic [1:0]  read_beat;
  logic [63:0] next_data;
  logic        next_last;
  logic        load;
  logic        take;
  logic        advance;

  assign pkt_out_tdata = out_data;
  // Drop valid as soon as the reset is asserted
  assign pkt_out_tvalid = out_valid && rst_n;
  assign pkt_out_tlast = out_last;

  // Select the next beat
  assign next_data = place_beat[read_place][read_beat];
  assign next_last = place_long[read_place] ? (read_beat == 2'd2) : 1'b1;

  // Load whenever the output register is empty or its beat leaves
  assign advance = pkt_out_tvalid && pkt_out_tready;
  assign load = !out_valid || pkt_out_tready;
  assign take = load && place_valid[read_place];

  // Write replies
  always_ff @(posedge clk_core) begin
    if (reply_valid) begin
      place_beat[write_place][0] <= reply_beat0;
      place_beat[write_place][1] <= reply_beat1;
      place_beat[write_place][2] <= reply_beat2;
    end
  end

  // Reset the lengths, so that tlast is known from the reset on
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_place <= 1'b0;
      place_long <= 2'b00;
    end else begin
      write_place <= write_place ^ reply_valid;
      if (reply_valid) begin
        place_long[write_place] <= reply_long;
      end
    end
  end

  // Mark places full on a write and free once their last beat is taken
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      place_valid <= 2'b00;
    end else begin
      for (int place = 0; place < 2; place++) begin
        if (reply_valid && (write_place == place)) begin
          place_valid[place] <= 1'b1;
        end else if (take && next_last && (read_place == place)) begin
          place_valid[place] <= 1'b0;
        end
      end
    end
  end

  // Step through the beats of the place being read
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_place <= 1'b0;
      read_beat <= 2'd0;
    end else if (take) begin
      read_place <= read_place ^ next_last;
      read_beat <= next_last ? 2'd0 : read_beat + 2'd1;
    end
  end

  // Output register
  always_ff @(posedge clk_core) begin
    if (load) begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      out_valid <= place_valid[read_place];
      out_last <= next_last;
    end
  end

  // Report each reply that has left, one cycle late, to free its place
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reply_sent <= 1'b0;
    end else begin
      reply_sent <= advance && out_last;
    end
  end

endmodule
