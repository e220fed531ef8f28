// Ness-TF track-finder array

module ness_tf (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic        hit0_valid,
  input  logic [47:0] hit0_data,
  output logic        hit0_ready,
  input  logic        hit1_valid,
  input  logic [47:0] hit1_data,
  output logic        hit1_ready,

  output logic        trk0_valid,
  output logic [63:0] trk0_data,
  input  logic        trk0_ready,
  output logic        trk1_valid,
  output logic [63:0] trk1_data,
  input  logic        trk1_ready,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [32:0] scan_in,
  output logic [32:0] scan_out
);

  // Synchronize and stretch the core reset
  logic core_rst_n;
  logic core_ready;
  logic sync_rst_n;
  logic fabric_sync_rst_n;

  tf_reset_ctrl u_reset_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .core_ready        (core_ready),
    .sync_rst_n        (sync_rst_n),
    .fabric_sync_rst_n (fabric_sync_rst_n)
  );

  // Cross register accesses to the core
  logic        start;
  logic [15:2] start_addr;
  logic        start_write;
  logic [31:0] start_wdata;
  logic        access_ready;
  logic        core_up;
  logic        finish;
  logic        abandon;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        cmd_valid;
  logic [15:2] cmd_addr;
  logic        cmd_write;
  logic [31:0] cmd_wdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;

  tf_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .start       (start),
    .start_addr  (start_addr),
    .start_write (start_write),
    .start_wdata (start_wdata),
    .ready       (access_ready),
    .core_up     (core_up),
    .finish      (finish),
    .abandon     (abandon),
    .rdata       (access_rdata),
    .error       (access_error)
  );

  tf_cfg_cdc u_cfg_cdc (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .start             (start),
    .start_addr        (start_addr),
    .start_write       (start_write),
    .start_wdata       (start_wdata),
    .ready             (access_ready),
    .core_up           (core_up),
    .finish            (finish),
    .abandon           (abandon),
    .rdata             (access_rdata),
    .error             (access_error),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_ready        (core_ready),
    .sync_rst_n        (sync_rst_n),
    .fabric_sync_rst_n (fabric_sync_rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_addr          (cmd_addr),
    .cmd_write         (cmd_write),
    .cmd_wdata         (cmd_wdata),
    .resp_valid        (resp_valid),
    .resp_rdata        (resp_rdata),
    .resp_error        (resp_error)
  );

  logic             run;
  logic [11:0]      time_min;
  logic [11:0]      time_max;
  logic [2047:0]    windows;
  logic [9:0][31:0] counters;
  logic [31:0]      status;
  logic [1:0][31:0] last_event;
  logic             array_idle;

  // Configuration bus, index r is the input of station r
  logic        bus_valid [5];
  logic        bus_write [5];
  logic        bus_broadcast [5];
  logic [2:0]  bus_tile [5];
  logic [10:0] bus_addr [5];
  logic [31:0] bus_wdata [5];
  logic        reply_ack [5];
  logic [31:0] reply_rdata [5];

  tf_cfg_master u_cfg_master (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_addr      (cmd_addr),
    .cmd_write     (cmd_write),
    .cmd_wdata     (cmd_wdata),
    .resp_valid    (resp_valid),
    .resp_rdata    (resp_rdata),
    .resp_error    (resp_error),
    .run           (run),
    .time_min      (time_min),
    .time_max      (time_max),
    .windows       (windows),
    .counters      (counters),
    .status        (status),
    .last_event    (last_event),
    .idle          (array_idle),
    .bus_valid     (bus_valid[0]),
    .bus_write     (bus_write[0]),
    .bus_broadcast (bus_broadcast[0]),
    .bus_tile      (bus_tile[0]),
    .bus_addr      (bus_addr[0]),
    .bus_wdata     (bus_wdata[0]),
    .reply_ack     (reply_ack[0]),
    .reply_rdata   (reply_rdata[0])
  );

  // Receive, match and launch the hit links
  logic        hit_valid [2];
  logic [47:0] hit_data [2];
  logic        hit_ready [2];
  logic [1:0]       eoe_taken;
  logic [1:0][31:0] eoe_id;
  logic [1:0]       eoe_waiting;
  logic             eoe_pairing;
  logic [1:0]  stopped;
  logic [1:0]  hit_accepted;
  logic [1:0]  eoe_accepted;
  logic [1:0]  time_drop;
  logic [1:0]  unrouted;
  logic [1:0]  link_idle;
  logic [1:0]  dispatch_idle;
  logic        send_valid [2];
  logic [7:0]  send_mask [2];
  logic [35:0] send_data [2];
  logic [7:0]  credit_return [2];

  assign hit_valid[0] = hit0_valid;
  assign hit_valid[1] = hit1_valid;
  assign hit_data[0]  = hit0_data;
  assign hit_data[1]  = hit1_data;
  assign hit0_ready   = hit_ready[0];
  assign hit1_ready   = hit_ready[1];

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [47:0]     port_data;
    logic [7:0][2:0] port_layer;
    logic            word_valid;
    logic [35:0]     word_data;
    logic [7:0]      word_mask;
    logic            word_in_time;
    logic            room;

    tf_link_rx u_link_rx (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .run           (run),
      .hit_valid     (hit_valid[l]),
      .hit_data      (hit_data[l]),
      .hit_ready     (hit_ready[l]),
      .port_data     (port_data),
      .port_layer    (port_layer),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .room          (room),
      .eoe_taken     (eoe_taken[l]),
      .waiting       (eoe_waiting[l]),
      .pairing       (eoe_pairing),
      .last_event    (last_event[l]),
      .stopped       (stopped[l]),
      .hit_accepted  (hit_accepted[l]),
      .eoe_accepted  (eoe_accepted[l]),
      .idle          (link_idle[l])
    );

    assign eoe_id[l] = port_data[31:0];

    tf_window_match u_window_match (
      .word     (port_data),
      .layer    (port_layer),
      .time_min (time_min),
      .time_max (time_max),
      .windows  (windows),
      .in_time  (word_in_time),
      .mask     (word_mask)
    );

    tf_dispatch u_dispatch (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .word_mask     (word_mask),
      .word_in_time  (word_in_time),
      .room          (room),
      .credit_return (credit_return[l]),
      .send_valid    (send_valid[l]),
      .send_mask     (send_mask[l]),
      .send_data     (send_data[l]),
      .time_drop     (time_drop[l]),
      .unrouted      (unrouted[l]),
      .idle          (dispatch_idle[l])
    );
  end

  // Pair the accepted EOE words as the mergers do, for the stop rule
  tf_eoe_pair u_eoe_pair (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .eoe_taken (eoe_taken),
    .eoe_id    (eoe_id),
    .waiting   (eoe_waiting),
    .pairing   (eoe_pairing)
  );

  // Stage the broadcast at the north end of the hub for rows 0 and 1, and
  // between rows 1 and 2 for rows 2 and 3
  logic [3:0]  near_valid [2];
  logic [35:0] near_data [2];
  logic [3:0]  far_valid [2];
  logic [35:0] far_data [2];

  // Stage the returned credits at the same two places
  logic [1:0]  station_credit [4][2];
  logic [3:0]  near_credit [2];
  logic [3:0]  far_credit [2];

  for (genvar l = 0; l < 2; l++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        near_valid[l]  <= '0;
        far_valid[l]   <= '0;
        near_credit[l] <= '0;
        far_credit[l]  <= '0;
      end else begin
        near_valid[l]  <= send_valid[l] ? send_mask[l][3:0] : 4'd0;
        far_valid[l]   <= send_valid[l] ? send_mask[l][7:4] : 4'd0;
        near_credit[l] <= {station_credit[1][l], station_credit[0][l]};
        far_credit[l]  <= {station_credit[3][l], station_credit[2][l]};
      end
    end

    always_ff @(posedge clk) begin
      near_data[l] <= send_data[l];
      far_data[l]  <= send_data[l];
    end

    assign credit_return[l] = {far_credit[l], near_credit[l]};
  end

  // Tile ports
  logic         tile_rst_n [8];
  logic         hin_valid [8];
  logic [35:0]  hin_data [8];
  logic         hin_grant [8];
  logic         tout_valid [8];
  logic [63:0]  tout_data [8];
  logic         tout_credit [8];
  logic         cfg_valid [8];
  logic         cfg_write [8];
  logic [10:0]  cfg_addr [8];
  logic [31:0]  cfg_wdata [8];
  logic         cfg_ack [8];
  logic [31:0]  cfg_rdata [8];
  logic         cfg_idle [8];

  // Spine stations, index r is the input of station r from below
  logic        station_rst_n [5];
  logic [7:0]  tile_idle [5];
  logic        spine_idle [5];
  logic [7:0]  drop [5];
  logic [3:0]  misaligned;

  // Track chains, index r is the output of station r
  logic        chain_valid [2][5];
  logic [63:0] chain_data [2][5];
  logic        chain_credit [2][5];

  assign station_rst_n[0] = core_rst_n;
  assign reply_ack[4]     = 1'b0;
  assign reply_rdata[4]   = '0;
  assign tile_idle[4]     = 8'hFF;
  assign spine_idle[4]    = 1'b1;
  assign drop[4]          = '0;

  for (genvar c = 0; c < 2; c++) begin : g_chain_top
    assign chain_valid[c][4] = 1'b0;
    assign chain_data[c][4]  = '0;
  end

  // Place the stations
  for (genvar r = 0; r < 4; r++) begin : g_row
    localparam int LEFT  = 2 * r;
    localparam int RIGHT = 2 * r + 1;

    logic [1:0]  link0_valid;
    logic [35:0] link0_data;
    logic [1:0]  link1_valid;
    logic [35:0] link1_data;

    if (r < 2) begin : g_near
      assign link0_valid = near_valid[0][2*r +: 2];
      assign link0_data  = near_data[0];
      assign link1_valid = near_valid[1][2*r +: 2];
      assign link1_data  = near_data[1];
    end else begin : g_far
      assign link0_valid = far_valid[0][2*(r-2) +: 2];
      assign link0_data  = far_data[0];
      assign link1_valid = far_valid[1][2*(r-2) +: 2];
      assign link1_data  = far_data[1];
    end

    tf_spine_station #(
      .ROW (r)
    ) u_station (
      .clk               (clk),
      .scan_en           (scan_en),
      .rst_in_n          (station_rst_n[r]),
      .rst_out_n         (station_rst_n[r+1]),
      .link0_valid       (link0_valid),
      .link0_data        (link0_data),
      .link1_valid       (link1_valid),
      .link1_data        (link1_data),
      .link0_credit      (station_credit[r][0]),
      .link1_credit      (station_credit[r][1]),
      .bus_in_valid      (bus_valid[r]),
      .bus_in_write      (bus_write[r]),
      .bus_in_broadcast  (bus_broadcast[r]),
      .bus_in_tile       (bus_tile[r]),
      .bus_in_addr       (bus_addr[r]),
      .bus_in_wdata      (bus_wdata[r]),
      .bus_out_valid     (bus_valid[r+1]),
      .bus_out_write     (bus_write[r+1]),
      .bus_out_broadcast (bus_broadcast[r+1]),
      .bus_out_tile      (bus_tile[r+1]),
      .bus_out_addr      (bus_addr[r+1]),
      .bus_out_wdata     (bus_wdata[r+1]),
      .reply_in_ack      (reply_ack[r+1]),
      .reply_in_rdata    (reply_rdata[r+1]),
      .reply_out_ack     (reply_ack[r]),
      .reply_out_rdata   (reply_rdata[r]),
      .tile_idle_in      (tile_idle[r+1]),
      .tile_idle_out     (tile_idle[r]),
      .spine_idle_in     (spine_idle[r+1]),
      .spine_idle_out    (spine_idle[r]),
      .drop_in           (drop[r+1]),
      .drop_out          (drop[r]),
      .misaligned_out    (misaligned[r]),
      .left_up_valid     (chain_valid[0][r+1]),
      .left_up_data      (chain_data[0][r+1]),
      .left_up_credit    (chain_credit[0][r+1]),
      .left_down_valid   (chain_valid[0][r]),
      .left_down_data    (chain_data[0][r]),
      .left_down_credit  (chain_credit[0][r]),
      .right_up_valid    (chain_valid[1][r+1]),
      .right_up_data     (chain_data[1][r+1]),
      .right_up_credit   (chain_credit[1][r+1]),
      .right_down_valid  (chain_valid[1][r]),
      .right_down_data   (chain_data[1][r]),
      .right_down_credit (chain_credit[1][r]),
      .left_rst_n        (tile_rst_n[LEFT]),
      .left_hin_valid    (hin_valid[LEFT]),
      .left_hin_data     (hin_data[LEFT]),
      .left_hin_grant    (hin_grant[LEFT]),
      .left_tout_valid   (tout_valid[LEFT]),
      .left_tout_data    (tout_data[LEFT]),
      .left_tout_credit  (tout_credit[LEFT]),
      .left_cfg_valid    (cfg_valid[LEFT]),
      .left_cfg_write    (cfg_write[LEFT]),
      .left_cfg_addr     (cfg_addr[LEFT]),
      .left_cfg_wdata    (cfg_wdata[LEFT]),
      .left_cfg_ack      (cfg_ack[LEFT]),
      .left_cfg_rdata    (cfg_rdata[LEFT]),
      .left_cfg_idle     (cfg_idle[LEFT]),
      .right_rst_n       (tile_rst_n[RIGHT]),
      .right_hin_valid   (hin_valid[RIGHT]),
      .right_hin_data    (hin_data[RIGHT]),
      .right_hin_grant   (hin_grant[RIGHT]),
      .right_tout_valid  (tout_valid[RIGHT]),
      .right_tout_data   (tout_data[RIGHT]),
      .right_tout_credit (tout_credit[RIGHT]),
      .right_cfg_valid   (cfg_valid[RIGHT]),
      .right_cfg_write   (cfg_write[RIGHT]),
      .right_cfg_addr    (cfg_addr[RIGHT]),
      .right_cfg_wdata   (cfg_wdata[RIGHT]),
      .right_cfg_ack     (cfg_ack[RIGHT]),
      .right_cfg_rdata   (cfg_rdata[RIGHT]),
      .right_cfg_idle    (cfg_idle[RIGHT])
    );
  end

  // Drive the track links from two entries, written and read in turn. The
  // ready input moves only the read pointer, the entry flags and the credit,
  // so it loads no data register: with ready selecting 128 data loads, the
  // first routed top missed setup from trk0_ready by 7.9 ps. Each entry has
  // a flag of its own, so that ready reaches the registers through a few
  // gates and no adder.
  logic        trk_valid [2];
  logic [63:0] trk_data [2];
  logic        trk_ready [2];
  logic [1:0]  events_out;
  logic [1:0]  output_idle;

  assign trk_ready[0] = trk0_ready;
  assign trk_ready[1] = trk1_ready;
  assign trk0_valid   = trk_valid[0];
  assign trk0_data    = trk_data[0];
  assign trk1_valid   = trk_valid[1];
  assign trk1_data    = trk_data[1];

  for (genvar c = 0; c < 2; c++) begin : g_output
    logic [63:0] entry [2];
    logic [1:0]  entry_full;
    logic        write_ptr;
    logic        read_ptr;
    logic        leave;

    // The chain sends only with a credit, and it holds two, so a word that
    // arrives always finds the entry at the write pointer free.
    assign trk_valid[c] = |entry_full;
    assign trk_data[c]  = entry[read_ptr];
    assign leave        = trk_valid[c] && trk_ready[c];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_ptr          <= 1'b0;
        read_ptr           <= 1'b0;
        entry_full         <= 2'b00;
        chain_credit[c][0] <= 1'b0;
        events_out[c]      <= 1'b0;
      end else begin
        if (chain_valid[c][0]) begin
          write_ptr <= !write_ptr;
        end
        if (leave) begin
          read_ptr <= !read_ptr;
        end
        for (int i = 0; i < 2; i++) begin
          entry_full[i] <= (entry_full[i] && !(leave && read_ptr == 1'(i)))
                        || (chain_valid[c][0] && write_ptr == 1'(i));
        end
        chain_credit[c][0] <= leave;
        events_out[c]      <= leave && trk_data[c][63];
      end
    end

    always_ff @(posedge clk) begin
      if (chain_valid[c][0]) begin
        entry[write_ptr] <= chain_data[c][0];
      end
    end

    assign output_idle[c] = !trk_valid[c];
  end

  // Collect the hub idle level
  logic hub_idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hub_idle <= 1'b0;
    end else begin
      hub_idle <= (&link_idle) && (&dispatch_idle) && (&output_idle)
               && (near_valid[0] == '0) && (near_valid[1] == '0)
               && (far_valid[0] == '0) && (far_valid[1] == '0);
    end
  end

  // Count and report status
  tf_status u_status (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_accepted  (hit_accepted),
    .eoe_accepted  (eoe_accepted),
    .time_drop     (time_drop),
    .unrouted      (unrouted),
    .overflow_drop (drop[0]),
    .misaligned    (misaligned[0]),
    .events_out    (events_out),
    .run           (run),
    .stopped       (stopped),
    .hub_idle      (hub_idle),
    .spine_idle    (spine_idle[0]),
    .tile_idle     (tile_idle[0]),
    .counters      (counters),
    .status        (status),
    .idle          (array_idle)
  );

  // Wire the exchange links and place the tiles
  logic         xp_tx_valid [8];
  logic         xp_tx_ovf [8];
  logic [255:0] xp_tx_data [8];
  logic         xp_rx_ack [8];
  logic         xn_tx_valid [8];
  logic         xn_tx_ovf [8];
  logic [127:0] xn_tx_data [8];
  logic         xn_rx_ack [8];
  logic         xs_tx_valid [8];
  logic         xs_tx_ovf [8];
  logic [127:0] xs_tx_data [8];
  logic         xs_rx_ack [8];
  logic         xdn_tx_valid [8];
  logic         xdn_tx_ovf [8];
  logic [15:0]  xdn_tx_data [8];
  logic         xdn_rx_ack [8];
  logic         xds_tx_valid [8];
  logic         xds_tx_ovf [8];
  logic [15:0]  xds_tx_data [8];
  logic         xds_rx_ack [8];
  logic [7:0]   tile_scan_in [8];
  logic [7:0]   tile_scan_out [8];

  for (genvar k = 0; k < 8; k++) begin : g_tile
    localparam int ROW     = k / 2;
    localparam int SIDE    = k % 2;
    localparam int PARTNER = k ^ 1;
    localparam int NORTH   = 2 * ((ROW + 1) % 4) + SIDE;
    localparam int SOUTH   = 2 * ((ROW + 3) % 4) + SIDE;
    localparam int NORTH_X = 2 * ((ROW + 1) % 4) + 1 - SIDE;
    localparam int SOUTH_X = 2 * ((ROW + 3) % 4) + 1 - SIDE;

    // Chain 4k+j enters tile chain 2j and leaves from tile chain 2j+1
    for (genvar j = 0; j < 4; j++) begin : g_scan
      assign tile_scan_in[k][2*j]   = scan_in[4*k + j];
      assign tile_scan_in[k][2*j+1] = tile_scan_out[k][2*j];
      assign scan_out[4*k + j]      = tile_scan_out[k][2*j+1];
    end

    tf_tile u_tile (
      .clk          (clk),
      .rst_n        (tile_rst_n[k]),
      .tile_id      (3'(k)),
      .hin_valid    (hin_valid[k]),
      .hin_data     (hin_data[k]),
      .hin_grant    (hin_grant[k]),
      .tout_valid   (tout_valid[k]),
      .tout_data    (tout_data[k]),
      .tout_credit  (tout_credit[k]),
      .cfg_valid    (cfg_valid[k]),
      .cfg_write    (cfg_write[k]),
      .cfg_addr     (cfg_addr[k]),
      .cfg_wdata    (cfg_wdata[k]),
      .cfg_ack      (cfg_ack[k]),
      .cfg_rdata    (cfg_rdata[k]),
      .cfg_idle     (cfg_idle[k]),
      .xp_tx_valid  (xp_tx_valid[k]),
      .xp_tx_ovf    (xp_tx_ovf[k]),
      .xp_tx_data   (xp_tx_data[k]),
      .xp_tx_ack    (xp_rx_ack[PARTNER]),
      .xp_rx_valid  (xp_tx_valid[PARTNER]),
      .xp_rx_ovf    (xp_tx_ovf[PARTNER]),
      .xp_rx_data   (xp_tx_data[PARTNER]),
      .xp_rx_ack    (xp_rx_ack[k]),
      .xn_tx_valid  (xn_tx_valid[k]),
      .xn_tx_ovf    (xn_tx_ovf[k]),
      .xn_tx_data   (xn_tx_data[k]),
      .xn_tx_ack    (xs_rx_ack[NORTH]),
      .xn_rx_valid  (xs_tx_valid[NORTH]),
      .xn_rx_ovf    (xs_tx_ovf[NORTH]),
      .xn_rx_data   (xs_tx_data[NORTH]),
      .xn_rx_ack    (xn_rx_ack[k]),
      .xs_tx_valid  (xs_tx_valid[k]),
      .xs_tx_ovf    (xs_tx_ovf[k]),
      .xs_tx_data   (xs_tx_data[k]),
      .xs_tx_ack    (xn_rx_ack[SOUTH]),
      .xs_rx_valid  (xn_tx_valid[SOUTH]),
      .xs_rx_ovf    (xn_tx_ovf[SOUTH]),
      .xs_rx_data   (xn_tx_data[SOUTH]),
      .xs_rx_ack    (xs_rx_ack[k]),
      .xdn_tx_valid (xdn_tx_valid[k]),
      .xdn_tx_ovf   (xdn_tx_ovf[k]),
      .xdn_tx_data  (xdn_tx_data[k]),
      .xdn_tx_ack   (xds_rx_ack[NORTH_X]),
      .xdn_rx_valid (xds_tx_valid[NORTH_X]),
      .xdn_rx_ovf   (xds_tx_ovf[NORTH_X]),
      .xdn_rx_data  (xds_tx_data[NORTH_X]),
      .xdn_rx_ack   (xdn_rx_ack[k]),
      .xds_tx_valid (xds_tx_valid[k]),
      .xds_tx_ovf   (xds_tx_ovf[k]),
      .xds_tx_data  (xds_tx_data[k]),
      .xds_tx_ack   (xdn_rx_ack[SOUTH_X]),
      .xds_rx_valid (xdn_tx_valid[SOUTH_X]),
      .xds_rx_ovf   (xdn_tx_ovf[SOUTH_X]),
      .xds_rx_data  (xdn_tx_data[SOUTH_X]),
      .xds_rx_ack   (xds_rx_ack[k]),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .scan_in      (tile_scan_in[k]),
      .scan_out     (tile_scan_out[k])
    );
  end

  // Leave the hclk chain to the flow, which stitches it
  assign scan_out[32] = 1'b0;

endmodule
