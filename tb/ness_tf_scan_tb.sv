// Top-level scan shift bench

`timescale 1ns / 1ps

module ness_tf_scan_tb;

  logic        clk;
  logic [32:0] scan_in;
  logic [32:0] scan_out;

  scan_shift_check #(
    .CHAINS (33)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks shift together, each chain lies in one of them. The resets
  // are held inactive, and scan_mode lets rst_n reach the synchronizers.
  ness_tf dut (
    .clk        (clk),
    .hclk       (clk),
    .rst_n      (1'b1),
    .hresetn    (1'b1),
    .hit0_valid (1'b0),
    .hit0_data  (48'd0),
    .hit0_ready (),
    .hit1_valid (1'b0),
    .hit1_data  (48'd0),
    .hit1_ready (),
    .trk0_valid (),
    .trk0_data  (),
    .trk0_ready (1'b0),
    .trk1_valid (),
    .trk1_data  (),
    .trk1_ready (1'b0),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
