// Clingfish-VR trace router

module trace_router #(
  parameter int ENGINES = 2
) (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [2047:0] proc_data,
  output logic [511:0]  trace_lane,
  output logic [15:0]   trace_step,
  input  logic [63:0]   pkt_in_tdata,
  input  logic          pkt_in_tvalid,
  input  logic          pkt_in_tlast,
  output logic          pkt_in_tready,
  output logic [63:0]   pkt_out_tdata,
  output logic          pkt_out_tvalid,
  output logic          pkt_out_tlast,
  input  logic          pkt_out_tready,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  input  logic          trst_n,
  output logic          tdo,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Settings bus and swap pipeline depth along the spine
  localparam int SPINE_DEPTH = 2;

  // Tile share of each engine
  function automatic int tile_first(input int engine);
    case (ENGINES)
      1: return 0;
      2: return 4 * engine;
      3: return 3 * engine;
      default: return 2 * engine;
    endcase
  endfunction

  function automatic int tile_count(input int engine);
    case (ENGINES)
      1: return 8;
      2: return 4;
      3: return (engine == 2) ? 2 : 3;
      default: return 2;
    endcase
  endfunction

  // Core reset
  logic       core_rst_n;
  logic [1:0] row_reset_n;
  logic [7:0] tile_reset_n;
  logic       unit_reset_n;
  logic [1:0] spine_reset_n;
  logic [2:0] port_reset_n;

  reset_sync u_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Register the reset for every unit, so that no path from the rst_n pin
  // reaches beyond the synchronizer's neighbours. The stream ports alone take
  // the synchronizer's output, so that their handshakes drop at once.
  always_ff @(posedge clk_core) begin
    unit_reset_n <= core_rst_n;
    spine_reset_n <= {spine_reset_n[0], core_rst_n};
    row_reset_n <= {2{core_rst_n}};
    tile_reset_n <= {{4{row_reset_n[1]}}, {4{row_reset_n[0]}}};
    port_reset_n <= {port_reset_n[1:0], core_rst_n};
  end

  // Step counter
  logic [15:0] step;

  step_counter u_step (
    .clk_core   (clk_core),
    .rst_n      (spine_reset_n[1]),
    .step       (step),
    .trace_step (trace_step)
  );

  // Command port
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [4:0]  cmd_set;
  logic        resp_valid;
  logic [7:0]  resp_code;
  logic [39:0] resp_payload;
  logic [63:0] resp_status1;
  logic [63:0] resp_status2;
  logic        write_end;
  logic        write_ok;
  logic        beat_valid;
  logic        beat_ready;
  logic [4:0]  beat_set;
  logic [5:0]  beat_index;
  logic [63:0] beat_data;
  logic        write_pending;
  logic        reply_valid;
  logic        reply_long;
  logic [63:0] reply_beat0;
  logic [63:0] reply_beat1;
  logic [63:0] reply_beat2;
  logic        reply_sent;

  pkt_rx u_rx (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .port_enable   (port_reset_n[2]),
    .pkt_in_tdata  (pkt_in_tdata),
    .pkt_in_tvalid (pkt_in_tvalid),
    .pkt_in_tlast  (pkt_in_tlast),
    .pkt_in_tready (pkt_in_tready),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_set       (cmd_set),
    .resp_valid    (resp_valid),
    .resp_code     (resp_code),
    .resp_payload  (resp_payload),
    .resp_status1  (resp_status1),
    .resp_status2  (resp_status2),
    .write_end     (write_end),
    .write_ok      (write_ok),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_set      (beat_set),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .write_pending (write_pending),
    .reply_valid   (reply_valid),
    .reply_long    (reply_long),
    .reply_beat0   (reply_beat0),
    .reply_beat1   (reply_beat1),
    .reply_beat2   (reply_beat2),
    .reply_sent    (reply_sent)
  );

  pkt_tx u_tx (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .reply_valid    (reply_valid),
    .reply_long     (reply_long),
    .reply_beat0    (reply_beat0),
    .reply_beat1    (reply_beat1),
    .reply_beat2    (reply_beat2),
    .reply_sent     (reply_sent),
    .pkt_out_tdata  (pkt_out_tdata),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tready (pkt_out_tready)
  );

  // Engine and BIST signals
  logic                       check_start;
  logic                       route_start;
  logic [4:0]                 set_index;
  logic [ENGINES-1:0]         engine_busy;
  logic [ENGINES-1:0]         check_done;
  logic [ENGINES-1:0]         check_repeat;
  logic [ENGINES-1:0][2:0]    repeat_tile;
  logic [ENGINES-1:0][7:0]    repeat_index;
  logic [ENGINES-1:0]         route_done;
  logic [ENGINES-1:0][31:0]   table_steps;
  logic [ENGINES-1:0][31:0]   table_cycles;
  logic [ENGINES-1:0]         store_req;
  logic [ENGINES-1:0]         store_gnt;
  logic [ENGINES-1:0][2:0]    store_tile;
  logic [ENGINES-1:0]         store_word;
  logic [ENGINES-1:0][4:0]    store_set;
  logic [ENGINES-1:0]         store_rvalid;
  logic [ENGINES-1:0][255:0]  store_rdata;
  logic [ENGINES-1:0]         cfg_req;
  logic [ENGINES-1:0]         cfg_gnt;
  logic [ENGINES-1:0][2:0]    cfg_tile;
  logic [ENGINES-1:0][4:0]    cfg_addr;
  logic [ENGINES-1:0][63:0]   cfg_data;

  logic                       bist_req;
  logic                       bist_gnt;
  logic                       bist_end;
  logic [2*ENGINES+1:0]       bist_sel;
  logic                       bist_ce;
  logic                       bist_we;
  logic [7:0]                 bist_addr;
  logic [255:0]               bist_wdata;
  logic [255:0]               bist_rdata_store0;
  logic [255:0]               bist_rdata_store1;
  logic [2*ENGINES-1:0][31:0] bist_rdata_table;

  // Settings buses
  logic        n_valid;
  logic [2:0]  n_tile;
  logic [4:0]  n_addr;
  logic [63:0] n_data;
  logic        s_valid;
  logic [2:0]  s_tile;
  logic [4:0]  s_addr;
  logic [63:0] s_data;
  logic [1:0]  delivered_count_inc;
  logic        swap_out;

  route_ctrl #(
    .ENGINES    (ENGINES),
    .SWAP_DEPTH (SPINE_DEPTH)
  ) u_ctrl (
    .clk_core            (clk_core),
    .rst_n               (unit_reset_n),
    .cmd_valid           (cmd_valid),
    .cmd_kind            (cmd_kind),
    .cmd_set             (cmd_set),
    .resp_valid          (resp_valid),
    .resp_code           (resp_code),
    .resp_payload        (resp_payload),
    .resp_status1        (resp_status1),
    .resp_status2        (resp_status2),
    .write_end           (write_end),
    .write_ok            (write_ok),
    .write_pending       (write_pending),
    .check_start         (check_start),
    .route_start         (route_start),
    .set_index           (set_index),
    .engine_busy         (engine_busy),
    .check_done          (check_done),
    .check_repeat        (check_repeat),
    .repeat_tile         (repeat_tile),
    .repeat_index        (repeat_index),
    .route_done          (route_done),
    .table_steps         (table_steps),
    .table_cycles        (table_cycles),
    .cfg_req             (cfg_req),
    .cfg_gnt             (cfg_gnt),
    .cfg_tile            (cfg_tile),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .n_valid             (n_valid),
    .n_tile              (n_tile),
    .n_addr              (n_addr),
    .n_data              (n_data),
    .s_valid             (s_valid),
    .s_tile              (s_tile),
    .s_addr              (s_addr),
    .s_data              (s_data),
    .delivered_count_inc (delivered_count_inc),
    .swap_out            (swap_out),
    .step                (step),
    .bist_req            (bist_req),
    .bist_end            (bist_end),
    .bist_gnt            (bist_gnt)
  );

  // Probe set store
  probe_store #(
    .ENGINES (ENGINES)
  ) u_store (
    .clk_core      (clk_core),
    .rst_n         (unit_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_set      (beat_set),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .write_pending (write_pending),
    .store_req     (store_req),
    .store_gnt     (store_gnt),
    .store_tile    (store_tile),
    .store_word    (store_word),
    .store_set     (store_set),
    .store_rvalid  (store_rvalid),
    .store_rdata   (store_rdata),
    .bist_sel_0    (bist_sel[0]),
    .bist_sel_1    (bist_sel[1]),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata_0  (bist_rdata_store0),
    .bist_rdata_1  (bist_rdata_store1)
  );

  // Route engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    route_engine #(
      .TILE_FIRST (tile_first(e)),
      .TILE_COUNT (tile_count(e))
    ) u_engine (
      .clk_core       (clk_core),
      .rst_n          (unit_reset_n),
      .scan_en        (scan_en),
      .check_start    (check_start),
      .route_start    (route_start),
      .set_index      (set_index),
      .busy           (engine_busy[e]),
      .check_done     (check_done[e]),
      .check_repeat   (check_repeat[e]),
      .repeat_tile    (repeat_tile[e]),
      .repeat_index   (repeat_index[e]),
      .route_done     (route_done[e]),
      .table_steps    (table_steps[e]),
      .table_cycles   (table_cycles[e]),
      .store_req      (store_req[e]),
      .store_gnt      (store_gnt[e]),
      .store_tile     (store_tile[e]),
      .store_word     (store_word[e]),
      .store_set      (store_set[e]),
      .store_rvalid   (store_rvalid[e]),
      .store_rdata    (store_rdata[e]),
      .cfg_req        (cfg_req[e]),
      .cfg_gnt        (cfg_gnt[e]),
      .cfg_tile       (cfg_tile[e]),
      .cfg_addr       (cfg_addr[e]),
      .cfg_data       (cfg_data[e]),
      .bist_sel_fwd   (bist_sel[2 * e + 2]),
      .bist_sel_inv   (bist_sel[2 * e + 3]),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_wdata     (bist_wdata[31:0]),
      .bist_rdata_fwd (bist_rdata_table[2 * e]),
      .bist_rdata_inv (bist_rdata_table[2 * e + 1])
    );
  end

  // Test access port and memory BIST
  logic       mbist_start;
  logic [3:0] mbist_select;
  logic       mbist_done;
  logic       mbist_fail;
  logic [3:0] mbist_ran_select;

  jtag_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .rst_n            (rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .mbist_start      (mbist_start),
    .mbist_select     (mbist_select),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_ran_select (mbist_ran_select)
  );

  mbist_ctrl #(
    .ENGINES (ENGINES)
  ) u_mbist (
    .clk_core          (clk_core),
    .rst_n             (unit_reset_n),
    .mbist_start       (mbist_start),
    .mbist_select      (mbist_select),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_ran_select  (mbist_ran_select),
    .bist_req          (bist_req),
    .bist_gnt          (bist_gnt),
    .bist_end          (bist_end),
    .bist_sel          (bist_sel),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata_store0 (bist_rdata_store0),
    .bist_rdata_store1 (bist_rdata_store1),
    .bist_rdata_table  (bist_rdata_table)
  );

  // Settings fanout and swap pipeline
  logic [7:0]   tile_cfg_valid;
  logic [39:0]  tile_cfg_addr;
  logic [511:0] tile_cfg_data;
  logic [7:0]   tile_swap;

  cfg_fanout #(
    .DEPTH (SPINE_DEPTH)
  ) u_cfg (
    .clk_core            (clk_core),
    .rst_n               (spine_reset_n[1]),
    .n_valid             (n_valid),
    .n_tile              (n_tile),
    .n_addr              (n_addr),
    .n_data              (n_data),
    .s_valid             (s_valid),
    .s_tile              (s_tile),
    .s_addr              (s_addr),
    .s_data              (s_data),
    .tile_cfg_valid      (tile_cfg_valid),
    .tile_cfg_addr       (tile_cfg_addr),
    .tile_cfg_data       (tile_cfg_data),
    .delivered_count_inc (delivered_count_inc)
  );

  swap_fanout #(
    .DEPTH (SPINE_DEPTH)
  ) u_swap (
    .clk_core  (clk_core),
    .rst_n     (spine_reset_n[1]),
    .swap_in   (swap_out),
    .tile_swap (tile_swap)
  );

  // Tiles, with scan chain k running east along the north row and back west
  // along the south row: tiles 0, 1, 2, 3, 7, 6, 5, 4
  logic [511:0]    tile_lanes;
  logic [8:0][7:0] scan_link;

  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[8];

  trace_tile u_tile_0 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[0]),
    .proc_data  (proc_data[255:0]),
    .trace_lane (tile_lanes[63:0]),
    .cfg_valid  (tile_cfg_valid[0]),
    .cfg_addr   (tile_cfg_addr[4:0]),
    .cfg_data   (tile_cfg_data[63:0]),
    .cfg_swap   (tile_swap[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[0]),
    .scan_out   (scan_link[1])
  );

  trace_tile u_tile_1 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[1]),
    .proc_data  (proc_data[511:256]),
    .trace_lane (tile_lanes[127:64]),
    .cfg_valid  (tile_cfg_valid[1]),
    .cfg_addr   (tile_cfg_addr[9:5]),
    .cfg_data   (tile_cfg_data[127:64]),
    .cfg_swap   (tile_swap[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[1]),
    .scan_out   (scan_link[2])
  );

  trace_tile u_tile_2 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[2]),
    .proc_data  (proc_data[767:512]),
    .trace_lane (tile_lanes[191:128]),
    .cfg_valid  (tile_cfg_valid[2]),
    .cfg_addr   (tile_cfg_addr[14:10]),
    .cfg_data   (tile_cfg_data[191:128]),
    .cfg_swap   (tile_swap[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[2]),
    .scan_out   (scan_link[3])
  );

  trace_tile u_tile_3 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[3]),
    .proc_data  (proc_data[1023:768]),
    .trace_lane (tile_lanes[255:192]),
    .cfg_valid  (tile_cfg_valid[3]),
    .cfg_addr   (tile_cfg_addr[19:15]),
    .cfg_data   (tile_cfg_data[255:192]),
    .cfg_swap   (tile_swap[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[3]),
    .scan_out   (scan_link[4])
  );

  trace_tile u_tile_4 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[4]),
    .proc_data  (proc_data[1279:1024]),
    .trace_lane (tile_lanes[319:256]),
    .cfg_valid  (tile_cfg_valid[4]),
    .cfg_addr   (tile_cfg_addr[24:20]),
    .cfg_data   (tile_cfg_data[319:256]),
    .cfg_swap   (tile_swap[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[7]),
    .scan_out   (scan_link[8])
  );

  trace_tile u_tile_5 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[5]),
    .proc_data  (proc_data[1535:1280]),
    .trace_lane (tile_lanes[383:320]),
    .cfg_valid  (tile_cfg_valid[5]),
    .cfg_addr   (tile_cfg_addr[29:25]),
    .cfg_data   (tile_cfg_data[383:320]),
    .cfg_swap   (tile_swap[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[6]),
    .scan_out   (scan_link[7])
  );

  trace_tile u_tile_6 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[6]),
    .proc_data  (proc_data[1791:1536]),
    .trace_lane (tile_lanes[447:384]),
    .cfg_valid  (tile_cfg_valid[6]),
    .cfg_addr   (tile_cfg_addr[34:30]),
    .cfg_data   (tile_cfg_data[447:384]),
    .cfg_swap   (tile_swap[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[5]),
    .scan_out   (scan_link[6])
  );

  trace_tile u_tile_7 (
    .clk_core   (clk_core),
    .rst_n      (tile_reset_n[7]),
    .proc_data  (proc_data[2047:1792]),
    .trace_lane (tile_lanes[511:448]),
    .cfg_valid  (tile_cfg_valid[7]),
    .cfg_addr   (tile_cfg_addr[39:35]),
    .cfg_data   (tile_cfg_data[511:448]),
    .cfg_swap   (tile_swap[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_link[4]),
    .scan_out   (scan_link[5])
  );

  // Trace output pipeline
  trace_pipe u_trace (
    .clk_core   (clk_core),
    .lanes_in   (tile_lanes),
    .trace_lane (trace_lane)
  );

endmodule
