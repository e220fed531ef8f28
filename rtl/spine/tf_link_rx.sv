// Hit link receiver

module tf_link_rx (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,

  input  logic            hit_valid,
  input  logic [47:0]     hit_data,
  output logic            hit_ready,

  // Port register, to the window match and the dispatcher
  output logic [47:0]     port_data,
  output logic [7:0][2:0] port_layer,
  output logic            word_valid,
  output logic [35:0]     word_data,
  input  logic            room,

  output logic            eoe_seen,
  output logic [31:0]     eoe_last,
  input  logic            peer_eoe_seen,
  input  logic [31:0]     peer_eoe_last,
  output logic [31:0]     last_event,
  output logic            stopped,

  output logic            hit_accepted,
  output logic            eoe_accepted,
  output logic            idle
);

  // Register the port as it is, with a copy of the layer for each tile
  logic port_valid;

  always_ff @(posedge clk) begin
    port_valid <= hit_valid;
    port_data  <= hit_data;
    port_layer <= {8{hit_data[46:44]}};
  end

  // Qualify the word with the ready that the sender saw
  logic ready_seen;
  logic taken_eoe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= hit_ready;
    end
  end

  assign word_valid = port_valid & ready_seen;
  assign taken_eoe  = word_valid & port_data[47];
  assign word_data  = port_data[47] ? {4'b1000, port_data[31:0]} : {1'b0, port_data[46:12]};

  // Track the event position of this link
  logic        run_q;
  logic        in_event;
  logic        in_event_next;
  logic        eoe_seen_next;
  logic [31:0] eoe_last_next;

  assign in_event_next = word_valid ? !port_data[47] : in_event;
  assign eoe_seen_next = (run && !run_q) ? 1'b0 : (eoe_seen | taken_eoe);
  assign eoe_last_next = taken_eoe ? port_data[31:0] : eoe_last;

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

  // Show the last EOE word's event ID from the first one after a core
  // reset on. The flag alone is reset, so that the ID register keeps its
  // reset-free load.
  logic eoe_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eoe_held <= 1'b0;
    end else if (taken_eoe) begin
      eoe_held <= 1'b1;
    end
  end

  assign last_event = eoe_held ? eoe_last : 32'd0;

  // Compare as a tree of 4-bit groups, which synthesis keeps shallow
  function automatic logic less_than(logic [31:0] a, logic [31:0] b);
    logic [7:0] less;
    logic [7:0] equal;
    for (int g = 0; g < 8; g++) begin
      less[g]  = a[4*g +: 4] < b[4*g +: 4];
      equal[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    for (int span = 1; span < 8; span *= 2) begin
      for (int g = 0; g < 8; g += 2 * span) begin
        less[g]  = less[g + span] | (equal[g + span] & less[g]);
        equal[g] = equal[g + span] & equal[g];
      end
    end
    return less[0];
  endfunction

  // Event ID a is older than b when the sign of a - b is set
  function automatic logic older(logic [31:0] a, logic [31:0] b);
    return a[31] ^ b[31] ^ less_than({1'b0, a[30:0]}, {1'b0, b[30:0]});
  endfunction

  // Register whether this link is behind its peer. The flag lags this
  // link's own EOE words by two cycles, so it is not used in those cycles.
  logic behind_peer;
  logic eoe_taken_q;
  logic eoe_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_peer <= 1'b0;
      eoe_taken_q <= 1'b0;
    end else begin
      behind_peer <= peer_eoe_seen && (!eoe_seen || older(eoe_last, peer_eoe_last));
      eoe_taken_q <= taken_eoe;
    end
  end

  assign eoe_recent = taken_eoe | eoe_taken_q;

  // Stop both links at one event ID once RUN is clear. The peer's figures
  // are a cycle old, which can only hold this link back, never let it run
  // past the common event.
  logic allow;

  assign allow = run || in_event_next || (behind_peer && !eoe_recent);

  // Register ready from the room in the dispatcher. Once RUN is clear,
  // ready is high for single cycles only, so that each word is seen before
  // the next one is allowed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      stopped   <= 1'b1;
    end else begin
      hit_ready <= allow && room && (run || !hit_ready);
      stopped   <= !allow && !hit_ready && !eoe_recent;
    end
  end

  // Register the accepted words for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_accepted <= 1'b0;
      eoe_accepted <= 1'b0;
    end else begin
      hit_accepted <= word_valid & !port_data[47];
      eoe_accepted <= taken_eoe;
    end
  end

  assign idle = !word_valid;

endmodule
