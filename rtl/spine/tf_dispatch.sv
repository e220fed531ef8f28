// Broadcast launch and credit check

module tf_dispatch #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [47:0] word_data,
  output logic        word_take,
  input  logic        is_eoe,
  input  logic        time_pass,
  input  logic [7:0]  mask,

  input  logic [7:0]  credit_return,

  output logic        send_valid,
  output logic [7:0]  send_mask,
  output logic [35:0] send_data,

  output logic        time_drop,
  output logic        unrouted,
  output logic        idle
);

  logic [QUEUE_DEPTH-1:0] credits [8];
  logic [7:0]  available;
  logic [7:0]  full;
  logic        launch_valid;
  logic [7:0]  launch_mask;
  logic        launch_free;
  logic [7:0]  used;
  logic        drop;

  // Send the launch register once every queue in its mask has a credit. The
  // check works on the registered mask, so that the window match ends at the
  // launch register and not in the hold logic of the link.
  assign send_valid  = launch_valid && ((launch_mask & ~available) == 8'h00);
  assign send_mask   = launch_mask;
  assign launch_free = !launch_valid || send_valid;
  assign used        = send_valid ? launch_mask : 8'h00;

  // Take the next word whenever the launch register is free. Hits with an
  // empty mask are dropped here.
  assign word_take = word_valid && launch_free;
  assign drop      = (mask == 8'h00);

  // Load the launch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_mask  <= '0;
    end else if (launch_free) begin
      launch_valid <= word_valid && !drop;
      launch_mask  <= mask;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_free) begin
      if (is_eoe) begin
        send_data <= {4'b1000, word_data[31:0]};
      end else begin
        send_data <= {1'b0, word_data[46:12]};
      end
    end
  end

  // Count credits in thermometer code, so that the flags need no compare
  for (genvar k = 0; k < 8; k++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[k] <= '1;
      end else if (used[k] && !credit_return[k]) begin
        credits[k] <= credits[k] >> 1;
      end else if (credit_return[k] && !used[k]) begin
        credits[k] <= {credits[k][QUEUE_DEPTH-2:0], 1'b1};
      end
    end

    assign available[k] = credits[k][0];
    assign full[k]      = credits[k][QUEUE_DEPTH-1];
  end

  // Count the drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_drop <= 1'b0;
      unrouted  <= 1'b0;
    end else begin
      time_drop <= word_take && !is_eoe && !time_pass;
      unrouted  <= word_take && !is_eoe && time_pass && drop;
    end
  end

  assign idle = !launch_valid && (&full);

endmodule
