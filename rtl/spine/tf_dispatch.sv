// Broadcast launch and credit check

module tf_dispatch #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [35:0] word_data,
  input  logic [7:0]  word_mask,
  input  logic        word_in_time,
  output logic        room,

  input  logic [7:0]  credit_return,

  output logic        send_valid,
  output logic [7:0]  send_mask,
  output logic [35:0] send_data,

  output logic        time_drop,
  output logic        unrouted,
  output logic        idle
);

  // The launch register and a skid of two hold up to three words. The
  // launch register keeps the mask of the newest word, so that the window
  // match ends in it without a select, and the data of the oldest word, so
  // that the broadcast starts from a register. Older masks and newer data
  // wait in the skid.
  logic [1:0] count;
  logic       head_free;
  logic       push;
  logic       load_oldest;

  assign push        = word_valid && ((count >= 2'd2) || ((count == 2'd1) && !head_free));
  assign load_oldest = (count == 2'd0) ? word_valid : head_free;

  // Mask side, newest in the launch register
  logic [8:0] mask_newest;
  logic [8:0] mask_skid [2];
  logic [8:0] mask_oldest;
  logic       mask_gclk;
  logic       mask_skid_gclk;

  tf_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    mask_newest <= {word_in_time, word_mask};
  end

  tf_clock_gate u_mask_skid_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (mask_skid_gclk)
  );

  always_ff @(posedge mask_skid_gclk) begin
    mask_skid[0] <= mask_newest;
    mask_skid[1] <= mask_skid[0];
  end

  always_comb begin
    case (count)
      2'd3:    mask_oldest = mask_skid[1];
      2'd2:    mask_oldest = mask_skid[0];
      default: mask_oldest = mask_newest;
    endcase
  end

  // Data side, oldest in the launch register
  logic [35:0] data_skid [2];
  logic [35:0] data_next;
  logic        data_gclk;
  logic        data_skid_gclk;

  always_comb begin
    case (count)
      2'd3:    data_next = data_skid[1];
      2'd2:    data_next = data_skid[0];
      default: data_next = word_data;
    endcase
  end

  tf_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load_oldest),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    send_data <= data_next;
  end

  tf_clock_gate u_data_skid_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (data_skid_gclk)
  );

  always_ff @(posedge data_skid_gclk) begin
    data_skid[0] <= word_data;
    data_skid[1] <= data_skid[0];
  end

  // Send the oldest word once every queue in its mask has a credit. A word
  // with an empty mask sends nothing and leaves at once.
  logic [QUEUE_DEPTH-1:0] credits [8];
  logic [7:0]  available;
  logic [7:0]  full;
  logic        head_in_time;
  logic [7:0]  used;

  assign {head_in_time, send_mask} = mask_oldest;

  assign head_free  = (send_mask & ~available) == 8'h00;
  assign send_valid = (count != 2'd0) && head_free;
  assign used       = send_valid ? send_mask : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'(word_valid) - 2'(send_valid);
    end
  end

  // Report room for two more words, the one in the port register and the
  // one that may be taken at this edge. Only the oldest word is checked, so
  // ready returns a cycle after the skid drains.
  assign room = (count == 2'd0) || ((count == 2'd1) && (head_free || !word_valid));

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

  // Count the dropped hits as they leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_drop <= 1'b0;
      unrouted  <= 1'b0;
    end else begin
      time_drop <= send_valid && !send_data[35] && !head_in_time;
      unrouted  <= send_valid && !send_data[35] && head_in_time && (send_mask == 8'h00);
    end
  end

  assign idle = (count == 2'd0) && (&full);

endmodule
