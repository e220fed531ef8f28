// Length of a core reset

module reset_hold #(
  parameter int HOLD = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode
);

  logic core_rst_n;
  logic sync_rst_n;

  tf_reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // count the low samples since the last high one
  logic       high_seen = 1'b0;
  logic [6:0] low_count = '0;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      high_seen <= 1'b1;
      low_count <= '0;
    end else if (low_count != 7'(HOLD)) begin
      low_count <= low_count + 7'd1;
    end
  end

  // A reset that follows a high sample must run for HOLD samples.
  always_comb begin
    if (high_seen && low_count != '0 && low_count < 7'(HOLD)) begin
      assert (!core_rst_n);
    end
  end

endmodule
