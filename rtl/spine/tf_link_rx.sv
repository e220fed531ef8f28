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

  output logic [31:0] stop_events,
  input  logic [31:0] peer_stop_events,
  output logic        stopped,

  output logic        hit_accepted,
  output logic        eoe_accepted,
  output logic        idle
);

  typedef enum logic [2:0] {
    ST_STOPPED,
    ST_RUN,
    ST_COUNT,
    ST_LIMIT,
    ST_DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic        ready_q;
  logic        accept;
  logic        accept_eoe;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic [7:0]  skid_layer;
  logic [7:0]  hit_layer;
  logic        head_free;
  logic        skid_valid_next;
  logic [31:0] events;
  logic [31:0] events_next;
  logic        word_seen;
  logic [31:0] limit;
  logic        allow_next;

  assign hit_ready  = ready_q;
  assign accept     = hit_valid & ready_q;
  assign accept_eoe = accept & hit_data[47];

  // Head register and skid buffer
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

  // Count events for the stop rule
  assign events_next = events + {31'd0, accept_eoe};

  always_comb begin
    state_next = state;
    allow_next = 1'b0;
    case (state)
      ST_STOPPED: begin
        if (run) begin
          state_next = ST_RUN;
          allow_next = 1'b1;
        end
      end
      ST_RUN: begin
        if (run) begin
          allow_next = 1'b1;
        end else begin
          state_next = ST_COUNT;
        end
      end
      ST_COUNT: begin
        state_next = run ? ST_RUN : ST_LIMIT;
        allow_next = run;
      end
      ST_LIMIT: begin
        state_next = run ? ST_RUN : ST_DRAIN;
        allow_next = run;
      end
      ST_DRAIN: begin
        if (run) begin
          state_next = ST_RUN;
          allow_next = 1'b1;
        end else if (events_next == limit) begin
          state_next = ST_STOPPED;
        end else begin
          allow_next = 1'b1;
        end
      end
      default: begin
        state_next = ST_STOPPED;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= ST_STOPPED;
      ready_q <= 1'b0;
    end else begin
      state   <= state_next;
      ready_q <= allow_next & !skid_valid_next;
    end
  end

  // Restart the event count each time RUN is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events    <= '0;
      word_seen <= 1'b0;
    end else begin
      if (state_next == ST_RUN && state != ST_RUN) begin
        events <= '0;
      end else begin
        events <= events_next;
      end
      if (accept) begin
        word_seen <= !hit_data[47];
      end
    end
  end

  // Stop count, one cycle for each link's own figure and one for the larger
  always_ff @(posedge clk) begin
    if (state == ST_COUNT) begin
      stop_events <= events + {31'd0, word_seen};
    end
    if (state == ST_LIMIT) begin
      limit <= (peer_stop_events > stop_events) ? peer_stop_events : stop_events;
    end
  end

  assign stopped = (state == ST_STOPPED);

  // Accepted words, registered for the counters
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
