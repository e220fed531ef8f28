// Tile reset bench, four-state

`timescale 1ns / 1ps

module tf_tile_reset_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int RESET_CYCLES = 6;
  localparam int RESET_LATENCY = 2;
  localparam int WATCH_CYCLES = 200;
  localparam int ACK_LIMIT = 8;
  localparam int CONTROLS = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  logic         hin_valid = 1'b0;
  logic [35:0]  hin_data = '0;
  logic         hin_grant;
  logic         tout_valid;
  logic [63:0]  tout_data;
  logic         tout_credit = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [10:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_idle;
  logic [7:0]   scan_out;

  // exchange links, in the order xp, xn, xs, xdn, xds
  logic [4:0]   tx_valid;
  logic [4:0]   tx_ovf;
  logic [4:0]   rx_ack;
  logic [255:0] xp_tx_data;
  logic [127:0] xn_tx_data;
  logic [127:0] xs_tx_data;
  logic [15:0]  xdn_tx_data;
  logic [15:0]  xds_tx_data;

  tf_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_id      (3'd5),
    .hin_valid    (hin_valid),
    .hin_data     (hin_data),
    .hin_grant    (hin_grant),
    .tout_valid   (tout_valid),
    .tout_data    (tout_data),
    .tout_credit  (tout_credit),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_idle     (cfg_idle),
    .xp_tx_valid  (tx_valid[0]),
    .xp_tx_ovf    (tx_ovf[0]),
    .xp_tx_data   (xp_tx_data),
    .xp_tx_ack    (1'b0),
    .xp_rx_valid  (1'b0),
    .xp_rx_ovf    (1'b0),
    .xp_rx_data   (256'd0),
    .xp_rx_ack    (rx_ack[0]),
    .xn_tx_valid  (tx_valid[1]),
    .xn_tx_ovf    (tx_ovf[1]),
    .xn_tx_data   (xn_tx_data),
    .xn_tx_ack    (1'b0),
    .xn_rx_valid  (1'b0),
    .xn_rx_ovf    (1'b0),
    .xn_rx_data   (128'd0),
    .xn_rx_ack    (rx_ack[1]),
    .xs_tx_valid  (tx_valid[2]),
    .xs_tx_ovf    (tx_ovf[2]),
    .xs_tx_data   (xs_tx_data),
    .xs_tx_ack    (1'b0),
    .xs_rx_valid  (1'b0),
    .xs_rx_ovf    (1'b0),
    .xs_rx_data   (128'd0),
    .xs_rx_ack    (rx_ack[2]),
    .xdn_tx_valid (tx_valid[3]),
    .xdn_tx_ovf   (tx_ovf[3]),
    .xdn_tx_data  (xdn_tx_data),
    .xdn_tx_ack   (1'b0),
    .xdn_rx_valid (1'b0),
    .xdn_rx_ovf   (1'b0),
    .xdn_rx_data  (16'd0),
    .xdn_rx_ack   (rx_ack[3]),
    .xds_tx_valid (tx_valid[4]),
    .xds_tx_ovf   (tx_ovf[4]),
    .xds_tx_data  (xds_tx_data),
    .xds_tx_ack   (1'b0),
    .xds_rx_valid (1'b0),
    .xds_rx_ovf   (1'b0),
    .xds_rx_data  (16'd0),
    .xds_rx_ack   (rx_ack[4]),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // The ovf bits travel with the data and are read only with a valid pulse,
  // so they are not control outputs.
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{
    "hin_grant", "tout_valid", "cfg_ack", "cfg_idle",
    "xp_tx_valid", "xn_tx_valid", "xs_tx_valid", "xdn_tx_valid", "xds_tx_valid",
    "xp_rx_ack", "xn_rx_ack", "xs_rx_ack", "xdn_rx_ack", "xds_rx_ack"
  };

  assign controls = {rx_ack[4], rx_ack[3], rx_ack[2], rx_ack[1], rx_ack[0],
                     tx_valid[4], tx_valid[3], tx_valid[2], tx_valid[1], tx_valid[0],
                     cfg_idle, cfg_ack, tout_valid, hin_grant};

  bit watching = 0;
  bit [CONTROLS-1:0] reported = '0;
  int unknown_cycles = 0;
  int grants = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Flag each control output that is unknown, half a cycle after each edge
  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(controls))
        unknown_cycles++;
      for (int k = 0; k < CONTROLS; k++) begin
        if ($isunknown(controls[k]) && !reported[k]) begin
          reported[k] = 1'b1;
          errors++;
          $display("[%0d] X: %s is %b after reset", cycle, names[k], controls[k]);
        end
      end
      if (hin_grant === 1'b1)
        grants++;
    end
  end

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
  end

  // read THRESHOLD, whose reset value is 0x100
  task automatic read_threshold();
    int waited;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = 11'h420;
    @(negedge clk);
    cfg_valid = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 4 * ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      errors++;
      $display("[%0d] ERROR: no cfg_ack for a THRESHOLD read", cycle);
    end else if (cfg_rdata !== 32'h0000_0100) begin
      errors++;
      $display("[%0d] ERROR: THRESHOLD reads %h after reset, expected 00000100", cycle, cfg_rdata);
    end else begin
      $display("[%0d] THRESHOLD read acknowledged after %0d cycles", cycle, waited + 1);
    end
  endtask

  initial begin
    $display("[0] tile reset: rst_n low for %0d cycles, then %0d cycles watched", RESET_CYCLES, WATCH_CYCLES);

    // watch from the edge at which the registered reset has acted
    repeat (RESET_LATENCY) @(posedge clk);
    watching = 1;
    $display("[%0d] reset has acted, watching the control outputs", cycle);
    repeat (RESET_CYCLES - RESET_LATENCY) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0d] rst_n released", cycle);
    repeat (20) @(posedge clk);
    read_threshold();

    repeat (WATCH_CYCLES) @(posedge clk);
    if (grants != 2) begin
      errors++;
      $display("[%0d] ERROR: %0d bank grants after reset, expected 2", cycle, grants);
    end
    if (cfg_idle !== 1'b1) begin
      errors++;
      $display("[%0d] ERROR: cfg_idle is %b with the tile empty", cycle, cfg_idle);
    end
    $display("[%0d] tile reset: %0d cycles with an unknown control output, %0d grants", cycle, unknown_cycles,
             grants);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
