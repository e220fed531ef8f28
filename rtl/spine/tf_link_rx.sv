// Hit link receiver

module tf_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        hit_valid,
  input  logic [47:0] hit_data,
  output logic        hit_ready,

  output logic        word_valid,
  output logic [47:0] word_data,
  output logic [7:0]  word_layer,
  input  logic        word_take,

  output logic        eoe_seen,
  output logic [31:0] eoe_last,
  input  logic        peer_eoe_seen,
  input  logic [31:0] peer_eoe_last,
  output logic        stopped,

  output logic        hit_accepted,
  output logic        eoe_accepted,
  output logic        idle
);

  logic        ready_q;
  logic        accept;
  logic        accept_eoe;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic [7:0]  skid_layer;
  logic [7:0]  hit_layer;
  logic        head_free;
  logic        skid_valid_next;
  logic        run_q;
  logic        in_event;
  logic        in_event_next;
  logic        eoe_seen_next;
  logic [31:0] eoe_last_next;
  logic [31:0] id_distance;
  logic        behind_peer;
  logic        allow_next;

  assign hit_ready  = ready_q;
  assign accept     = hit_valid & ready_q;
  assign accept_eoe = accept & hit_data[47];

  // Hold the head word, and one more in the skid buffer
  assign head_free = !word_valid || word_take;

  always_comb begin
    if (head_free) begin
      skid_valid_next = skid_valid & accept;
    end else begin
      skid_valid_next = skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        word_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Decode the layer on the way in, to shorten the window match
  always_comb begin
    hit_layer = '0;
    hit_layer[hit_data[46:44]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        word_data  <= skid_data;
        word_layer <= skid_layer;
      end else if (accept) begin
        word_data  <= hit_data;
        word_layer <= hit_layer;
      end
    end
    if (accept && (skid_valid || !head_free)) begin
      skid_data  <= hit_data;
      skid_layer <= hit_layer;
    end
  end

  // Track the event position of this link
  assign in_event_next = accept ? !hit_data[47] : in_event;
  assign eoe_seen_next = (run && !run_q) ? 1'b0 : (eoe_seen | accept_eoe);
  assign eoe_last_next = accept_eoe ? hit_data[31:0] : eoe_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q    <= 1'b0;
      in_event <= 1'b0;
      eoe_seen <= 1'b0;
    end else begin
      run_q    <= run;
      in_event <= in_event_next;
      eoe_seen <= eoe_seen_next;
    end
  end

  always_ff @(posedge clk) begin
    eoe_last <= eoe_last_next;
  end

  // Stop both links at one event ID once RUN is clear. The peer's figures
  // are a cycle old, which can only hold this link back for a cycle, never
  // let it run past the common event.
  assign id_distance = eoe_last_next - peer_eoe_last;
  assign behind_peer = peer_eoe_seen && (!eoe_seen_next || id_distance[31]);
  assign allow_next  = run || in_event_next || behind_peer;

  // Register ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      stopped <= 1'b1;
    end else begin
      ready_q <= allow_next & !skid_valid_next;
      stopped <= !allow_next;
    end
  end

  // Register the accepted words for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_accepted <= 1'b0;
      eoe_accepted <= 1'b0;
    end else begin
      hit_accepted <= accept & !hit_data[47];
      eoe_accepted <= accept_eoe;
    end
  end

  assign idle = !word_valid && !skid_valid;

endmodule
