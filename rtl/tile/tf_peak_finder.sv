// Peak finder and response copy

module tf_peak_finder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   tile_id,

  // settings
  input  logic [15:0]  threshold,
  input  logic [3:0]   ip_lo,
  input  logic [3:0]   ip_hi,

  // snapshot from the engine
  input  logic [1:0]   snap_we,
  input  logic [2:0]   snap_col,
  input  logic [255:0] snap_resp,
  input  logic [127:0] snap_flags,
  input  logic         snap_done,
  input  logic [31:0]  snap_event_id,
  input  logic         snap_misaligned,
  input  logic         snap_overflow,
  output logic         copy_free,

  // edge exchange
  output logic         xchg_send,
  output logic [127:0] xchg_edge_n,
  output logic [127:0] xchg_edge_s,
  output logic [255:0] xchg_edge_p,
  output logic [15:0]  xchg_edge_dn,
  output logic [15:0]  xchg_edge_ds,
  output logic         xchg_ovf,
  input  logic         xchg_tx_done,
  input  logic         xchg_rx_full,
  input  logic [127:0] xchg_rx_n,
  input  logic [127:0] xchg_rx_s,
  input  logic [255:0] xchg_rx_p,
  input  logic [15:0]  xchg_rx_dn,
  input  logic [15:0]  xchg_rx_ds,
  input  logic [4:0]   xchg_rx_ovf,
  output logic         xchg_rx_release,

  // track words
  output logic         trk_valid,
  output logic [63:0]  trk_data,
  input  logic         trk_ready,
  output logic         pf_idle
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_EDGES,
    LOAD,
    EVALUATE,
    SELECT,
    STREAM,
    INTERPOLATE,
    EMIT,
    MARK,
    MARK_WAIT,
    FINISH
  } state_t;

  state_t state;

  logic       side;
  logic [1:0] tile_row;

  assign side = tile_id[0];
  assign tile_row = tile_id[2:1];

  // Hold the response copy. A snapshot cycle writes one column of rows 0 to
  // 7 (snap_we[0]) or of rows 8 to 15 (snap_we[1]), so each such group has
  // one gated clock.
  logic [2047:0] copy_resp;
  logic [1023:0] copy_flags;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar c = 0; c < 8; c++) begin : g_col
      logic             group_clk;
      logic [7:0][15:0] resp;
      logic [7:0][7:0]  flags;

      tf_clock_gate u_gate (
        .clk     (clk),
        .enable  (snap_we[h] && snap_col == 3'(c)),
        .scan_en (scan_en),
        .gclk    (group_clk)
      );

      always_ff @(posedge group_clk) begin
        resp <= snap_resp[128*h +: 128];
        flags <= snap_flags[64*h +: 64];
      end

      for (genvar r = 0; r < 8; r++) begin : g_row
        assign copy_resp[16*(8*(8*h+r)+c) +: 16] = resp[r];
        assign copy_flags[8*(8*(8*h+r)+c) +: 8] = flags[r];
      end
    end
  end

  // capture the event identity
  logic [31:0] event_id;
  logic        misaligned;
  logic        overflow;

  always_ff @(posedge clk) begin
    if (state == IDLE && snap_done) begin
      event_id <= snap_event_id;
      misaligned <= snap_misaligned;
      overflow <= snap_overflow;
    end
  end

  // offer the edges, zero when overflowed
  for (genvar c = 0; c < 8; c++) begin : g_edge_row
    assign xchg_edge_n[16*c +: 16] = overflow ? 16'd0 : copy_resp[16*(8*15+c) +: 16];
    assign xchg_edge_s[16*c +: 16] = overflow ? 16'd0 : copy_resp[16*c +: 16];
  end

  for (genvar i = 0; i < 16; i++) begin : g_edge_column
    assign xchg_edge_p[16*i +: 16] = overflow ? 16'd0 : copy_resp[16*(8*i) +: 16];
  end

  assign xchg_edge_dn = overflow ? 16'd0 : copy_resp[16*(8*15) +: 16];
  assign xchg_edge_ds = overflow ? 16'd0 : copy_resp[15:0];
  assign xchg_ovf = overflow;

  // split the received ovf bits
  logic ovf_n;
  logic ovf_s;
  logic ovf_p;
  logic ovf_dn;
  logic ovf_ds;

  assign {ovf_ds, ovf_dn, ovf_p, ovf_s, ovf_n} = xchg_rx_ovf;

  // Read one extended row. Index k holds row k - 1, so rows -1 and 16 come
  // from the south and north edges, and cell 0 is local column -1.
  logic [4:0]        read_index;
  logic [8:0][15:0]  read_cells;
  logic              read_row_ovf;
  logic              read_column_ovf;
  logic [127:0]      copy_row;
  logic [3:0]        read_row;

  assign read_row = 4'(read_index - 5'd1);

  always_comb begin
    copy_row = copy_resp[128*read_row +: 128];
    if (read_index == 5'd0) begin
      read_cells = {ovf_s ? 128'd0 : xchg_rx_s, ovf_ds ? 16'd0 : xchg_rx_ds};
      read_row_ovf = ovf_s;
      read_column_ovf = ovf_ds;
    end else if (read_index == 5'd17) begin
      read_cells = {ovf_n ? 128'd0 : xchg_rx_n, ovf_dn ? 16'd0 : xchg_rx_dn};
      read_row_ovf = ovf_n;
      read_column_ovf = ovf_dn;
    end else begin
      read_cells = {copy_row, ovf_p ? 16'd0 : xchg_rx_p[16*read_row +: 16]};
      read_row_ovf = 1'b0;
      read_column_ovf = ovf_p;
    end
  end

  // shift the window rows on each load
  logic              rows_clk;
  logic [8:0][15:0]  south_cells;
  logic [8:0][15:0]  middle_cells;
  logic [8:0][15:0]  north_cells;
  logic              south_row_ovf;
  logic              middle_row_ovf;
  logic              north_row_ovf;
  logic              south_column_ovf;
  logic              middle_column_ovf;
  logic              north_column_ovf;
  logic              load_row;

  tf_clock_gate u_rows_gate (
    .clk     (clk),
    .enable  (load_row),
    .scan_en (scan_en),
    .gclk    (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    south_cells <= middle_cells;
    middle_cells <= north_cells;
    north_cells <= read_cells;
    south_row_ovf <= middle_row_ovf;
    middle_row_ovf <= north_row_ovf;
    north_row_ovf <= read_row_ovf;
    south_column_ovf <= middle_column_ovf;
    middle_column_ovf <= north_column_ovf;
    north_column_ovf <= read_column_ovf;
  end

  // Compare each neighbour pair once. A bit set means the cell with the
  // lower column (h) or the lower row (v, dr, dl) wins that pair. Only on
  // side 1 does the higher local column hold the larger key.
  logic [4:0] north_index;
  logic [3:0] middle_row;
  logic       wrap;
  logic [7:0] win_h;
  logic [7:0] win_v;
  logic [7:0] win_dr;
  logic [7:0] win_dl;
  logic [7:0] above_threshold;
  logic [7:0] last_v;
  logic [7:0] last_dr;
  logic [7:0] last_dl;
  logic [7:0] peak;
  logic [7:0] peaks_left;

  assign middle_row = 4'(north_index - 5'd2);

  // load the next row from SELECT as well, when its row has no peak left
  assign load_row = state == LOAD || (state == SELECT && peaks_left == 8'd0 && north_index != 5'd17);

  // the row pair across azimuth 63 to 0 has its larger key in the lower row
  assign wrap = (north_index == 5'd17 && tile_row == 2'd3) || (north_index == 5'd1 && tile_row == 2'd0);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      win_h[k] = side ? middle_cells[k] > middle_cells[k+1] : middle_cells[k] >= middle_cells[k+1];
      win_v[k] = wrap ? middle_cells[k+1] >= north_cells[k+1] : middle_cells[k+1] > north_cells[k+1];
      win_dr[k] = wrap ? middle_cells[k] >= north_cells[k+1] : middle_cells[k] > north_cells[k+1];
      win_dl[k] = wrap ? middle_cells[k+1] >= north_cells[k] : middle_cells[k+1] > north_cells[k];
      above_threshold[k] = middle_cells[k+1] >= threshold;
    end
    for (int j = 0; j < 8; j++) begin
      peak[j] = above_threshold[j] && !win_h[j] && win_v[j] && win_dl[j] && !last_v[j] && !last_dr[j];
      if (j < 7) begin
        peak[j] = peak[j] && win_h[j+1] && win_dr[j+1] && !last_dl[j+1];
      end
    end
  end

  // pick the lowest remaining peak
  logic [2:0] first_peak;

  always_comb begin
    first_peak = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (peaks_left[j]) begin
        first_peak = 3'(j);
      end
    end
  end

  // stream the window to the interpolator, local column -1 first
  logic [2:0]  peak_column;
  logic [1:0]  stream_step;
  logic [8:0]  stream_select;
  logic [15:0] stream_south;
  logic [15:0] stream_middle;
  logic [15:0] stream_north;
  logic        interp_done;
  logic [6:0]  offset_a;
  logic [6:0]  offset_g;

  // Select the cell one-hot from a register, which keeps the adder of the
  // column index out of the path into the interpolator's sum.
  always_comb begin
    stream_south = 16'd0;
    stream_middle = 16'd0;
    stream_north = 16'd0;
    for (int k = 0; k < 9; k++) begin
      stream_south |= stream_select[k] ? south_cells[k] : 16'd0;
      stream_middle |= stream_select[k] ? middle_cells[k] : 16'd0;
      stream_north |= stream_select[k] ? north_cells[k] : 16'd0;
    end
  end

  tf_interp u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .side          (side),
    .column_valid  (state == STREAM),
    .column_south  (stream_south),
    .column_center (stream_middle),
    .column_north  (stream_north),
    .done          (interp_done),
    .offset_a      (offset_a),
    .offset_g      (offset_g)
  );

  // gather the track fields
  logic [15:0] peak_resp;
  logic [7:0]  peak_flags;
  logic        peak_nbr_ovf;
  logic [3:0]  peak_ip_bin;
  logic [5:0]  peak_azimuth;
  logic        disappearing;
  logic        displaced;

  assign peak_ip_bin = side ? {1'b1, peak_column} : {1'b0, ~peak_column};
  assign peak_azimuth = {tile_row, middle_row};

  always_ff @(posedge clk) begin
    if (state == STREAM && stream_step == 2'd1) begin
      peak_resp <= stream_middle;
      peak_flags <= copy_flags[8*(8*middle_row + 7'(peak_column)) +: 8];
      peak_nbr_ovf <= south_row_ovf || north_row_ovf || (peak_column == 3'd0 && (south_column_ovf || middle_column_ovf || north_column_ovf));
    end
  end

  tf_classifier u_classifier (
    .flags        (peak_flags[7:5]),
    .ip_bin       (peak_ip_bin),
    .ip_lo        (ip_lo),
    .ip_hi        (ip_hi),
    .disappearing (disappearing),
    .displaced    (displaced)
  );

  // sequence one event
  logic [7:0] track_count;
  logic [3:0] overflow_flags;

  assign overflow_flags = 4'(overflow) << tile_row;
  assign pf_idle = state == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      copy_free <= 1'b1;
      xchg_send <= 1'b0;
      xchg_rx_release <= 1'b0;
      trk_valid <= 1'b0;
    end else begin
      xchg_send <= 1'b0;
      xchg_rx_release <= 1'b0;
      if (|snap_we || snap_done) begin
        copy_free <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (snap_done) begin
            xchg_send <= 1'b1;
            state <= WAIT_EDGES;
          end
        end
        WAIT_EDGES: begin
          if (xchg_rx_full) begin
            state <= overflow ? MARK : LOAD;
          end
        end
        LOAD: begin
          state <= EVALUATE;
        end
        EVALUATE: begin
          state <= SELECT;
        end
        SELECT: begin
          if (peaks_left != 8'd0) begin
            state <= STREAM;
          end else if (north_index == 5'd17) begin
            state <= MARK;
          end else begin
            state <= EVALUATE;
          end
        end
        STREAM: begin
          if (stream_step == 2'd2) begin
            state <= INTERPOLATE;
          end
        end
        INTERPOLATE: begin
          if (interp_done) begin
            trk_valid <= 1'b1;
            state <= EMIT;
          end
        end
        EMIT: begin
          if (trk_ready) begin
            trk_valid <= 1'b0;
            state <= SELECT;
          end
        end
        MARK: begin
          trk_valid <= 1'b1;
          state <= MARK_WAIT;
        end
        MARK_WAIT: begin
          if (trk_ready) begin
            trk_valid <= 1'b0;
            xchg_rx_release <= 1'b1;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (xchg_tx_done) begin
            copy_free <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // step the scan and build the words
  always_ff @(posedge clk) begin
    if (load_row) begin
      north_index <= read_index;
      read_index <= read_index + 5'd1;
    end
    case (state)
      IDLE: begin
        read_index <= 5'd0;
        track_count <= 8'd0;
      end
      EVALUATE: begin
        last_v <= win_v;
        last_dr <= win_dr;
        last_dl <= win_dl;
        peaks_left <= (north_index >= 5'd2) ? peak : 8'd0;
      end
      SELECT: begin
        peak_column <= first_peak;
        peaks_left[first_peak] <= 1'b0;
        stream_step <= 2'd0;
        stream_select <= 9'(1) << first_peak;
      end
      STREAM: begin
        stream_step <= stream_step + 2'd1;
        stream_select <= stream_select << 1;
      end
      INTERPOLATE: begin
        if (interp_done) begin
          trk_data <= {1'b0, tile_id, peak_azimuth, offset_a, peak_ip_bin, offset_g, peak_resp, peak_flags,
                       disappearing, displaced, peak_nbr_ovf, misaligned, event_id[7:0]};
        end
      end
      EMIT: begin
        if (trk_ready) begin
          track_count <= track_count + 8'd1;
        end
      end
      MARK: begin
        trk_data <= {1'b1, 7'd0, track_count, 4'd0, overflow_flags, 7'd0, misaligned, event_id};
      end
      default: begin
      end
    endcase
  end

endmodule
