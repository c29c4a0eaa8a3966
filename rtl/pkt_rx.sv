// Command stream parser

module pkt_rx (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        port_enable,

  // command stream
  input  logic [63:0] pkt_in_tdata,
  input  logic        pkt_in_tvalid,
  input  logic        pkt_in_tlast,
  output logic        pkt_in_tready,

  // route control
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [4:0]  cmd_set,
  input  logic        resp_valid,
  input  logic [7:0]  resp_code,
  input  logic [39:0] resp_payload,
  input  logic [63:0] resp_status1,
  input  logic [63:0] resp_status2,
  output logic        write_end,
  output logic        write_ok,

  // probe store
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [4:0]  beat_set,
  output logic [5:0]  beat_index,
  output logic [63:0] beat_data,
  input  logic        write_pending,

  // reply queue
  output logic        reply_valid,
  output logic        reply_long,
  output logic [63:0] reply_beat0,
  output logic [63:0] reply_beat1,
  output logic [63:0] reply_beat2,
  input  logic        reply_sent
);

  localparam logic [7:0] OP_SET_WRITE = 8'h01;
  localparam logic [7:0] OP_STATUS = 8'h04;

  localparam logic [7:0] CODE_OK = 8'h00;
  localparam logic [7:0] CODE_OPCODE = 8'h01;
  localparam logic [7:0] CODE_LENGTH = 8'h02;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_COMMAND,
    ST_DATA,
    ST_STORE,
    ST_DISCARD
  } state_t;

  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_last;
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             accept;
  logic             header_expected;
  logic             header_next;
  logic [1:0]       outstanding;
  logic [1:0]       outstanding_next;
  logic             in_ready;

  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_last;
  logic             pop;

  state_t           state;
  logic [7:0]       opcode;
  logic [7:0]       tag;
  logic [4:0]       set_number;
  logic [1:0]       kind;
  logic             header_last;
  logic [5:0]       data_index;
  logic [7:0]       discard_code;
  logic             discard_check;
  logic [6:0]       discard_count;
  logic             discard_write;
  logic             known_opcode;
  logic             data_early_last;

  // Input skid buffer
  // Ready is a flop for the port's output budget, gated by the reset so that
  // it falls as soon as the reset is asserted. Data loads whenever ready is
  // high, because the entry that it overwrites is then free.
  assign pkt_in_tready = in_ready && rst_n;
  assign accept = pkt_in_tvalid && pkt_in_tready;
  assign head_valid = (count != 2'd0);
  assign head_data = entry_data[read_ptr];
  assign head_last = entry_last[read_ptr];

  always_ff @(posedge clk_core) begin
    if (in_ready) begin
      entry_data[write_ptr] <= pkt_in_tdata;
      entry_last[write_ptr] <= pkt_in_tlast;
    end
  end

  // Reserve a reply place for every header taken
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign header_next = accept ? pkt_in_tlast : header_expected;
  assign outstanding_next = outstanding + {1'b0, accept && header_expected} - {1'b0, reply_sent};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
      header_expected <= 1'b1;
      outstanding <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
      count <= count_next;
      header_expected <= header_next;
      outstanding <= outstanding_next;
      in_ready <= port_enable && (count_next != 2'd2) && (!header_next || (outstanding_next != 2'd2));
    end
  end

  // Take beats from the buffer
  assign known_opcode = (head_data[63:56] >= OP_SET_WRITE) && (head_data[63:56] <= OP_STATUS);
  assign data_early_last = head_last && (data_index != 6'd63);

  always_comb begin
    pop = 1'b0;
    beat_valid = 1'b0;
    case (state)
      ST_HEADER: pop = head_valid;
      ST_DATA: begin
        if (head_valid && data_early_last) begin
          pop = 1'b1;
        end else begin
          beat_valid = head_valid;
          pop = head_valid && beat_ready;
        end
      end
      ST_DISCARD: pop = head_valid;
      default: pop = 1'b0;
    endcase
  end

  assign beat_set = set_number;
  assign beat_index = data_index;
  assign beat_data = head_data;

  // Command sequence
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= ST_HEADER;
      cmd_valid <= 1'b0;
      write_end <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      write_end <= 1'b0;
      reply_valid <= 1'b0;
      case (state)
        ST_HEADER: begin
          if (head_valid) begin
            if (known_opcode && ((head_data[63:56] == OP_SET_WRITE) || head_last)) begin
              cmd_valid <= 1'b1;
              state <= ST_COMMAND;
            end else if (known_opcode) begin
              state <= ST_DISCARD;
            end else if (!head_last) begin
              state <= ST_DISCARD;
            end else begin
              reply_valid <= 1'b1;
            end
          end
        end
        ST_COMMAND: begin
          if (resp_valid) begin
            if (kind != KIND_WRITE) begin
              reply_valid <= 1'b1;
              state <= ST_HEADER;
            end else if (header_last) begin
              write_end <= 1'b1;
              reply_valid <= 1'b1;
              state <= ST_HEADER;
            end else if (resp_code == CODE_OK) begin
              state <= ST_DATA;
            end else begin
              state <= ST_DISCARD;
            end
          end
        end
        ST_DATA: begin
          if (head_valid && data_early_last) begin
            write_end <= 1'b1;
            reply_valid <= 1'b1;
            state <= ST_HEADER;
          end else if (head_valid && beat_ready && (data_index == 6'd63)) begin
            state <= head_last ? ST_STORE : ST_DISCARD;
          end
        end
        ST_STORE: begin
          if (!write_pending) begin
            write_end <= 1'b1;
            reply_valid <= 1'b1;
            state <= ST_HEADER;
          end
        end
        default: begin
          if (head_valid && head_last) begin
            write_end <= discard_write || (discard_check && (discard_count != 7'd63));
            reply_valid <= 1'b1;
            state <= ST_HEADER;
          end
        end
      endcase
    end
  end

  // Command fields and reply contents
  always_ff @(posedge clk_core) begin
    case (state)
      ST_HEADER: begin
        opcode <= head_data[63:56];
        tag <= head_data[55:48];
        set_number <= head_data[44:40];
        kind <= head_data[57:56] - 2'd1;
        header_last <= head_last;
        cmd_kind <= head_data[57:56] - 2'd1;
        cmd_set <= head_data[44:40];
        discard_count <= 7'd0;
        discard_check <= 1'b0;
        discard_write <= 1'b0;
        discard_code <= known_opcode ? CODE_LENGTH : CODE_OPCODE;
        reply_long <= 1'b0;
        reply_beat0 <= {head_data[63:48], CODE_OPCODE, 40'd0};
      end
      ST_COMMAND: begin
        write_ok <= 1'b0;
        data_index <= 6'd0;
        discard_code <= resp_code;
        discard_check <= 1'b1;
        reply_long <= (kind == KIND_STATUS);
        reply_beat0 <= {opcode, tag, header_last && (kind == KIND_WRITE) ? CODE_LENGTH : resp_code, resp_payload};
        reply_beat1 <= resp_status1;
        reply_beat2 <= resp_status2;
      end
      ST_DATA: begin
        write_ok <= 1'b0;
        discard_code <= CODE_LENGTH;
        discard_check <= 1'b0;
        discard_write <= 1'b1;
        reply_beat0 <= {opcode, tag, CODE_LENGTH, 40'd0};
        if (pop) begin
          data_index <= data_index + 6'd1;
        end
      end
      ST_STORE: begin
        write_ok <= 1'b1;
        reply_beat0 <= {opcode, tag, CODE_OK, 40'd0};
      end
      default: begin
        write_ok <= 1'b0;
        if (pop && (discard_count != 7'd127)) begin
          discard_count <= discard_count + 7'd1;
        end
        if (discard_check && (discard_count != 7'd63)) begin
          reply_beat0 <= {opcode, tag, CODE_LENGTH, 40'd0};
        end else begin
          reply_beat0 <= {opcode, tag, discard_code, 40'd0};
        end
      end
    endcase
  end

endmodule
