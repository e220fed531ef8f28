// Tile testbench

`timescale 1ns / 1ps

// The clock delays come from +period_ns.
// verilator lint_off ZERODLY

module tf_tile_tb;

  localparam logic [2:0] TILE_ID = 3'd2;
  localparam int ROW = 1;
  localparam int EVENTS = 24;
  localparam int WEIGHT = 9;
  localparam int ERROR_LIMIT = 40;
  localparam int IDLE_LAG = 4;
  localparam int IDLE_LIMIT = 200;

  // exchange links in the order xp, xn, xs, xdn, xds
  localparam int XP = 0;
  localparam int XN = 1;
  localparam int XDN = 3;

  real period_ns = 0.941;
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;
  bit checking = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic         hin_valid = 1'b0;
  logic [35:0]  hin_data = '0;
  logic         hin_grant;
  logic         tout_valid;
  logic [63:0]  tout_data;
  logic         tout_credit = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [10:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_idle;
  logic [7:0]   scan_out;

  logic [4:0]   tx_valid;
  logic [4:0]   tx_ovf;
  logic [4:0]   tx_ack = '0;
  logic [4:0]   rx_valid = '0;
  logic [4:0]   rx_ovf = '0;
  logic [4:0]   rx_ack;
  logic [255:0] xp_tx_data;
  logic [127:0] xn_tx_data;
  logic [127:0] xs_tx_data;
  logic [15:0]  xdn_tx_data;
  logic [15:0]  xds_tx_data;

  tf_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_id      (TILE_ID),
    .hin_valid    (hin_valid),
    .hin_data     (hin_data),
    .hin_grant    (hin_grant),
    .tout_valid   (tout_valid),
    .tout_data    (tout_data),
    .tout_credit  (tout_credit),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_idle     (cfg_idle),
    .xp_tx_valid  (tx_valid[0]),
    .xp_tx_ovf    (tx_ovf[0]),
    .xp_tx_data   (xp_tx_data),
    .xp_tx_ack    (tx_ack[0]),
    .xp_rx_valid  (rx_valid[0]),
    .xp_rx_ovf    (rx_ovf[0]),
    .xp_rx_data   (256'd0),
    .xp_rx_ack    (rx_ack[0]),
    .xn_tx_valid  (tx_valid[1]),
    .xn_tx_ovf    (tx_ovf[1]),
    .xn_tx_data   (xn_tx_data),
    .xn_tx_ack    (tx_ack[1]),
    .xn_rx_valid  (rx_valid[1]),
    .xn_rx_ovf    (rx_ovf[1]),
    .xn_rx_data   (128'd0),
    .xn_rx_ack    (rx_ack[1]),
    .xs_tx_valid  (tx_valid[2]),
    .xs_tx_ovf    (tx_ovf[2]),
    .xs_tx_data   (xs_tx_data),
    .xs_tx_ack    (tx_ack[2]),
    .xs_rx_valid  (rx_valid[2]),
    .xs_rx_ovf    (rx_ovf[2]),
    .xs_rx_data   (128'd0),
    .xs_rx_ack    (rx_ack[2]),
    .xdn_tx_valid (tx_valid[3]),
    .xdn_tx_ovf   (tx_ovf[3]),
    .xdn_tx_data  (xdn_tx_data),
    .xdn_tx_ack   (tx_ack[3]),
    .xdn_rx_valid (rx_valid[3]),
    .xdn_rx_ovf   (rx_ovf[3]),
    .xdn_rx_data  (16'd0),
    .xdn_rx_ack   (rx_ack[3]),
    .xds_tx_valid (tx_valid[4]),
    .xds_tx_ovf   (tx_ovf[4]),
    .xds_tx_data  (xds_tx_data),
    .xds_tx_ack   (tx_ack[4]),
    .xds_rx_valid (rx_valid[4]),
    .xds_rx_ovf   (rx_ovf[4]),
    .xds_rx_data  (16'd0),
    .xds_rx_ack   (rx_ack[4]),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0d] ERROR: %s", cycle, message);
  endfunction

  // Events. With DIST_SHIFT at 15 every hit falls in weight index 0 to 2,
  // which all hold WEIGHT, so every cell of the tile gets the same response
  // whatever the receptors hold. The edges that the tile receives are zero,
  // so the plateau gives one peak, at local row 15 and column 0 on side 0.
  int event_hits [EVENTS];
  logic [7:0] event_layer_set [EVENTS];
  logic [7:0] event_layers [EVENTS];
  logic [31:0] event_id [EVENTS];
  bit event_overflow [EVENTS];
  bit event_misaligned [EVENTS];
  logic [4:0] event_rx_ovf [EVENTS];
  bit event_alone [EVENTS];

  function automatic logic [63:0] expected_track(int index);
    logic [15:0] response;
    logic [7:0] flags;
    response = 16'(event_hits[index] * WEIGHT);
    flags = event_layers[index];
    return {1'b0, TILE_ID, 6'(16 * ROW + 15), 7'h60, 4'd7, 7'h60, response, flags, flags[7:5] == 3'd0, 1'b0,
            event_rx_ovf[index][XN] | event_rx_ovf[index][XP] | event_rx_ovf[index][XDN],
            event_misaligned[index], event_id[index][7:0]};
  endfunction

  function automatic logic [63:0] expected_marker(int index, int tracks);
    return {1'b1, 7'd0, 8'(tracks), 4'd0, 4'(event_overflow[index]) << ROW, 7'd0, event_misaligned[index],
            event_id[index]};
  endfunction

  function automatic logic [15:0] edge_value(int index);
    return event_overflow[index] ? 16'd0 : 16'(event_hits[index] * WEIGHT);
  endfunction

  function automatic bit has_track(int index);
    return !event_overflow[index] && event_hits[index] != 0;
  endfunction

  // Bank grants, one for each event
  int grants = 0;
  int grants_seen = 0;
  bit grant_last = 0;

  always @(posedge clk) begin
    if (checking && hin_grant === 1'b1) begin
      grants++;
      grants_seen++;
      if (grant_last)
        fail("grant pulses in two cycles in a row");
    end
    grant_last = hin_grant === 1'b1;
  end

  // Work that the tile holds: words sent and not yet answered by a marker,
  // edges sent to it and not yet acknowledged, its edges not yet
  // acknowledged and output credits not yet returned.
  int words_sent = 0;
  int markers_seen = 0;
  int events_sent = 0;
  int rx_pending = 0;
  int tx_pending = 0;
  int credits_out = 0;
  longint last_word_cycle = -100;
  longint idle_since = 0;

  function automatic bit tile_holds_work();
    return events_sent != markers_seen || words_sent != 0 || rx_pending != 0 || tx_pending != 0
        || credits_out != 0;
  endfunction

  // cfg_idle lags the input register and the idle flops
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(cfg_idle))
        fail("cfg_idle unknown");
      if (cfg_idle === 1'b1 && tile_holds_work() && cycle > last_word_cycle + IDLE_LAG)
        fail($sformatf("cfg_idle with %0d events in the tile, %0d edges in and %0d out unacknowledged, %0d credits out",
                       events_sent - markers_seen, rx_pending, tx_pending, credits_out));
      if (cfg_idle === 1'b1 || tile_holds_work())
        idle_since = cycle;
      else if (cycle > idle_since + IDLE_LIMIT) begin
        fail("cfg_idle stays low with the tile empty");
        idle_since = cycle;
      end
    end
  end

  // Output words and credits
  int tracks_now = 0;
  int credit_delay [$];

  always @(posedge clk) begin
    if (checking && tout_valid === 1'b1) begin
      credits_out++;
      if (credits_out > 2)
        fail("the tile sent a word without a credit");
      credit_delay.push_back(int'($urandom_range(12)));
      if (markers_seen >= events_sent) begin
        fail($sformatf("word %h with no event in the tile", tout_data));
      end else if (tout_data[63]) begin
        if (has_track(markers_seen) != (tracks_now == 1) || tracks_now > 1)
          fail($sformatf("event %0d: %0d track words", markers_seen, tracks_now));
        if (tout_data !== expected_marker(markers_seen, tracks_now))
          fail($sformatf("event %0d: marker %h, expected %h", markers_seen, tout_data,
                         expected_marker(markers_seen, tracks_now)));
        markers_seen++;
        tracks_now = 0;
      end else begin
        tracks_now++;
        if (tout_data !== expected_track(markers_seen))
          fail($sformatf("event %0d: track %h, expected %h", markers_seen, tout_data, expected_track(markers_seen)));
      end
    end
    tout_credit <= 1'b0;
    if (credit_delay.size() != 0) begin
      if (credit_delay[0] == 0) begin
        void'(credit_delay.pop_front());
        tout_credit <= 1'b1;
        credits_out--;
      end else begin
        credit_delay[0]--;
      end
    end
  end

  // Edges sent by the tile: one pulse per event on every link, every cell
  // at the plateau's response or zero when overflowed, held until a late
  // acknowledge
  int tx_count [5] = '{0, 0, 0, 0, 0};
  int tx_wait [5] = '{-1, -1, -1, -1, -1};
  logic [543:0] tx_held;
  logic [543:0] tx_now;

  assign tx_now = {xds_tx_data, xdn_tx_data, xp_tx_data, xs_tx_data, xn_tx_data};

  always @(posedge clk) begin
    tx_ack <= '0;
    for (int link = 0; link < 5; link++) begin
      if (checking && tx_valid[link] === 1'b1) begin
        if (tx_wait[link] >= 0)
          fail($sformatf("link %0d sent the next edge before its acknowledge", link));
        if (tx_count[link] >= markers_seen + 2 || tx_count[link] >= events_sent)
          fail($sformatf("link %0d sent edge %0d for no event", link, tx_count[link]));
        else if (tx_ovf[link] !== event_overflow[tx_count[link]])
          fail($sformatf("link %0d: edge of event %0d with ovf %b", link, tx_count[link], tx_ovf[link]));
        if (link == 0 && tx_count[0] < events_sent) begin
          tx_held = tx_now;
          for (int field = 0; field < 34; field++)
            if (tx_now[16*field +: 16] !== edge_value(tx_count[0]))
              fail($sformatf("event %0d: edge cell %0d is %h, expected %h", tx_count[0], field,
                             tx_now[16*field +: 16], edge_value(tx_count[0])));
        end
        tx_count[link]++;
        tx_pending++;
        tx_wait[link] = int'($urandom_range(20));
      end else if (tx_wait[link] == 0) begin
        tx_ack[link] <= 1'b1;
        tx_pending--;
        tx_wait[link] = -1;
      end else if (tx_wait[link] > 0) begin
        tx_wait[link]--;
        if (tx_now !== tx_held && link == 0)
          fail("edge data changed before the acknowledge");
      end
    end
  end

  // Edges sent to the tile, zeros with a random ovf bit, once the tile has
  // taken the event's EOE. For an event sent alone they come only after the
  // tile's own edges, as from neighbours that finish later, so that nothing
  // but the event itself keeps the tile busy.
  int rx_count [5] = '{0, 0, 0, 0, 0};
  bit rx_busy [5] = '{0, 0, 0, 0, 0};

  always @(posedge clk) begin
    for (int link = 0; link < 5; link++) begin
      rx_valid[link] <= 1'b0;
      if (checking && rx_ack[link] === 1'b1) begin
        if (!rx_busy[link])
          fail($sformatf("link %0d acknowledged no edge", link));
        rx_busy[link] = 0;
        rx_pending--;
      end else if (checking && !rx_busy[link] && rx_count[link] < events_sent
                   && (!event_alone[rx_count[link]] || tx_count[link] > rx_count[link]) && $urandom_range(15) == 0) begin
        rx_valid[link] <= 1'b1;
        rx_ovf[link] <= event_rx_ovf[rx_count[link]][link];
        rx_busy[link] = 1;
        rx_pending++;
        rx_count[link]++;
      end
    end
  end

  // configuration accesses
  task automatic configure(input logic write, input logic [10:0] address, input logic [31:0] data,
                           output logic [31:0] value);
    int waited;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge within 8 cycles for an access to %h", address));
    value = cfg_rdata;
  endtask

  task automatic settings();
    logic [31:0] value;
    for (int index = 0; index < 3; index++)
      configure(1'b1, 11'h400 + 11'(index), WEIGHT, value);
    configure(1'b1, 11'h420, 32'd1, value);
    configure(1'b1, 11'h421, 32'd15, value);
    configure(1'b0, 11'h420, 32'd0, value);
    if (value !== 32'd1)
      fail($sformatf("THRESHOLD reads %h", value));
    configure(1'b1, 11'h0A5, 32'h1357_9BDF, value);
    configure(1'b0, 11'h0A5, 32'd0, value);
    if (value !== 32'h1357_9BDF)
      fail($sformatf("receptor 0A5 reads %h", value));
  endtask

  // Send one event while holding a grant, and wait for the next grant if
  // there is none. Only this process sends, so words_sent counts its event.
  task automatic send_event(int index);
    logic [2:0] layer;
    while (event_alone[index] && tile_holds_work())
      @(posedge clk);
    while (grants == 0)
      @(posedge clk);
    grants--;
    for (int hit = 0; hit < event_hits[index]; hit++) begin
      @(negedge clk);
      if ($urandom_range(3) == 0) begin
        hin_valid = 1'b0;
        @(negedge clk);
      end
      hin_valid = 1'b1;
      layer = layer_of(index);
      event_layers[index][layer] = 1'b1;
      hin_data = {1'b0, layer, 16'($urandom), 16'($urandom)};
      words_sent++;
      last_word_cycle = cycle;
    end
    @(negedge clk);
    hin_valid = 1'b1;
    hin_data = {2'b10, event_overflow[index], event_misaligned[index], event_id[index]};
    words_sent = 0;
    events_sent++;
    last_word_cycle = cycle;
    @(negedge clk);
    hin_valid = 1'b0;
  endtask

  // a layer from the event's set
  function automatic logic [2:0] layer_of(int index);
    logic [2:0] layer;
    do
      layer = 3'($urandom_range(7));
    while (!event_layer_set[index][layer]);
    return layer;
  endfunction

  task automatic plan_events();
    for (int index = 0; index < EVENTS; index++) begin
      case (index % 6)
        0: event_hits[index] = 0;
        1: event_hits[index] = 1;
        2: event_hits[index] = 256;
        default: event_hits[index] = int'($urandom_range(2, 40));
      endcase
      event_layer_set[index] = 8'($urandom_range(1, 255));
      event_layers[index] = 8'd0;
      event_id[index] = 32'hC0DE_0000 + 32'($urandom_range(255)) * 32'h0101 + 32'(index);
      event_overflow[index] = index % 5 == 3;
      event_misaligned[index] = index % 4 == 1;
      event_rx_ovf[index] = index % 3 == 0 ? 5'($urandom) : 5'd0;
      event_alone[index] = index % 3 == 2;
    end
  endtask

  // Reset for one cycle only. The tile registers rst_n, so a single low
  // cycle resets every control flop at one edge. The checks start once that
  // edge has acted.
  task automatic short_reset();
    checking = 0;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    grants = 0;
    grants_seen = 0;
    idle_since = cycle;
    checking = 1;
    repeat (8) @(negedge clk);
    if (grants_seen != 2)
      fail($sformatf("%0d grants after reset, expected 2", grants_seen));
  endtask

  // Cut an event of CUT_HITS hits with a one-cycle reset `delay` cycles
  // after its EOE. The tile must drop the event, send no edge or word and
  // report idle again, so the event is never counted as sent. With two hits
  // the tile sends its edges 47 cycles after the EOE, and the last of the
  // CUT_DELAYS resets acts in the cycle before.
  localparam int CUT_HITS = 2;
  localparam int CUT_DELAYS = 44;

  task automatic cut_event(int delay);
    while (grants == 0)
      @(posedge clk);
    grants--;
    for (int hit = 0; hit < CUT_HITS; hit++) begin
      @(negedge clk);
      hin_valid = 1'b1;
      hin_data = {1'b0, 3'(hit), 16'($urandom), 16'($urandom)};
      words_sent++;
      last_word_cycle = cycle;
    end
    @(negedge clk);
    hin_data = {2'b10, 2'b00, 32'hC0DE_CC00 + 32'(delay)};
    last_word_cycle = cycle;
    @(negedge clk);
    hin_valid = 1'b0;
    repeat (delay) @(negedge clk);
    words_sent = 0;
    short_reset();
    repeat (4) begin
      if (cfg_idle === 1'b1)
        break;
      @(negedge clk);
    end
    if (cfg_idle !== 1'b1)
      fail($sformatf("tile not idle after a reset %0d cycles after the EOE", delay));
  endtask

  task automatic drain(int through);
    longint waited;
    waited = 0;
    while ((markers_seen < through || tile_holds_work() || cfg_idle !== 1'b1) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (markers_seen < through || tile_holds_work())
      fail($sformatf("%0d of %0d events out after %0d cycles", markers_seen, through, waited));
    $display("[%0d] %0d events out, tile idle", cycle, markers_seen);
  endtask

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan_events();
    $display("[0] tile %0d: %0d events, clk period %0.3f ns, seed %0d", TILE_ID, EVENTS, period_ns, seed);

    // run from power-up without reset for a few cycles, reset for one cycle,
    // then send half of the events
    repeat (4) @(negedge clk);
    short_reset();
    settings();
    for (int index = 0; index < EVENTS / 2; index++)
      send_event(index);
    drain(EVENTS / 2);

    // cut events in every cycle from the EOE to the edges
    for (int delay = 0; delay < CUT_DELAYS; delay++)
      cut_event(delay);
    $display("[%0d] %0d events cut by a one-cycle reset", cycle, CUT_DELAYS);

    // reset again while idle, which clears the settings, and send the rest
    short_reset();
    settings();
    for (int index = EVENTS / 2; index < EVENTS; index++)
      send_event(index);
    drain(EVENTS);

    for (int link = 0; link < 5; link++)
      if (tx_count[link] != EVENTS || rx_count[link] != EVENTS)
        fail($sformatf("link %0d: %0d edges sent and %0d received, expected %0d", link, tx_count[link],
                       rx_count[link], EVENTS));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #(100000.0);
    $display("[%0d] ERROR: watchdog", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
