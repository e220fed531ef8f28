// Core reset synchronizer and stretcher

module tf_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic core_ready,
  output logic sync_rst_n,
  output logic fabric_sync_rst_n
);

  logic synced;
  logic released;
  logic [4:0] count;
  logic done;

  // Synchronize the release
  tf_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced)
  );

  // Take the release from the synchronizer in every mode. A test-mode
  // bypass here was mapped into one complex gate with the synchronizer's
  // output, and its consensus term let rst_n reach every core register
  // without a synchronizer.
  assign released = synced;

  // Hold the core in reset for 32 cycles after release
  always_ff @(posedge clk) begin
    if (!released) begin
      count <= '0;
      done  <= 1'b0;
    end else if (!done) begin
      count <= count + 5'd1;
      done  <= (count == 5'd31);
    end
  end

  // Combine the released level without a register, so that an assertion
  // reaches the hub registers at the next edge.
  assign core_rst_n = released & done;

  // The core's reset state for the fabric side, a register that the
  // fabric side takes through a synchronizer of its own
  assign core_ready = done;

  // Reset the core side's request synchronizer from the core's reset
  // state, and from the port in test mode
  assign sync_rst_n = scan_mode ? rst_n : (synced & done);

  // The fabric side's synchronizers take no reset from the core. In test
  // mode the port resets them.
  assign fabric_sync_rst_n = scan_mode ? rst_n : 1'b1;

endmodule
