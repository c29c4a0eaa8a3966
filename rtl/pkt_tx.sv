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

  // The head place drives the port straight from its flops and shifts its
  // beats down, so the stream needs no output multiplexer.
  logic        head_valid;
  logic        head_last;
  logic [1:0]  head_left;
  logic [63:0] head_beat0;
  logic [63:0] head_beat1;
  logic [63:0] head_beat2;

  logic        next_valid;
  logic        next_long;
  logic [63:0] next_beat0;
  logic [63:0] next_beat1;
  logic [63:0] next_beat2;

  logic        advance;
  logic        shift;
  logic        pop;
  logic        load_from_next;
  logic        load_from_reply;
  logic        park_reply;

  assign pkt_out_tdata = head_beat0;
  // Drop valid as soon as the reset is asserted
  assign pkt_out_tvalid = head_valid && rst_n;
  assign pkt_out_tlast = head_last;

  // Decide where beats move
  assign advance = pkt_out_tvalid && pkt_out_tready;
  assign shift = advance && !head_last;
  assign pop = advance && head_last;
  assign load_from_next = pop && next_valid;
  assign load_from_reply = reply_valid && (!head_valid || (pop && !next_valid));
  assign park_reply = reply_valid && !load_from_reply;

  // Head place
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load_from_next || load_from_reply) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_from_next) begin
      head_beat0 <= next_beat0;
      head_beat1 <= next_beat1;
      head_beat2 <= next_beat2;
      head_left <= next_long ? 2'd2 : 2'd0;
    end else if (load_from_reply) begin
      head_beat0 <= reply_beat0;
      head_beat1 <= reply_beat1;
      head_beat2 <= reply_beat2;
      head_left <= reply_long ? 2'd2 : 2'd0;
    end else if (shift) begin
      head_beat0 <= head_beat1;
      head_beat1 <= head_beat2;
      head_left <= head_left - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_last <= 1'b0;
    end else if (load_from_next) begin
      head_last <= !next_long;
    end else if (load_from_reply) begin
      head_last <= !reply_long;
    end else if (shift) begin
      head_last <= (head_left == 2'd1);
    end
  end

  // Second place
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (park_reply) begin
      next_valid <= 1'b1;
    end else if (load_from_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (park_reply) begin
      next_long <= reply_long;
      next_beat0 <= reply_beat0;
      next_beat1 <= reply_beat1;
      next_beat2 <= reply_beat2;
    end
  end

  // Report each reply that has left, one cycle late, to free its place
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reply_sent <= 1'b0;
    end else begin
      reply_sent <= pop;
    end
  end

endmodule
