// Route engine

module route_engine #(
  parameter int TILE_FIRST = 0,
  parameter int TILE_COUNT = 4
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  // control
  input  logic         check_start,
  input  logic         route_start,
  input  logic [4:0]   set_index,
  output logic         busy,
  output logic         check_done,
  output logic         check_repeat,
  output logic [2:0]   repeat_tile,
  output logic [7:0]   repeat_index,
  output logic         route_done,
  output logic [31:0]  table_steps,
  output logic [31:0]  table_cycles,

  // store read port
  output logic         store_req,
  input  logic         store_gnt,
  output logic [2:0]   store_tile,
  output logic         store_word,
  output logic [4:0]   store_set,
  input  logic         store_rvalid,
  input  logic [255:0] store_rdata,

  // settings words
  output logic         cfg_req,
  input  logic         cfg_gnt,
  output logic [2:0]   cfg_tile,
  output logic [4:0]   cfg_addr,
  output logic [63:0]  cfg_data,

  // table SRAM BIST
  input  logic         bist_sel_fwd,
  input  logic         bist_sel_inv,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  output logic [31:0]  bist_rdata_fwd,
  output logic [31:0]  bist_rdata_inv
);

  localparam int STORE_WORDS = 2 * TILE_COUNT;

  // One-hot sequence states
  localparam int IDLE = 0;
  localparam int CHECK = 1;
  localparam int CHECK_END = 2;
  localparam int SCATTER = 3;
  localparam int GATHER = 4;
  localparam int LEVEL_START = 5;
  localparam int LEVEL_STEP = 6;
  localparam int LEVEL_END = 7;
  localparam int ROUTE_END = 8;

  logic [8:0] state;
  logic [2:0] tile_index;
  logic       last_tile;

  // Table SRAMs

  logic        fwd_ce;
  logic        fwd_we;
  logic [7:0]  fwd_addr;
  logic [31:0] fwd_wdata;
  logic [31:0] fwd_rdata;
  logic        inv_ce;
  logic        inv_we;
  logic [7:0]  inv_addr;
  logic [31:0] inv_wdata;
  logic [31:0] inv_rdata;

  sram_256x32 u_fwd_ram (
    .clk        (clk_core),
    .ce         (fwd_ce),
    .we         (fwd_we),
    .addr       (fwd_addr),
    .wdata      (fwd_wdata),
    .rdata      (fwd_rdata),
    .bist_sel   (bist_sel_fwd),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .scan_en    (scan_en)
  );

  sram_256x32 u_inv_ram (
    .clk        (clk_core),
    .ce         (inv_ce),
    .we         (inv_we),
    .addr       (inv_addr),
    .wdata      (inv_wdata),
    .rdata      (inv_rdata),
    .bist_sel   (bist_sel_inv),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .scan_en    (scan_en)
  );

  assign bist_rdata_fwd = fwd_rdata;
  assign bist_rdata_inv = inv_rdata;

  // Lane stream from the store

  logic [255:0] lane_buffer;
  logic [5:0]   lane_count;
  logic [5:0]   lane_count_next;
  logic         lane_avail;
  logic         read_inflight;
  logic [4:0]   words_left;
  logic [2:0]   request_tile;
  logic         request_word;
  logic         stream_on;
  logic         lane_take;
  logic [7:0]   lane_value;
  logic [5:0]   lane_index;
  logic [2:0]   lane_tile;
  logic         check_init;
  logic         route_init;
  logic         tile_init;
  logic         stream_init;

  assign stream_on = state[CHECK] || state[SCATTER];
  assign lane_take = stream_on && lane_avail;
  assign lane_value = lane_buffer[7:0];

  // Ask for the next word once its data can only land on an empty buffer
  assign store_req = stream_on && (words_left != 5'd0) && !read_inflight && (lane_count <= 6'd3);
  assign store_tile = 3'(TILE_FIRST) + request_tile;
  assign store_word = request_word;
  assign store_set = set_index;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_inflight <= 1'b0;
      lane_count <= '0;
      lane_avail <= 1'b0;
      words_left <= '0;
      request_tile <= '0;
      request_word <= 1'b0;
    end else begin
      if (store_req && store_gnt) begin
        read_inflight <= 1'b1;
      end else if (store_rvalid) begin
        read_inflight <= 1'b0;
      end

      lane_count <= lane_count_next;
      lane_avail <= (lane_count_next != 6'd0);

      if (check_init) begin
        words_left <= 5'(STORE_WORDS);
        request_tile <= '0;
        request_word <= 1'b0;
      end else if (stream_init) begin
        words_left <= 5'd2;
        request_tile <= route_init ? 3'd0 : tile_index + 3'd1;
        request_word <= 1'b0;
      end else if (store_req && store_gnt) begin
        words_left <= words_left - 5'd1;
        request_word <= !request_word;
        if (request_word) begin
          request_tile <= request_tile + 3'd1;
        end
      end
    end
  end

  // Drain the buffer whenever it holds lanes, so the shift and the used map
  // set hang on a register and not on the state decode
  always_comb begin
    if (stream_init) begin
      lane_count_next = '0;
    end else if (store_rvalid) begin
      lane_count_next = 6'd32;
    end else if (lane_avail) begin
      lane_count_next = lane_count - 6'd1;
    end else begin
      lane_count_next = lane_count;
    end
  end

  always_ff @(posedge clk_core) begin
    if (store_rvalid) begin
      lane_buffer <= store_rdata;
    end else if (lane_avail) begin
      lane_buffer <= {8'd0, lane_buffer[255:8]};
    end
  end

  // Count lanes within their tile
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane_index <= '0;
      lane_tile <= '0;
    end else if (state[IDLE] || stream_init) begin
      lane_index <= '0;
      lane_tile <= '0;
    end else if (lane_take) begin
      lane_index <= lane_index + 6'd1;
      if (lane_index == 6'd63) begin
        lane_tile <= lane_tile + 3'd1;
      end
    end
  end

  // Used map, repeat check and gather walk

  logic [255:0] used_map;
  logic         used_hit;
  logic         check_hit;
  logic         check_last;
  logic         tile_lanes_end;
  logic [7:0]   lane_next;
  logic [15:0]  lane_high_select;
  logic [15:0]  lane_low_select;
  logic [15:0]  used_group_hit;

  // Decode the next head lane a cycle early, so the map lookup and its set
  // need no wide mux behind the lane buffer
  assign lane_next = store_rvalid ? store_rdata[7:0] : (lane_avail ? lane_buffer[15:8] : lane_buffer[7:0]);

  always_ff @(posedge clk_core) begin
    lane_high_select <= 16'd1 << lane_next[7:4];
    lane_low_select <= 16'd1 << lane_next[3:0];
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      used_group_hit[g] = |(used_map[16*g +: 16] & lane_low_select);
    end
  end

  assign used_hit = |(used_group_hit & lane_high_select);
  assign check_hit = state[CHECK] && lane_take && used_hit;
  assign tile_lanes_end = lane_take && (lane_index == 6'd63);
  assign check_last = tile_lanes_end && (lane_tile == 3'(TILE_COUNT - 1));

  // Gather pass over input pairs
  logic [6:0] gather_pair;
  logic       even_read;
  logic       odd_read;
  logic       gather_read_even;
  logic       gather_read_odd;
  logic       gather_write;
  logic       pair_even_used;
  logic       pair_odd_used;
  logic [7:0] scratch_even;
  logic [7:0] fill_count;
  logic [7:0] fill_input;
  logic [7:0] fill_next;
  logic [7:0] fwd_entry_even;
  logic [7:0] fwd_entry_odd;
  logic       fill_write;
  logic [7:0] fill_low;
  logic [7:0] fill_high;
  logic [7:0] pair_even;
  logic [7:0] pair_odd;

  assign pair_even_used = used_map[0];
  assign pair_odd_used = used_map[1];
  assign pair_even = {gather_pair, 1'b0};
  assign pair_odd = {gather_pair, 1'b1};
  assign gather_read_even = state[GATHER] && pair_even_used && !even_read;
  assign gather_read_odd = state[GATHER] && !gather_read_even && pair_odd_used && !odd_read;
  assign gather_write = state[GATHER] && !gather_read_even && !gather_read_odd;

  // Take scratch lanes for selected inputs and fill numbers for the others
  assign fill_next = 8'd64 + fill_count;
  assign fwd_entry_even = pair_even_used ? (pair_odd_used ? scratch_even : fwd_rdata[7:0]) : fill_next;
  assign fwd_entry_odd = pair_odd_used ? fwd_rdata[7:0] : (fill_next + 8'(!pair_even_used));

  // Pair unselected inputs into inverse fill words
  // An odd fill count means that one unselected input waits in fill_input
  // for the high half of its word.
  always_comb begin
    fill_write = 1'b0;
    fill_low = pair_even;
    fill_high = pair_odd;
    if (!pair_even_used && !pair_odd_used) begin
      fill_write = 1'b1;
      if (fill_count[0]) begin
        fill_low = fill_input;
        fill_high = pair_even;
      end
    end else if (!pair_even_used || !pair_odd_used) begin
      fill_write = fill_count[0];
      fill_low = fill_input;
      fill_high = pair_even_used ? pair_odd : pair_even;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state[IDLE] || stream_init) begin
      gather_pair <= '0;
      even_read <= 1'b0;
      odd_read <= 1'b0;
      fill_count <= '0;
    end else if (gather_read_even) begin
      even_read <= 1'b1;
    end else if (gather_read_odd) begin
      odd_read <= 1'b1;
    end else if (gather_write) begin
      gather_pair <= gather_pair + 7'd1;
      even_read <= 1'b0;
      odd_read <= 1'b0;
      fill_count <= fill_count + 8'(!pair_even_used) + 8'(!pair_odd_used);
    end
  end

  always_ff @(posedge clk_core) begin
    if (gather_read_odd && even_read) begin
      scratch_even <= fwd_rdata[7:0];
    end
    if (gather_write) begin
      if (!pair_even_used && !pair_odd_used) begin
        fill_input <= pair_odd;
      end else if (!fill_count[0]) begin
        fill_input <= pair_even_used ? pair_odd : pair_even;
      end
    end
  end

  // Set the used map by lane and shift it by pair
  always_ff @(posedge clk_core) begin
    if (state[IDLE] || stream_init || (state[CHECK] && tile_lanes_end)) begin
      used_map <= '0;
    end else if (lane_avail) begin
      for (int g = 0; g < 16; g++) begin
        for (int b = 0; b < 16; b++) begin
          if (lane_high_select[g] && lane_low_select[b]) begin
            used_map[16*g+b] <= 1'b1;
          end
        end
      end
    end else if (gather_write) begin
      used_map <= {2'b00, used_map[255:2]};
    end
  end

  // Hold each even lane's input for its inverse word
  logic [7:0] lane_even_input;

  always_ff @(posedge clk_core) begin
    if (lane_take && !lane_index[0]) begin
      lane_even_input <= lane_value;
    end
  end

  // Level decode

  logic [2:0] level;
  logic       bank;
  logic       level_zero;
  logic       level_six;
  logic [6:0] local_mask;
  logic [6:0] entry_mask;
  logic [6:0] parity_select;

  assign bank = level[0];

  // Register the level's masks
  always_ff @(posedge clk_core) begin
    level_zero <= (level == 3'd0);
    level_six <= (level == 3'd6);
    local_mask <= 7'(7'h7f >> level);
    entry_mask <= (level == 3'd0) ? 7'h00 : 7'((7'h7f >> level) << 1 | 7'h01);
    parity_select <= (level == 3'd0) ? 7'h00 : 7'(7'h40 >> (level - 3'd1));
  end

  // Table steps

  logic       step_fwd;
  logic       step_inv;
  logic [7:0] step_index;
  logic       last_step;
  logic       kick;
  logic       fwd_byte_high;
  logic       inv_byte_high;
  logic       subnet_parity;
  logic [6:0] loop_start;
  logic       first_pending;
  logic [6:0] restart_switch;
  logic [6:0] restart_word;
  logic       restart_byte;
  logic       loop_open;

  logic [7:0] fwd_entry;
  logic [7:0] inv_entry;
  logic       closed_low;
  logic       closed_high;
  logic       closed;
  logic [7:0] fwd_other_addr;
  logic [7:0] fwd_restart_addr;
  logic [7:0] fwd_mapped_addr;
  logic [6:0] fwd_partner_word;
  logic [6:0] inv_partner_word;
  logic       loop_read_fwd;
  logic       loop_read_inv;

  assign kick = state[LEVEL_START];
  assign loop_read_fwd = step_inv && !last_step;
  assign loop_read_inv = step_fwd;

  // Select the entry of the current port
  assign fwd_entry = fwd_byte_high ? fwd_rdata[15:8] : fwd_rdata[7:0];
  assign inv_entry = inv_byte_high ? inv_rdata[15:8] : inv_rdata[7:0];

  // Close when the inverse entry lands on the loop's start switch
  // Both bytes are compared before the byte select, which keeps the
  // compare off the select's delay.
  assign closed_low = &((inv_rdata[7:1] ~^ loop_start) | ~local_mask);
  assign closed_high = &((inv_rdata[15:9] ~^ loop_start) | ~local_mask);
  assign closed = step_inv && (inv_byte_high ? closed_high : closed_low);

  // Map the partner port to its word in the current bank
  // Level 0 keeps a port pair in one word. Later levels keep one port of
  // two sibling subnetworks, and the bits above the local port come from
  // the loop's own subnetwork.
  always_comb begin
    inv_partner_word[0] = level_zero ? fwd_entry[1] : !fwd_entry[0];
    fwd_partner_word[0] = level_zero ? inv_entry[1] : !inv_entry[0];
    for (int k = 1; k < 7; k++) begin
      inv_partner_word[k] = level_zero ? fwd_entry[k+1] : (entry_mask[k] ? fwd_entry[k] : loop_start[k]);
      fwd_partner_word[k] = level_zero ? inv_entry[k+1] : (entry_mask[k] ? inv_entry[k] : loop_start[k]);
    end
  end

  // Form both candidate addresses first and let the close pick one
  assign fwd_restart_addr = loop_read_fwd ? {bank, restart_word} : fwd_other_addr;
  assign fwd_mapped_addr = loop_read_fwd ? {bank, fwd_partner_word} : fwd_other_addr;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      step_fwd <= 1'b0;
      step_inv <= 1'b0;
    end else begin
      step_fwd <= kick || loop_read_fwd;
      step_inv <= step_fwd;
    end
  end

  always_ff @(posedge clk_core) begin
    if (kick) begin
      step_index <= '0;
      last_step <= 1'b0;
      fwd_byte_high <= 1'b0;
      subnet_parity <= 1'b0;
      loop_start <= '0;
      first_pending <= 1'b1;
    end else if (step_fwd) begin
      step_index <= step_index + 8'd1;
      last_step <= (step_index == 8'd254);
      inv_byte_high <= level_zero ? !fwd_entry[0] : subnet_parity;
      first_pending <= 1'b0;
    end else if (step_inv) begin
      step_index <= step_index + 8'd1;
      last_step <= (step_index == 8'd254);
      if (closed) begin
        fwd_byte_high <= restart_byte;
        subnet_parity <= restart_byte;
        loop_start <= restart_switch;
        first_pending <= 1'b1;
      end else begin
        fwd_byte_high <= level_zero ? !inv_entry[0] : subnet_parity;
      end
    end
  end

  // Step results

  logic       result_fwd;
  logic       result_inv;
  logic       result_start;
  logic       result_closed;
  logic       result_first;
  logic [7:0] result_entry;
  logic [6:0] result_loop_start;
  logic [6:0] result_restart;
  logic [6:0] result_switch;
  logic [6:0] result_half;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_fwd <= 1'b0;
      result_inv <= 1'b0;
      result_start <= 1'b0;
    end else begin
      result_fwd <= step_fwd;
      result_inv <= step_inv;
      result_start <= kick;
    end
  end

  always_ff @(posedge clk_core) begin
    result_closed <= closed;
    result_first <= first_pending;
    result_entry <= step_fwd ? fwd_entry : inv_entry;
    result_loop_start <= loop_start;
    result_restart <= restart_switch;
  end

  // Global switch of the entry's port pair within the loop's subnetwork
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      result_switch[k] = local_mask[k] ? result_entry[k+1] : result_loop_start[k];
    end
  end

  assign result_half = result_entry[7:1];

  // Restart select

  logic [127:0] set_switches;
  logic [127:0] set_switches_next;
  logic [6:0]   inv_switch;
  logic [6:0]   event_next;
  logic         event_valid;
  logic [6:0]   event_switch;
  logic [7:0]   event_high_select;
  logic [15:0]  event_low_select;
  logic [6:0]   unset_first;
  logic [6:0]   unset_second;
  logic [6:0]   restart_next;

  // Each inverse step sets one input switch, the one that it reads or, when
  // it closes, the next loop's start. The level start sets switch 0.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      inv_switch[k] = local_mask[k] ? inv_entry[k+1] : loop_start[k];
    end
  end

  assign event_next = kick ? 7'd0 : (closed ? restart_switch : inv_switch);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= kick || step_inv;
    end
  end

  always_ff @(posedge clk_core) begin
    event_switch <= event_next;
    event_high_select <= (kick || step_inv) ? 8'd1 << event_next[6:4] : 8'd0;
    event_low_select <= 16'd1 << event_next[3:0];
  end

  // Clear the map between levels
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 16; b++) begin
        set_switches_next[16*g+b] = state[LEVEL_STEP]
                                    && (set_switches[16*g+b] || (event_high_select[g] && event_low_select[b]));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    set_switches <= set_switches_next;
  end

  // Encode the lowest two unset switches in two cycles
  engine_start_encoder u_start_encoder (
    .clk     (clk_core),
    .set_map (set_switches_next),
    .first   (unset_first),
    .second  (unset_second)
  );

  // Skip the switch set by the latest event, which the encoder does not hold yet
  assign restart_next = (unset_first == event_switch) ? unset_second : unset_first;

  always_ff @(posedge clk_core) begin
    if (event_valid) begin
      restart_switch <= restart_next;
      restart_byte <= |(restart_next & parity_select);
      restart_word[0] <= level_zero ? restart_next[0] : 1'b0;
      for (int k = 1; k < 7; k++) begin
        restart_word[k] <= (!level_zero && entry_mask[k]) ? restart_next[k-1] : restart_next[k];
      end
    end
  end

  // Next-level words

  logic [6:0] upper_switch;
  logic [6:0] out_half_last;
  logic [6:0] out_half_first;
  logic [6:0] pending_inv_word;
  logic [6:0] pending_fwd_word;
  logic [6:0] pending_lower;

  logic        fwd_push;
  logic [6:0]  fwd_push_word;
  logic [13:0] fwd_push_data;
  logic        inv_push;
  logic [6:0]  inv_push_word;
  logic [13:0] inv_push_data;

  always_ff @(posedge clk_core) begin
    if (result_start) begin
      upper_switch <= '0;
    end else if (result_fwd) begin
      out_half_last <= result_half;
      pending_inv_word <= result_switch;
      if (result_first) begin
        out_half_first <= result_half;
      end
    end else if (result_inv) begin
      if (result_closed) begin
        upper_switch <= result_restart;
      end else begin
        upper_switch <= result_switch;
        pending_fwd_word <= result_switch;
        pending_lower <= out_half_last;
      end
    end
  end

  // Forward words complete one forward step after their switch is reached,
  // or at the close for the loop's start switch
  always_comb begin
    fwd_push = 1'b0;
    fwd_push_word = pending_fwd_word;
    fwd_push_data = {pending_lower, result_half};
    if (result_fwd && !result_first) begin
      fwd_push = !level_six;
    end else if (result_inv && result_closed) begin
      fwd_push = !level_six;
      fwd_push_word = result_loop_start;
      fwd_push_data = {out_half_last, out_half_first};
    end
  end

  assign inv_push = result_inv && !level_six;
  assign inv_push_word = pending_inv_word;
  assign inv_push_data = {result_half, upper_switch & local_mask};

  // One-word queue per SRAM behind the word being written
  logic [1:0]  fwd_queue_valid;
  logic [6:0]  fwd_queue_word [2];
  logic [13:0] fwd_queue_data [2];
  logic [1:0]  inv_queue_valid;
  logic [6:0]  inv_queue_word [2];
  logic [13:0] inv_queue_data [2];
  logic        level_active;
  logic        fwd_pop;
  logic        inv_pop;

  assign level_active = state[LEVEL_STEP] || state[LEVEL_END];
  assign fwd_pop = level_active && fwd_queue_valid[0] && !loop_read_fwd;
  assign inv_pop = level_active && inv_queue_valid[0] && !loop_read_inv;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fwd_queue_valid <= '0;
      inv_queue_valid <= '0;
    end else begin
      fwd_queue_valid <= fwd_pop ? {1'b0, fwd_queue_valid[1]} : fwd_queue_valid;
      inv_queue_valid <= inv_pop ? {1'b0, inv_queue_valid[1]} : inv_queue_valid;
      if (fwd_push) begin
        if (fwd_pop ? !fwd_queue_valid[1] : !fwd_queue_valid[0]) begin
          fwd_queue_valid[0] <= 1'b1;
        end else begin
          fwd_queue_valid[1] <= 1'b1;
        end
      end
      if (inv_push) begin
        if (inv_pop ? !inv_queue_valid[1] : !inv_queue_valid[0]) begin
          inv_queue_valid[0] <= 1'b1;
        end else begin
          inv_queue_valid[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fwd_pop) begin
      fwd_queue_word[0] <= fwd_queue_word[1];
      fwd_queue_data[0] <= fwd_queue_data[1];
    end
    if (fwd_push) begin
      if (fwd_pop ? !fwd_queue_valid[1] : !fwd_queue_valid[0]) begin
        fwd_queue_word[0] <= fwd_push_word;
        fwd_queue_data[0] <= fwd_push_data;
      end else begin
        fwd_queue_word[1] <= fwd_push_word;
        fwd_queue_data[1] <= fwd_push_data;
      end
    end
    if (inv_pop) begin
      inv_queue_word[0] <= inv_queue_word[1];
      inv_queue_data[0] <= inv_queue_data[1];
    end
    if (inv_push) begin
      if (inv_pop ? !inv_queue_valid[1] : !inv_queue_valid[0]) begin
        inv_queue_word[0] <= inv_push_word;
        inv_queue_data[0] <= inv_push_data;
      end else begin
        inv_queue_word[1] <= inv_push_word;
        inv_queue_data[1] <= inv_push_data;
      end
    end
  end

  // SRAM ports

  always_comb begin
    fwd_ce = 1'b0;
    fwd_we = 1'b0;
    fwd_other_addr = {bank, 7'd0};
    fwd_wdata = {16'd0, 1'b0, fwd_queue_data[0][13:7], 1'b0, fwd_queue_data[0][6:0]};
    case (1'b1)
      state[SCATTER]: begin
        fwd_ce = lane_take;
        fwd_we = 1'b1;
        fwd_other_addr = lane_value;
        fwd_wdata = {26'd0, lane_index};
      end
      state[GATHER]: begin
        fwd_ce = 1'b1;
        fwd_we = gather_write;
        fwd_other_addr = gather_write ? {1'b0, gather_pair} : {gather_pair, gather_read_odd};
        fwd_wdata = {16'd0, fwd_entry_odd, fwd_entry_even};
      end
      state[LEVEL_START]: begin
        fwd_ce = 1'b1;
      end
      default: begin
        fwd_ce = fwd_pop;
        fwd_we = 1'b1;
        fwd_other_addr = {!bank, fwd_queue_word[0]};
      end
    endcase
    if (loop_read_fwd) begin
      fwd_ce = 1'b1;
      fwd_we = 1'b0;
    end
  end

  assign fwd_addr = closed ? fwd_restart_addr : fwd_mapped_addr;

  always_comb begin
    inv_ce = 1'b0;
    inv_we = 1'b1;
    inv_addr = {!bank, inv_queue_word[0]};
    inv_wdata = {16'd0, 1'b0, inv_queue_data[0][13:7], 1'b0, inv_queue_data[0][6:0]};
    case (1'b1)
      state[SCATTER]: begin
        inv_ce = lane_take && lane_index[0];
        inv_addr = {3'd0, lane_index[5:1]};
        inv_wdata = {16'd0, lane_value, lane_even_input};
      end
      state[GATHER]: begin
        inv_ce = gather_write && fill_write;
        inv_addr = {1'b0, 7'd32 + fill_count[7:1]};
        inv_wdata = {16'd0, fill_high, fill_low};
      end
      default: begin
        inv_ce = inv_pop;
      end
    endcase
    if (loop_read_inv) begin
      inv_ce = 1'b1;
      inv_we = 1'b0;
      inv_addr = {bank, inv_partner_word};
    end
  end

  // Settings collect buffer and send register

  logic [127:0] in_stage_bits;
  logic [127:0] out_stage_bits;
  logic [127:0] centre_bits;
  logic         buffer_copy;
  logic         buffer_copied;
  logic [63:0]  send_word [6];
  logic [2:0]   send_pointer;
  logic [2:0]   send_level;
  logic [2:0]   send_left;
  logic [2:0]   send_tile;

  always_ff @(posedge clk_core) begin
    if (state[IDLE] || buffer_copy) begin
      in_stage_bits <= '0;
      out_stage_bits <= '0;
      centre_bits <= '0;
    end else begin
      if (result_fwd) begin
        out_stage_bits[result_switch] <= result_entry[0];
      end
      if (result_inv && !result_closed) begin
        in_stage_bits[result_switch] <= !result_entry[0];
      end

      // Set each centre switch from the path through it
      if (result_inv && level_six) begin
        centre_bits[{result_loop_start[6:1], 1'b0}] <= upper_switch[0] ^ out_half_last[0];
        centre_bits[{result_loop_start[6:1], 1'b1}] <= result_entry[1] ^ out_half_last[0];
      end
    end
  end

  // Copy once the level's last result is in and the send register is empty
  assign buffer_copy = state[LEVEL_END] && !buffer_copied && !result_fwd && !result_inv
                       && (send_left == 3'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      buffer_copied <= 1'b0;
      send_left <= '0;
    end else begin
      if (!state[LEVEL_END]) begin
        buffer_copied <= 1'b0;
      end else if (buffer_copy) begin
        buffer_copied <= 1'b1;
      end

      if (buffer_copy) begin
        send_left <= level_six ? 3'd6 : 3'd4;
      end else if (cfg_req && cfg_gnt) begin
        send_left <= send_left - 3'd1;
      end
    end
  end

  // Send words in address order: input stage, centre stage, output stage
  always_ff @(posedge clk_core) begin
    if (buffer_copy) begin
      send_word[0] <= in_stage_bits[63:0];
      send_word[1] <= in_stage_bits[127:64];
      send_word[2] <= level_six ? centre_bits[63:0] : out_stage_bits[63:0];
      send_word[3] <= level_six ? centre_bits[127:64] : out_stage_bits[127:64];
      send_word[4] <= out_stage_bits[63:0];
      send_word[5] <= out_stage_bits[127:64];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      send_tile <= '0;
      send_level <= '0;
      send_pointer <= '0;
    end else if (buffer_copy) begin
      send_tile <= 3'(TILE_FIRST) + tile_index;
      send_level <= level;
      send_pointer <= '0;
    end else if (cfg_req && cfg_gnt && (send_left != 3'd1)) begin
      send_pointer <= send_pointer + 3'd1;
    end
  end

  always_comb begin
    if (send_pointer[2:1] == 2'd0) begin
      cfg_addr = {1'b0, send_level, send_pointer[0]};
    end else if (send_level == 3'd6) begin
      cfg_addr = 5'd12 + {2'd0, send_pointer};
    end else begin
      cfg_addr = {4'd14 - {1'b0, send_level}, send_pointer[0]};
    end
  end

  assign cfg_req = (send_left != 3'd0);
  assign cfg_tile = send_tile;
  assign cfg_data = send_word[send_pointer];

  // Sequence

  logic queues_empty;

  assign last_tile = (tile_index == 3'(TILE_COUNT - 1));
  assign queues_empty = !fwd_queue_valid[0] && !inv_queue_valid[0] && !result_fwd && !result_inv;
  assign check_init = state[IDLE] && check_start;
  assign route_init = state[IDLE] && route_start && !check_start;
  assign tile_init = state[LEVEL_END] && level_six && buffer_copied && queues_empty && !last_tile;
  assign stream_init = check_init || route_init || tile_init;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= 9'd1 << IDLE;
      tile_index <= '0;
      level <= '0;
      check_done <= 1'b0;
      check_repeat <= 1'b0;
      repeat_tile <= '0;
      repeat_index <= '0;
      route_done <= 1'b0;
    end else begin
      check_done <= 1'b0;
      route_done <= 1'b0;
      case (1'b1)
        state[IDLE]: begin
          if (check_start) begin
            state <= 9'd1 << CHECK;
            check_repeat <= 1'b0;
          end else if (route_start) begin
            state <= 9'd1 << SCATTER;
            tile_index <= '0;
          end
        end
        state[CHECK]: begin
          if (check_hit) begin
            state <= 9'd1 << CHECK_END;
            check_repeat <= 1'b1;
            repeat_tile <= 3'(TILE_FIRST) + lane_tile;
            repeat_index <= lane_value;
          end else if (check_last) begin
            state <= 9'd1 << CHECK_END;
          end
        end
        state[CHECK_END]: begin
          if (!read_inflight) begin
            state <= 9'd1 << IDLE;
            check_done <= 1'b1;
          end
        end
        state[SCATTER]: begin
          if (tile_lanes_end) begin
            state <= 9'd1 << GATHER;
          end
        end
        state[GATHER]: begin
          if (gather_write && (gather_pair == 7'd127)) begin
            state <= 9'd1 << LEVEL_START;
            level <= '0;
          end
        end
        state[LEVEL_START]: begin
          state <= 9'd1 << LEVEL_STEP;
        end
        state[LEVEL_STEP]: begin
          if (step_inv && last_step) begin
            state <= 9'd1 << LEVEL_END;
          end
        end
        state[LEVEL_END]: begin
          if (buffer_copied && queues_empty) begin
            if (!level_six) begin
              state <= 9'd1 << LEVEL_START;
              level <= level + 3'd1;
            end else if (!last_tile) begin
              state <= 9'd1 << SCATTER;
              tile_index <= tile_index + 3'd1;
            end else begin
              state <= 9'd1 << ROUTE_END;
            end
          end
        end
        state[ROUTE_END]: begin
          if (send_left == 3'd0) begin
            state <= 9'd1 << IDLE;
            route_done <= 1'b1;
          end
        end
        default: begin
          state <= 9'd1 << IDLE;
        end
      endcase
    end
  end

  assign busy = !state[IDLE];

  // Table step and cycle counts

  logic        loop_cycle;
  logic        step_taken;
  logic [7:0]  steps_low;
  logic [23:0] steps_high;
  logic        steps_carry;
  logic [7:0]  cycles_low;
  logic [23:0] cycles_high;
  logic        cycles_carry;

  // A loop is open from the data of its first read to that of its last
  assign loop_cycle = loop_open || (step_fwd && first_pending);
  assign step_taken = step_fwd || step_inv;

  // Step the upper part a cycle after the low byte wraps, which keeps the
  // increment short. Both counts settle before the route ends.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      loop_open <= 1'b0;
      steps_low <= '0;
      steps_high <= '0;
      steps_carry <= 1'b0;
      cycles_low <= '0;
      cycles_high <= '0;
      cycles_carry <= 1'b0;
    end else begin
      loop_open <= loop_cycle && !(step_inv && (closed || last_step));
      if (route_init) begin
        steps_low <= '0;
        steps_high <= '0;
        steps_carry <= 1'b0;
        cycles_low <= '0;
        cycles_high <= '0;
        cycles_carry <= 1'b0;
      end else begin
        steps_low <= steps_low + 8'(step_taken);
        steps_carry <= step_taken && (&steps_low);
        steps_high <= steps_high + 24'(steps_carry);
        cycles_low <= cycles_low + 8'(loop_cycle);
        cycles_carry <= loop_cycle && (&cycles_low);
        cycles_high <= cycles_high + 24'(cycles_carry);
      end
    end
  end

  assign table_steps = {steps_high, steps_low};
  assign table_cycles = {cycles_high, cycles_low};

endmodule
