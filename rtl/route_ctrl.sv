// Route control

module route_ctrl #(
  parameter int ENGINES = 2,
  parameter int SWAP_DEPTH = 2
) (
  input  logic                      clk_core,
  input  logic                      rst_n,

  // commands from the parser
  input  logic                      cmd_valid,
  input  logic [1:0]                cmd_kind,
  input  logic [4:0]                cmd_set,
  output logic                      resp_valid,
  output logic [7:0]                resp_code,
  output logic [39:0]               resp_payload,
  output logic [63:0]               resp_status1,
  output logic [63:0]               resp_status2,
  input  logic                      write_end,
  input  logic                      write_ok,
  input  logic                      write_pending,

  // route engines
  output logic                      check_start,
  output logic                      route_start,
  output logic [4:0]                set_index,
  input  logic [ENGINES-1:0]        engine_busy,
  input  logic [ENGINES-1:0]        check_done,
  input  logic [ENGINES-1:0]        check_repeat,
  input  logic [ENGINES-1:0][2:0]   repeat_tile,
  input  logic [ENGINES-1:0][7:0]   repeat_index,
  input  logic [ENGINES-1:0]        route_done,
  input  logic [ENGINES-1:0][31:0]  table_steps,
  input  logic [ENGINES-1:0][31:0]  table_cycles,

  // settings words from the engines
  input  logic [ENGINES-1:0]        cfg_req,
  output logic [ENGINES-1:0]        cfg_gnt,
  input  logic [ENGINES-1:0][2:0]   cfg_tile,
  input  logic [ENGINES-1:0][4:0]   cfg_addr,
  input  logic [ENGINES-1:0][63:0]  cfg_data,

  // row settings buses
  output logic                      n_valid,
  output logic [2:0]                n_tile,
  output logic [4:0]                n_addr,
  output logic [63:0]               n_data,
  output logic                      s_valid,
  output logic [2:0]                s_tile,
  output logic [4:0]                s_addr,
  output logic [63:0]               s_data,
  input  logic [1:0]                delivered_count_inc,

  // swap
  output logic                      swap_out,
  input  logic [15:0]               step,

  // memory BIST
  input  logic                      bist_req,
  input  logic                      bist_end,
  output logic                      bist_gnt
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_SELECT = 2'd1;
  localparam logic [1:0] KIND_SWAP = 2'd2;

  localparam logic [7:0] CODE_OK = 8'h00;
  localparam logic [7:0] CODE_SET_BUSY = 8'h03;
  localparam logic [7:0] CODE_REPEAT = 8'h04;
  localparam logic [7:0] CODE_NO_ROUTE = 8'h05;
  localparam logic [7:0] CODE_UNWRITTEN = 8'h06;
  localparam logic [7:0] CODE_BUSY = 8'h07;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CHECKING = 3'd1;
  localparam logic [2:0] STATE_ROUTING = 3'd2;
  localparam logic [2:0] STATE_READY = 3'd3;
  localparam logic [2:0] STATE_REJECTED = 3'd4;
  localparam logic [2:0] STATE_BIST = 3'd5;

  // Eight tiles of 30 settings words
  localparam logic [7:0] ROUTE_WORDS = 8'd240;

  // The swap pulse leaves here in cycle S and reaches every tile's cfg_swap
  // in cycle S+SWAP_DEPTH. The tile registers it at the next edge, and the
  // sample that its input rank captures at that edge, proc_data of cycle
  // S+SWAP_DEPTH, is the mixed one. The first sample routed wholly by the new
  // settings is that of cycle S+SWAP_DEPTH+1. The tag is set at the edge that
  // starts cycle S, from the step of cycle S-1.
  localparam logic [15:0] SWAP_LEAD = 16'(SWAP_DEPTH + 2);

  logic [2:0]               state;
  logic [31:0]              written;
  logic                     write_open;
  logic [4:0]               write_set;
  logic [4:0]               selected_set;
  logic [4:0]               active_set;
  logic                     swapped;
  logic [15:0]              last_tag;
  logic                     swap_waiting;
  logic                     bist_granted;
  logic                     bist_hold;
  logic                     route_active;
  logic                     bist_idle;
  logic                     bist_release;
  logic                     select_accept;

  logic [ENGINES-1:0]       check_seen;
  logic [ENGINES-1:0]       repeat_seen;
  logic [ENGINES-1:0][2:0]  repeat_tile_seen;
  logic [ENGINES-1:0][7:0]  repeat_index_seen;
  logic [ENGINES-1:0]       done_seen;
  logic                     check_complete;
  logic                     check_failed;
  logic [2:0]               failed_tile;
  logic [7:0]               failed_index;
  logic                     route_complete;

  logic [7:0]               granted_count;
  logic [7:0]               delivered_count;
  logic [31:0]              cycle_count;
  logic [31:0]              route_cycles;
  logic [31:0]              steps_sum;
  logic [31:0]              cycles_sum;
  logic [31:0]              steps_total;
  logic [31:0]              cycles_total;
  logic [31:0]              route_steps;
  logic [31:0]              route_table_cycles;
  logic [15:0]              swap_tag;
  logic                     swap_now;

  logic [1:0][ENGINES-1:0]  row_req;
  logic [1:0][ENGINES-1:0]  row_gnt;
  logic [1:0][1:0]          row_last;
  logic [1:0]               row_any;
  logic [1:0][2:0]          row_tile;
  logic [1:0][4:0]          row_addr;
  logic [1:0][63:0]         row_data;

  assign route_active = (state == STATE_CHECKING) || (state == STATE_ROUTING);
  assign select_accept = cmd_valid && (cmd_kind == KIND_SELECT) && !bist_granted && !route_active && written[cmd_set];
  assign set_index = selected_set;
  assign bist_gnt = bist_granted;

  // Combine the engines' check results, the lowest failing tile first
  assign check_complete = (state == STATE_CHECKING) && (&check_seen);

  always_comb begin
    check_failed = |repeat_seen;
    failed_tile = '0;
    failed_index = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (repeat_seen[e]) begin
        failed_tile = repeat_tile_seen[e];
        failed_index = repeat_index_seen[e];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_seen <= '0;
      done_seen <= '0;
    end else if (select_accept) begin
      check_seen <= '0;
      done_seen <= '0;
    end else begin
      check_seen <= check_seen | check_done;
      done_seen <= done_seen | route_done;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (check_done[e]) begin
        repeat_seen[e] <= check_repeat[e];
        repeat_tile_seen[e] <= repeat_tile[e];
        repeat_index_seen[e] <= repeat_index[e];
      end
    end
  end

  // Round-robin arbiter on each row bus
  // Engine j goes before engine e when it comes earlier after the last grant.
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int e = 0; e < ENGINES; e++) begin
        row_req[row][e] = cfg_req[e] && (cfg_tile[e][2] == row[0]);
      end
      for (int e = 0; e < ENGINES; e++) begin
        row_gnt[row][e] = row_req[row][e];
        for (int j = 0; j < ENGINES; j++) begin
          if ((j != e) && row_req[row][j] && (rank(j, row_last[row]) < rank(e, row_last[row]))) begin
            row_gnt[row][e] = 1'b0;
          end
        end
      end
      row_any[row] = |row_gnt[row];
      row_tile[row] = '0;
      row_addr[row] = '0;
      row_data[row] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (row_gnt[row][e]) begin
          row_tile[row] = row_tile[row] | cfg_tile[e];
          row_addr[row] = row_addr[row] | cfg_addr[e];
          row_data[row] = row_data[row] | cfg_data[e];
        end
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      cfg_gnt[e] = row_gnt[0][e] || row_gnt[1][e];
    end
  end

  function automatic int rank(input int engine, input logic [1:0] last);
    int distance;
    distance = engine - int'(last) - 1;
    if (distance < 0) begin
      distance = distance + ENGINES;
    end
    return distance;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      row_last <= '0;
    end else begin
      for (int row = 0; row < 2; row++) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (row_gnt[row][e]) begin
            row_last[row] <= 2'(e);
          end
        end
      end
    end
  end

  // Register the row buses
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      n_valid <= row_any[0];
      s_valid <= row_any[1];
    end
  end

  always_ff @(posedge clk_core) begin
    n_tile <= row_tile[0];
    n_addr <= row_addr[0];
    n_data <= row_data[0];
    s_tile <= row_tile[1];
    s_addr <= row_addr[1];
    s_data <= row_data[1];
  end

  // Count words granted and delivered
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      granted_count <= '0;
      delivered_count <= '0;
    end else if (select_accept) begin
      granted_count <= '0;
      delivered_count <= '0;
    end else begin
      granted_count <= granted_count + {7'd0, row_any[0]} + {7'd0, row_any[1]};
      delivered_count <= delivered_count + {7'd0, delivered_count_inc[0]} + {7'd0, delivered_count_inc[1]};
    end
  end

  assign route_complete = (state == STATE_ROUTING) && (&done_seen) && (granted_count == ROUTE_WORDS) && (delivered_count == ROUTE_WORDS);

  // Sum the engines' table figures
  always_comb begin
    steps_total = '0;
    cycles_total = '0;
    for (int e = 0; e < ENGINES; e++) begin
      steps_total = steps_total + table_steps[e];
      cycles_total = cycles_total + table_cycles[e];
    end
  end

  always_ff @(posedge clk_core) begin
    steps_sum <= steps_total;
    cycles_sum <= cycles_total;
  end

  // Count route cycles from the select's acceptance
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (select_accept) begin
      cycle_count <= 32'd0;
    end else if (route_active) begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      route_cycles <= '0;
      route_steps <= '0;
      route_table_cycles <= '0;
    end else if (route_complete) begin
      route_cycles <= cycle_count;
      route_steps <= steps_sum;
      route_table_cycles <= cycles_sum;
    end
  end

  // Grant the SRAMs to BIST only while nothing uses them
  assign bist_idle = !route_active && !swap_waiting && !write_open && !write_pending && !cmd_valid && !(|engine_busy);
  assign bist_release = bist_granted && (bist_end || !bist_req);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_granted <= 1'b0;
      bist_hold <= 1'b0;
    end else if (bist_release) begin
      bist_granted <= 1'b0;
      bist_hold <= 1'b1;
    end else if (!bist_granted && bist_req && !bist_hold && bist_idle) begin
      bist_granted <= 1'b1;
    end else if (!bist_req) begin
      bist_hold <= 1'b0;
    end
  end

  // Issue a swap from the ready state, at once or after a waiting route
  assign swap_now = (state == STATE_READY) && (swap_waiting || (cmd_valid && (cmd_kind == KIND_SWAP) && !bist_granted));
  assign swap_tag = step + SWAP_LEAD;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      swap_out <= 1'b0;
    end else begin
      swap_out <= swap_now;
    end
  end

  // Route state and commands
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      written <= '0;
      write_open <= 1'b0;
      selected_set <= '0;
      active_set <= '0;
      swapped <= 1'b0;
      last_tag <= '0;
      swap_waiting <= 1'b0;
      check_start <= 1'b0;
      route_start <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      check_start <= 1'b0;
      route_start <= 1'b0;
      resp_valid <= 1'b0;

      if (cmd_valid) begin
        case (cmd_kind)
          KIND_WRITE: begin
            resp_valid <= 1'b1;
            if (!bist_granted && !(route_active && (cmd_set == selected_set))) begin
              written[cmd_set] <= 1'b0;
              write_open <= 1'b1;
            end
          end
          KIND_SELECT: begin
            if (select_accept) begin
              selected_set <= cmd_set;
              state <= STATE_CHECKING;
              check_start <= 1'b1;
            end else begin
              resp_valid <= 1'b1;
            end
          end
          KIND_SWAP: begin
            if (bist_granted || !route_active) begin
              resp_valid <= 1'b1;
            end else begin
              swap_waiting <= 1'b1;
            end
          end
          default: begin
            resp_valid <= 1'b1;
          end
        endcase
      end

      if (write_end) begin
        write_open <= 1'b0;
        written[write_set] <= write_ok;
      end

      if (check_complete) begin
        resp_valid <= 1'b1;
        if (check_failed) begin
          state <= STATE_REJECTED;
        end else begin
          state <= STATE_ROUTING;
          route_start <= 1'b1;
        end
      end

      if (route_complete) begin
        state <= STATE_READY;
      end

      if (swap_now) begin
        resp_valid <= 1'b1;
        state <= STATE_IDLE;
        active_set <= selected_set;
        swapped <= 1'b1;
        last_tag <= swap_tag;
        swap_waiting <= 1'b0;
      end

      if (bist_release) begin
        state <= STATE_IDLE;
        written <= '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (cmd_valid && (cmd_kind == KIND_WRITE)) begin
      write_set <= cmd_set;
    end
  end

  // Reply contents
  always_ff @(posedge clk_core) begin
    resp_payload <= '0;
    resp_status1 <= {route_cycles, written};
    resp_status2 <= {route_table_cycles, route_steps};
    if (swap_now) begin
      resp_code <= CODE_OK;
      resp_payload <= {24'd0, swap_tag};
    end else if (check_complete) begin
      resp_code <= check_failed ? CODE_REPEAT : CODE_OK;
      resp_payload <= check_failed ? {24'd0, failed_index, 5'd0, failed_tile} : 40'd0;
    end else begin
      case (cmd_kind)
        KIND_WRITE: begin
          if (bist_granted) begin
            resp_code <= CODE_BUSY;
          end else if (route_active && (cmd_set == selected_set)) begin
            resp_code <= CODE_SET_BUSY;
          end else begin
            resp_code <= CODE_OK;
          end
        end
        KIND_SELECT: begin
          if (bist_granted || route_active) begin
            resp_code <= CODE_BUSY;
          end else begin
            resp_code <= CODE_UNWRITTEN;
          end
        end
        KIND_SWAP: begin
          if (bist_granted) begin
            resp_code <= CODE_BUSY;
          end else begin
            resp_code <= CODE_NO_ROUTE;
          end
        end
        default: begin
          resp_code <= CODE_OK;
          resp_payload <= {active_set, selected_set, swapped, bist_granted ? STATE_BIST : state, 4'(ENGINES), 6'd0, last_tag};
        end
      endcase
    end
  end

endmodule
