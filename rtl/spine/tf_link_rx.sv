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

  // EOE pairing record of the hub
  output logic            eoe_taken,
  input  logic            waiting,
  input  logic            pairing,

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= hit_ready;
    end
  end

  assign word_valid = port_valid & ready_seen;
  assign eoe_taken  = word_valid & port_data[47];
  assign word_data  = port_data[47] ? {4'b1000, port_data[31:0]} : {1'b0, port_data[46:12]};

  // Track the event position of this link and its last EOE ID
  logic        in_event;
  logic        in_event_next;
  logic [31:0] eoe_last;

  assign in_event_next = word_valid ? !port_data[47] : in_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_event <= 1'b0;
    end else begin
      in_event <= in_event_next;
    end
  end

  always_ff @(posedge clk) begin
    if (eoe_taken) begin
      eoe_last <= port_data[31:0];
    end
  end

  // Show the last EOE word's event ID from the first one after a core
  // reset on. The flag alone is reset, so that the ID register keeps its
  // reset-free load.
  logic eoe_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eoe_held <= 1'b0;
    end else if (eoe_taken) begin
      eoe_held <= 1'b1;
    end
  end

  assign last_event = eoe_held ? eoe_last : 32'd0;

  // The pairing record shows this link's own EOE words two cycles late, so
  // its waiting and pairing flags are not used in those cycles.
  logic eoe_taken_q;
  logic eoe_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eoe_taken_q <= 1'b0;
    end else begin
      eoe_taken_q <= eoe_taken;
    end
  end

  assign eoe_recent = eoe_taken | eoe_taken_q;

  // Once RUN is clear, accept words inside an event, and while the mergers
  // wait for this link's EOE: the other link has an EOE word that is not
  // paired yet and this link has none. A late flag can only hold this link
  // back, never let it run past the event that the mergers close.
  logic allow;

  assign allow = run || in_event_next || (waiting && !eoe_recent);

  // Register ready from the room in the dispatcher. Once RUN is clear,
  // ready is high for single cycles only, so that each word is seen before
  // the next one is allowed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      stopped   <= 1'b1;
    end else begin
      hit_ready <= allow && room && (run || !hit_ready);
      stopped   <= !allow && !hit_ready && !eoe_recent && !pairing;
    end
  end

  // Register the accepted words for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_accepted <= 1'b0;
      eoe_accepted <= 1'b0;
    end else begin
      hit_accepted <= word_valid & !port_data[47];
      eoe_accepted <= eoe_taken;
    end
  end

  assign idle = !word_valid;

endmodule
