// Track-finder tile

module tf_tile #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_id,

  // hits in
  input  logic         hin_valid,
  input  logic [35:0]  hin_data,
  output logic         hin_grant,

  // tracks out
  output logic         tout_valid,
  output logic [63:0]  tout_data,
  input  logic         tout_credit,

  // configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_idle,

  // partner exchange
  output logic         xp_tx_valid,
  output logic         xp_tx_ovf,
  output logic [255:0] xp_tx_data,
  input  logic         xp_tx_ack,
  input  logic         xp_rx_valid,
  input  logic         xp_rx_ovf,
  input  logic [255:0] xp_rx_data,
  output logic         xp_rx_ack,

  // north exchange
  output logic         xn_tx_valid,
  output logic         xn_tx_ovf,
  output logic [127:0] xn_tx_data,
  input  logic         xn_tx_ack,
  input  logic         xn_rx_valid,
  input  logic         xn_rx_ovf,
  input  logic [127:0] xn_rx_data,
  output logic         xn_rx_ack,

  // south exchange
  output logic         xs_tx_valid,
  output logic         xs_tx_ovf,
  output logic [127:0] xs_tx_data,
  input  logic         xs_tx_ack,
  input  logic         xs_rx_valid,
  input  logic         xs_rx_ovf,
  input  logic [127:0] xs_rx_data,
  output logic         xs_rx_ack,

  // north diagonal exchange
  output logic         xdn_tx_valid,
  output logic         xdn_tx_ovf,
  output logic [15:0]  xdn_tx_data,
  input  logic         xdn_tx_ack,
  input  logic         xdn_rx_valid,
  input  logic         xdn_rx_ovf,
  input  logic [15:0]  xdn_rx_data,
  output logic         xdn_rx_ack,

  // south diagonal exchange
  output logic         xds_tx_valid,
  output logic         xds_tx_ovf,
  output logic [15:0]  xds_tx_data,
  input  logic         xds_tx_ack,
  input  logic         xds_rx_valid,
  input  logic         xds_rx_ovf,
  input  logic [15:0]  xds_rx_data,
  output logic         xds_rx_ack,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLOTS     = 128 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // register reset and tile number
  logic       reset_n;
  logic [2:0] tile_number;

  always_ff @(posedge clk) begin
    reset_n     <= rst_n;
    tile_number <= tile_id;
  end

  // hit input and buffer
  logic        word_valid;
  logic [35:0] word_data;
  logic        bank_freed;
  logic        bank_full;
  logic [8:0]  bank_count;
  logic [31:0] bank_event_id;
  logic        bank_misaligned;
  logic        bank_overflow;
  logic        read_en;
  logic [7:0]  read_index;
  logic        bank_release;
  logic [34:0] read_hit;
  logic        buffer_empty;

  tf_hit_in u_hit_in (
    .clk        (clk),
    .rst_n      (reset_n),
    .hin_valid  (hin_valid),
    .hin_data   (hin_data),
    .hin_grant  (hin_grant),
    .word_valid (word_valid),
    .word_data  (word_data),
    .bank_freed (bank_freed)
  );

  tf_hit_buffer u_hit_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .bank_freed      (bank_freed),
    .read_full       (bank_full),
    .read_count      (bank_count),
    .read_event_id   (bank_event_id),
    .read_misaligned (bank_misaligned),
    .read_overflow   (bank_overflow),
    .read_en         (read_en),
    .read_index      (read_index),
    .read_release    (bank_release),
    .read_hit        (read_hit),
    .empty           (buffer_empty)
  );

  // settings
  logic [255:0] weight_table;
  logic [15:0]  threshold;
  logic [3:0]   dist_shift;
  logic [3:0]   ip_lo;
  logic [3:0]   ip_hi;
  logic         receptor_req;
  logic         receptor_write;
  logic [9:0]   receptor_addr;
  logic [31:0]  receptor_wdata;
  logic         receptor_done;
  logic [31:0]  receptor_rdata;

  tf_tile_cfg u_tile_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .weight_table   (weight_table),
    .threshold      (threshold),
    .dist_shift     (dist_shift),
    .ip_lo          (ip_lo),
    .ip_hi          (ip_hi),
    .receptor_req   (receptor_req),
    .receptor_write (receptor_write),
    .receptor_addr  (receptor_addr),
    .receptor_wdata (receptor_wdata),
    .receptor_done  (receptor_done),
    .receptor_rdata (receptor_rdata)
  );

  // sequencer and receptor memory
  logic                 receptor_read_a;
  logic                 receptor_read_b;
  logic [5:0]           receptor_word;
  logic                 lane_half;
  logic [32*LANES-1:0]  receptor;
  logic [1:0][15:0]     hit_u;
  logic [1:0][15:0]     hit_v;
  logic                 slot_valid;
  logic [SLOT_BITS-1:0] slot;
  logic                 slot_weighted;
  logic                 slot_last;
  logic [2:0]           slot_layer;
  logic [1:0]           snap_we;
  logic [2:0]           snap_col;
  logic [255:0]         snap_resp;
  logic [127:0]         snap_flags;
  logic                 snap_done;
  logic [31:0]          snap_event_id;
  logic                 snap_misaligned;
  logic                 snap_overflow;
  logic                 copy_free;
  logic                 engine_idle;

  tf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n),
    .bank_full       (bank_full),
    .bank_count      (bank_count),
    .bank_event_id   (bank_event_id),
    .bank_misaligned (bank_misaligned),
    .bank_overflow   (bank_overflow),
    .read_en         (read_en),
    .read_index      (read_index),
    .bank_release    (bank_release),
    .read_hit        (read_hit),
    .receptor_read_a (receptor_read_a),
    .receptor_read_b (receptor_read_b),
    .receptor_addr   (receptor_word),
    .lane_half       (lane_half),
    .hit_u           (hit_u),
    .hit_v           (hit_v),
    .slot_valid      (slot_valid),
    .slot            (slot),
    .slot_weighted   (slot_weighted),
    .slot_last       (slot_last),
    .slot_layer      (slot_layer),
    .snap_we         (snap_we),
    .snap_col        (snap_col),
    .snap_done       (snap_done),
    .snap_event_id   (snap_event_id),
    .snap_misaligned (snap_misaligned),
    .snap_overflow   (snap_overflow),
    .copy_free       (copy_free),
    .idle            (engine_idle)
  );

  tf_receptor_mem #(
    .LANES (LANES)
  ) u_receptor_mem (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .read_a    (receptor_read_a),
    .read_b    (receptor_read_b),
    .read_addr (receptor_word),
    .lane_half (lane_half),
    .receptor  (receptor),
    .cfg_req   (receptor_req),
    .cfg_write (receptor_write),
    .cfg_addr  (receptor_addr),
    .cfg_wdata (receptor_wdata),
    .cfg_done  (receptor_done),
    .cfg_rdata (receptor_rdata)
  );

  // Gate the accumulators by slot. Every lane works on the same slot in the
  // same cycle, so one gate serves that slot in all lanes. It also opens in
  // reset, when the lanes write zeros.
  logic [SLOTS-1:0] slot_select;
  logic [SLOTS-1:0] slot_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_select <= '0;
    end else begin
      slot_select <= slot_valid ? SLOTS'(1) << slot : '0;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    tf_clock_gate u_gate (
      .clk     (clk),
      .enable  (!reset_n || slot_select[k]),
      .scan_en (scan_en),
      .gclk    (slot_clk[k])
    );
  end

  // lanes
  logic [LANES-1:0][15:0] lane_resp;
  logic [LANES-1:0][7:0]  lane_flags;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tf_engine_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .slot_clk      (slot_clk),
      .dist_shift    (dist_shift),
      .weight_table  (weight_table),
      .receptor      (receptor[32*i+:32]),
      .hit_u         (hit_u[2*i/LANES]),
      .hit_v         (hit_v[2*i/LANES]),
      .slot_valid    (slot_valid),
      .slot          (slot),
      .slot_weighted (slot_weighted),
      .slot_last     (slot_last),
      .slot_layer    (slot_layer),
      .snap_resp     (lane_resp[i]),
      .snap_flags    (lane_flags[i])
    );
  end

  // With eight lanes, lane i drives rows i and i + 8, and snap_we picks the
  // half of the rows.
  for (genvar row = 0; row < 16; row++) begin : g_row
    assign snap_resp[16*row+:16] = lane_resp[row % LANES];
    assign snap_flags[8*row+:8]  = lane_flags[row % LANES];
  end

  // event back end
  logic         xchg_send;
  logic [127:0] xchg_edge_n;
  logic [127:0] xchg_edge_s;
  logic [255:0] xchg_edge_p;
  logic [15:0]  xchg_edge_dn;
  logic [15:0]  xchg_edge_ds;
  logic         xchg_ovf;
  logic         xchg_tx_done;
  logic         xchg_rx_full;
  logic [127:0] xchg_rx_n;
  logic [127:0] xchg_rx_s;
  logic [255:0] xchg_rx_p;
  logic [15:0]  xchg_rx_dn;
  logic [15:0]  xchg_rx_ds;
  logic [4:0]   xchg_rx_ovf;
  logic         xchg_rx_release;
  logic         xchg_idle;
  logic         trk_valid;
  logic [63:0]  trk_data;
  logic         trk_ready;
  logic         pf_idle;
  logic         out_idle;

  tf_peak_finder u_peak_finder (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .tile_id         (tile_number),
    .threshold       (threshold),
    .ip_lo           (ip_lo),
    .ip_hi           (ip_hi),
    .snap_we         (snap_we),
    .snap_col        (snap_col),
    .snap_resp       (snap_resp),
    .snap_flags      (snap_flags),
    .snap_done       (snap_done),
    .snap_event_id   (snap_event_id),
    .snap_misaligned (snap_misaligned),
    .snap_overflow   (snap_overflow),
    .copy_free       (copy_free),
    .xchg_send       (xchg_send),
    .xchg_edge_n     (xchg_edge_n),
    .xchg_edge_s     (xchg_edge_s),
    .xchg_edge_p     (xchg_edge_p),
    .xchg_edge_dn    (xchg_edge_dn),
    .xchg_edge_ds    (xchg_edge_ds),
    .xchg_ovf        (xchg_ovf),
    .xchg_tx_done    (xchg_tx_done),
    .xchg_rx_full    (xchg_rx_full),
    .xchg_rx_n       (xchg_rx_n),
    .xchg_rx_s       (xchg_rx_s),
    .xchg_rx_p       (xchg_rx_p),
    .xchg_rx_dn      (xchg_rx_dn),
    .xchg_rx_ds      (xchg_rx_ds),
    .xchg_rx_ovf     (xchg_rx_ovf),
    .xchg_rx_release (xchg_rx_release),
    .trk_valid       (trk_valid),
    .trk_data        (trk_data),
    .trk_ready       (trk_ready),
    .pf_idle         (pf_idle)
  );

  tf_edge_xchg u_edge_xchg (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .xchg_send       (xchg_send),
    .xchg_edge_n     (xchg_edge_n),
    .xchg_edge_s     (xchg_edge_s),
    .xchg_edge_p     (xchg_edge_p),
    .xchg_edge_dn    (xchg_edge_dn),
    .xchg_edge_ds    (xchg_edge_ds),
    .xchg_ovf        (xchg_ovf),
    .xchg_tx_done    (xchg_tx_done),
    .xchg_rx_full    (xchg_rx_full),
    .xchg_rx_n       (xchg_rx_n),
    .xchg_rx_s       (xchg_rx_s),
    .xchg_rx_p       (xchg_rx_p),
    .xchg_rx_dn      (xchg_rx_dn),
    .xchg_rx_ds      (xchg_rx_ds),
    .xchg_rx_ovf     (xchg_rx_ovf),
    .xchg_rx_release (xchg_rx_release),
    .xchg_idle       (xchg_idle),
    .xp_tx_valid     (xp_tx_valid),
    .xp_tx_ovf       (xp_tx_ovf),
    .xp_tx_data      (xp_tx_data),
    .xp_tx_ack       (xp_tx_ack),
    .xp_rx_valid     (xp_rx_valid),
    .xp_rx_ovf       (xp_rx_ovf),
    .xp_rx_data      (xp_rx_data),
    .xp_rx_ack       (xp_rx_ack),
    .xn_tx_valid     (xn_tx_valid),
    .xn_tx_ovf       (xn_tx_ovf),
    .xn_tx_data      (xn_tx_data),
    .xn_tx_ack       (xn_tx_ack),
    .xn_rx_valid     (xn_rx_valid),
    .xn_rx_ovf       (xn_rx_ovf),
    .xn_rx_data      (xn_rx_data),
    .xn_rx_ack       (xn_rx_ack),
    .xs_tx_valid     (xs_tx_valid),
    .xs_tx_ovf       (xs_tx_ovf),
    .xs_tx_data      (xs_tx_data),
    .xs_tx_ack       (xs_tx_ack),
    .xs_rx_valid     (xs_rx_valid),
    .xs_rx_ovf       (xs_rx_ovf),
    .xs_rx_data      (xs_rx_data),
    .xs_rx_ack       (xs_rx_ack),
    .xdn_tx_valid    (xdn_tx_valid),
    .xdn_tx_ovf      (xdn_tx_ovf),
    .xdn_tx_data     (xdn_tx_data),
    .xdn_tx_ack      (xdn_tx_ack),
    .xdn_rx_valid    (xdn_rx_valid),
    .xdn_rx_ovf      (xdn_rx_ovf),
    .xdn_rx_data     (xdn_rx_data),
    .xdn_rx_ack      (xdn_rx_ack),
    .xds_tx_valid    (xds_tx_valid),
    .xds_tx_ovf      (xds_tx_ovf),
    .xds_tx_data     (xds_tx_data),
    .xds_tx_ack      (xds_tx_ack),
    .xds_rx_valid    (xds_rx_valid),
    .xds_rx_ovf      (xds_rx_ovf),
    .xds_rx_data     (xds_rx_data),
    .xds_rx_ack      (xds_rx_ack)
  );

  tf_track_out u_track_out (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .trk_ready   (trk_ready),
    .tout_valid  (tout_valid),
    .tout_data   (tout_data),
    .tout_credit (tout_credit),
    .out_idle    (out_idle)
  );

  // report idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= buffer_empty && engine_idle && copy_free && pf_idle && out_idle && xchg_idle;
    end
  end

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
