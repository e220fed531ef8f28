// Spine station of one tile row

module tf_spine_station #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        scan_en,

  // Reset chain
  input  logic        rst_in_n,
  output logic        rst_out_n,

  // Hit broadcast, one valid for each side
  input  logic [1:0]  link0_valid,
  input  logic [35:0] link0_data,
  input  logic [1:0]  link1_valid,
  input  logic [35:0] link1_data,
  output logic [1:0]  link0_credit,
  output logic [1:0]  link1_credit,

  // Configuration bus up, replies down
  input  logic        bus_in_valid,
  input  logic        bus_in_write,
  input  logic        bus_in_broadcast,
  input  logic [2:0]  bus_in_tile,
  input  logic [10:0] bus_in_addr,
  input  logic [31:0] bus_in_wdata,
  output logic        bus_out_valid,
  output logic        bus_out_write,
  output logic        bus_out_broadcast,
  output logic [2:0]  bus_out_tile,
  output logic [10:0] bus_out_addr,
  output logic [31:0] bus_out_wdata,
  input  logic        reply_in_ack,
  input  logic [31:0] reply_in_rdata,
  output logic        reply_out_ack,
  output logic [31:0] reply_out_rdata,

  // Status down
  input  logic [7:0]  tile_idle_in,
  output logic [7:0]  tile_idle_out,
  input  logic        spine_idle_in,
  output logic        spine_idle_out,
  input  logic [7:0]  drop_in,
  output logic [7:0]  drop_out,
  output logic        misaligned_out,

  // Track chains, left column (link 0) and right column (link 1)
  input  logic        left_up_valid,
  input  logic [63:0] left_up_data,
  output logic        left_up_credit,
  output logic        left_down_valid,
  output logic [63:0] left_down_data,
  input  logic        left_down_credit,
  input  logic        right_up_valid,
  input  logic [63:0] right_up_data,
  output logic        right_up_credit,
  output logic        right_down_valid,
  output logic [63:0] right_down_data,
  input  logic        right_down_credit,

  // Left tile
  output logic        left_rst_n,
  output logic        left_hin_valid,
  output logic [35:0] left_hin_data,
  input  logic        left_hin_grant,
  input  logic        left_tout_valid,
  input  logic [63:0] left_tout_data,
  output logic        left_tout_credit,
  output logic        left_cfg_valid,
  output logic        left_cfg_write,
  output logic [10:0] left_cfg_addr,
  output logic [31:0] left_cfg_wdata,
  input  logic        left_cfg_ack,
  input  logic [31:0] left_cfg_rdata,
  input  logic        left_cfg_idle,

  // Right tile
  output logic        right_rst_n,
  output logic        right_hin_valid,
  output logic [35:0] right_hin_data,
  input  logic        right_hin_grant,
  input  logic        right_tout_valid,
  input  logic [63:0] right_tout_data,
  output logic        right_tout_credit,
  output logic        right_cfg_valid,
  output logic        right_cfg_write,
  output logic [10:0] right_cfg_addr,
  output logic [31:0] right_cfg_wdata,
  input  logic        right_cfg_ack,
  input  logic [31:0] right_cfg_rdata,
  input  logic        right_cfg_idle
);

  localparam int LEFT  = 2 * ROW;
  localparam int RIGHT = 2 * ROW + 1;

  logic rst_n;

  // Retime the reset once per station
  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  assign rst_out_n   = rst_n;
  assign left_rst_n  = rst_n;
  assign right_rst_n = rst_n;

  // Retime the bank grants
  logic [1:0] grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= {right_hin_grant, left_hin_grant};
    end
  end

  // Merge both links for each tile
  logic [1:0] left_pop;
  logic [1:0] right_pop;
  logic [1:0] drop;
  logic [1:0] misaligned;
  logic [1:0] merge_idle;

  tf_merge u_merge_left (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      ({link1_valid[0], link0_valid[0]}),
    .write_data0      (link0_data),
    .write_data1      (link1_data),
    .pop              (left_pop),
    .grant            (grant[0]),
    .hin_valid        (left_hin_valid),
    .hin_data         (left_hin_data),
    .drop             (drop[0]),
    .misaligned_close (misaligned[0]),
    .idle             (merge_idle[0])
  );

  tf_merge u_merge_right (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      ({link1_valid[1], link0_valid[1]}),
    .write_data0      (link0_data),
    .write_data1      (link1_data),
    .pop              (right_pop),
    .grant            (grant[1]),
    .hin_valid        (right_hin_valid),
    .hin_data         (right_hin_data),
    .drop             (drop[1]),
    .misaligned_close (misaligned[1]),
    .idle             (merge_idle[1])
  );

  // Retime the queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link0_credit <= '0;
      link1_credit <= '0;
    end else begin
      link0_credit <= {right_pop[0], left_pop[0]};
      link1_credit <= {right_pop[1], left_pop[1]};
    end
  end

  // Retime the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_out_valid <= 1'b0;
    end else begin
      bus_out_valid <= bus_in_valid;
    end
  end

  logic bus_gclk;

  tf_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (bus_in_valid),
    .scan_en (scan_en),
    .gclk    (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    bus_out_write     <= bus_in_write;
    bus_out_broadcast <= bus_in_broadcast;
    bus_out_tile      <= bus_in_tile;
    bus_out_addr      <= bus_in_addr;
    bus_out_wdata     <= bus_in_wdata;
  end

  // Address the tiles
  assign left_cfg_valid  = bus_out_valid && (bus_out_broadcast || bus_out_tile == 3'(LEFT));
  assign right_cfg_valid = bus_out_valid && (bus_out_broadcast || bus_out_tile == 3'(RIGHT));
  assign left_cfg_write  = bus_out_write;
  assign right_cfg_write = bus_out_write;
  assign left_cfg_addr   = bus_out_addr;
  assign right_cfg_addr  = bus_out_addr;
  assign left_cfg_wdata  = bus_out_wdata;
  assign right_cfg_wdata = bus_out_wdata;

  // Pass on the reply of the addressed tile. Of a broadcast write only
  // tile 0 answers, so that the master sees one acknowledge.
  logic [1:0]  target;
  logic [1:0]  answer;
  logic [31:0] answer_rdata;

  assign answer = target & {right_cfg_ack, left_cfg_ack};

  always_comb begin
    answer_rdata = reply_in_rdata;
    if (answer[0]) begin
      answer_rdata = answer_rdata | left_cfg_rdata;
    end
    if (answer[1]) begin
      answer_rdata = answer_rdata | right_cfg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target          <= '0;
      reply_out_ack   <= 1'b0;
      reply_out_rdata <= '0;
    end else begin
      if (left_cfg_valid) begin
        target[0] <= !bus_out_broadcast || (LEFT == 0);
      end else if (left_cfg_ack) begin
        target[0] <= 1'b0;
      end
      if (right_cfg_valid) begin
        target[1] <= !bus_out_broadcast;
      end else if (right_cfg_ack) begin
        target[1] <= 1'b0;
      end
      reply_out_ack   <= reply_in_ack | (|answer);
      reply_out_rdata <= answer_rdata;
    end
  end

  // Merge the track chains
  logic [1:0] chain_idle;

  tf_track_merge #(
    .UPSTREAM (ROW != 3)
  ) u_track_left (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tile_valid  (left_tout_valid),
    .tile_data   (left_tout_data),
    .tile_credit (left_tout_credit),
    .up_valid    (left_up_valid),
    .up_data     (left_up_data),
    .up_credit   (left_up_credit),
    .down_valid  (left_down_valid),
    .down_data   (left_down_data),
    .down_credit (left_down_credit),
    .idle        (chain_idle[0])
  );

  tf_track_merge #(
    .UPSTREAM (ROW != 3)
  ) u_track_right (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tile_valid  (right_tout_valid),
    .tile_data   (right_tout_data),
    .tile_credit (right_tout_credit),
    .up_valid    (right_up_valid),
    .up_data     (right_up_data),
    .up_credit   (right_up_credit),
    .down_valid  (right_down_valid),
    .down_data   (right_down_data),
    .down_credit (right_down_credit),
    .idle        (chain_idle[1])
  );

  // Retime status down the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_idle_out  <= '0;
      spine_idle_out <= 1'b0;
      drop_out       <= '0;
      misaligned_out <= 1'b0;
    end else begin
      tile_idle_out        <= tile_idle_in;
      tile_idle_out[LEFT]  <= left_cfg_idle;
      tile_idle_out[RIGHT] <= right_cfg_idle;
      spine_idle_out       <= spine_idle_in && (&merge_idle) && (&chain_idle);
      drop_out             <= drop_in;
      drop_out[LEFT]       <= drop[0];
      drop_out[RIGHT]      <= drop[1];
      misaligned_out       <= misaligned[0];
    end
  end

endmodule
