// Tile scan shift bench

`timescale 1ns / 1ps

module tf_tile_scan_tb;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(
    .CHAINS (8)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // hold the functional inputs at rest
  tf_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .tile_id      (3'd0),
    .hin_valid    (1'b0),
    .hin_data     (36'd0),
    .hin_grant    (),
    .tout_valid   (),
    .tout_data    (),
    .tout_credit  (1'b0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (11'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .cfg_idle     (),
    .xp_tx_valid  (),
    .xp_tx_ovf    (),
    .xp_tx_data   (),
    .xp_tx_ack    (1'b0),
    .xp_rx_valid  (1'b0),
    .xp_rx_ovf    (1'b0),
    .xp_rx_data   (256'd0),
    .xp_rx_ack    (),
    .xn_tx_valid  (),
    .xn_tx_ovf    (),
    .xn_tx_data   (),
    .xn_tx_ack    (1'b0),
    .xn_rx_valid  (1'b0),
    .xn_rx_ovf    (1'b0),
    .xn_rx_data   (128'd0),
    .xn_rx_ack    (),
    .xs_tx_valid  (),
    .xs_tx_ovf    (),
    .xs_tx_data   (),
    .xs_tx_ack    (1'b0),
    .xs_rx_valid  (1'b0),
    .xs_rx_ovf    (1'b0),
    .xs_rx_data   (128'd0),
    .xs_rx_ack    (),
    .xdn_tx_valid (),
    .xdn_tx_ovf   (),
    .xdn_tx_data  (),
    .xdn_tx_ack   (1'b0),
    .xdn_rx_valid (1'b0),
    .xdn_rx_ovf   (1'b0),
    .xdn_rx_data  (16'd0),
    .xdn_rx_ack   (),
    .xds_tx_valid (),
    .xds_tx_ovf   (),
    .xds_tx_data  (),
    .xds_tx_ack   (1'b0),
    .xds_rx_valid (1'b0),
    .xds_rx_ovf   (1'b0),
    .xds_rx_data  (16'd0),
    .xds_rx_ack   (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
