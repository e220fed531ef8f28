// Ness-TF latency bench

`timescale 1ns / 1ps

// The clock delays come from +period_ns.
// verilator lint_off ZERODLY

module ness_tf_latency_tb;

  localparam int HIT_LIMIT = 8;
  localparam int EXCHANGE_LIMIT = 4;
  localparam int PROBE_HITS = 8;
  localparam int EVENTS = 3;
  localparam int TIMEOUT = 2000;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real SKEW_NS = 0.2;

  // exchange links of a tile, in probe order
  localparam int XP = 0;
  localparam int XN = 1;
  localparam int XS = 2;
  localparam int XDN = 3;
  localparam int XDS = 4;

  real period_ns = 0.941;
  longint cycle = 0;
  int errors = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [1:0] hit_valid = '0;
  logic [47:0] hit_data [2];
  logic [1:0] hit_ready;
  logic [1:0] trk_valid;
  logic [63:0] trk_data [2];

  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [32:0] scan_out;

  assign hready = hreadyout;

  ness_tf dut (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .hit0_valid (hit_valid[0]),
    .hit0_data  (hit_data[0]),
    .hit0_ready (hit_ready[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_data  (hit_data[1]),
    .hit1_ready (hit_ready[1]),
    .trk0_valid (trk_valid[0]),
    .trk0_data  (trk_data[0]),
    .trk0_ready (1'b1),
    .trk1_valid (trk_valid[1]),
    .trk1_data  (trk_data[1]),
    .trk1_ready (1'b1),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (33'd0),
    .scan_out   (scan_out)
  );

  // probes into the design, the only place that names its internals
  logic [7:0] probe_hit_write;
  logic [34:0] probe_hit_word [8];
  logic [4:0] probe_tx_valid [8];
  logic [4:0] probe_rx_valid [8];
  logic [7:0] probe_station_credit;
  logic [4:0] probe_credits [8];
  logic [7:0] probe_tout_valid;
  logic [63:0] probe_tout_data [8];
  logic [7:0] probe_cfg_port;
  logic probe_cfg_request;

  assign probe_cfg_request = dut.u_cfg_master.bus_valid;

  for (genvar k = 0; k < 8; k++) begin : g_probe
    assign probe_hit_write[k] = dut.g_tile[k].u_tile.u_hit_buffer.hit_write;
    assign probe_hit_word[k] = dut.g_tile[k].u_tile.u_hit_buffer.word_data[34:0];
    assign probe_tx_valid[k] = {dut.g_tile[k].u_tile.xds_tx_valid, dut.g_tile[k].u_tile.xdn_tx_valid,
                                dut.g_tile[k].u_tile.xs_tx_valid, dut.g_tile[k].u_tile.xn_tx_valid,
                                dut.g_tile[k].u_tile.xp_tx_valid};
    assign probe_rx_valid[k] = {dut.g_tile[k].u_tile.xds_rx_valid, dut.g_tile[k].u_tile.xdn_rx_valid,
                                dut.g_tile[k].u_tile.xs_rx_valid, dut.g_tile[k].u_tile.xn_rx_valid,
                                dut.g_tile[k].u_tile.xp_rx_valid};
    assign probe_station_credit[k] = dut.g_row[k / 2].u_station.link0_credit[k % 2];
    assign probe_credits[k] = dut.g_link[0].u_dispatch.credits[k];
    assign probe_tout_valid[k] = dut.g_tile[k].u_tile.tout_valid;
    assign probe_tout_data[k] = dut.g_tile[k].u_tile.tout_data;
    assign probe_cfg_port[k] = dut.g_tile[k].u_tile.u_tile_cfg.port_valid;
  end

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR: %s", cycle, message);
  endfunction

  // receiving tile and link of each link
  function automatic int receiver(int tile, int link);
    int row;
    int side;
    row = tile >> 1;
    side = tile & 1;
    case (link)
      XP: return tile ^ 1;
      XN: return ((row + 1) % 4) << 1 | side;
      XS: return ((row + 3) % 4) << 1 | side;
      XDN: return ((row + 1) % 4) << 1 | (1 - side);
      default: return ((row + 3) % 4) << 1 | (1 - side);
    endcase
  endfunction

  function automatic int receiving_link(int link);
    case (link)
      XP: return XP;
      XN: return XS;
      XS: return XN;
      XDN: return XDS;
      default: return XDN;
    endcase
  endfunction

  function automatic string link_name(int link);
    case (link)
      XP: return "xp";
      XN: return "xn";
      XS: return "xs";
      XDN: return "xdn";
      default: return "xds";
    endcase
  endfunction

  // Latencies are counted as in the pipeline table of the architecture: the
  // cycle in which the first register holds a word is cycle 1, and the
  // latency is the number of the cycle in which the last register holds it.

  // hit latency, from the link input register to the hit-buffer write
  logic [34:0] probe_word;
  longint taken_cycle = -1;
  int hit_latency [8][$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hit_valid[0] && hit_ready[0] === 1'b1 && hit_data[0][46:12] == probe_word)
      taken_cycle = cycle;
    if (hit_valid[1] && hit_ready[1] === 1'b1 && hit_data[1][46:12] == probe_word)
      taken_cycle = cycle;
    for (int tile = 0; tile < 8; tile++)
      if (probe_hit_write[tile] === 1'b1 && probe_hit_word[tile] == probe_word && taken_cycle >= 0)
        hit_latency[tile].push_back(int'(cycle - taken_cycle) + 1);
  end

  // exchange latency, from the sender's transmit register to the receiver's
  // receive register, one transfer in flight on each link. The queues are
  // indexed by 8 * tile + link, because Verilator mishandles arrays of queues
  // whose size is not a power of two.
  longint sent_cycle [64][$];
  int exchange_latency [8][5];
  int exchange_count [8][5];

  initial
    for (int tile = 0; tile < 8; tile++)
      for (int link = 0; link < 5; link++) begin
        exchange_latency[tile][link] = 0;
        exchange_count[tile][link] = 0;
      end

  always @(posedge clk) begin : exchange_monitor
    int latency;
    for (int tile = 0; tile < 8; tile++)
      for (int link = 0; link < 5; link++)
        if (probe_tx_valid[tile][link] === 1'b1)
          sent_cycle[8 * tile + link].push_back(cycle);
    for (int tile = 0; tile < 8; tile++)
      for (int link = 0; link < 5; link++)
        if (probe_rx_valid[receiver(tile, link)][receiving_link(link)] === 1'b1) begin
          if (sent_cycle[8 * tile + link].size() == 0) begin
            fail($sformatf("tile %0d took %s data that tile %0d never sent", receiver(tile, link),
                           link_name(receiving_link(link)), tile));
          end else begin
            latency = int'(cycle - sent_cycle[8 * tile + link].pop_front()) + 2;
            if (latency > exchange_latency[tile][link])
              exchange_latency[tile][link] = latency;
            exchange_count[tile][link]++;
          end
        end
  end

  // The figures below count clk edges, from the edge at which the first
  // register takes a word to the edge at which the last one takes it. Both
  // ends are seen one sample late, which cancels in the difference.

  // credit latency of one link 0 queue, from the station's credit register
  // to the dispatcher's credit count
  int credit_queue = -1;
  longint credit_cycle;
  int credit_latency;
  logic [7:0] station_credit_seen = '0;
  logic [4:0] credits_seen [8];

  always @(posedge clk) begin : credit_monitor
    if (credit_queue >= 0 && credit_latency < 0) begin
      if (credit_cycle < 0) begin
        if (probe_station_credit[credit_queue] === 1'b1 && station_credit_seen[credit_queue] === 1'b0)
          credit_cycle = cycle;
      end else if (probe_credits[credit_queue] !== credits_seen[credit_queue]) begin
        credit_latency = int'(cycle - credit_cycle);
      end
    end
    station_credit_seen = probe_station_credit;
    credits_seen = probe_credits;
  end

  // track latency of one tile, from its output register to the track link
  int track_tile = -1;
  longint track_cycle;
  logic [63:0] track_word;
  int track_latency;

  always @(posedge clk) begin : track_monitor
    if (track_tile >= 0 && track_latency < 0) begin
      if (track_cycle < 0) begin
        if (probe_tout_valid[track_tile] === 1'b1 && probe_tout_data[track_tile][63] === 1'b0) begin
          track_cycle = cycle;
          track_word = probe_tout_data[track_tile];
        end
      end else if (trk_valid[track_tile % 2] === 1'b1 && trk_data[track_tile % 2] === track_word) begin
        track_latency = int'(cycle - track_cycle);
      end
    end
  end

  // configuration latency, from the master's bus request to each tile's
  // port register
  logic config_armed = 1'b0;
  longint config_cycle;
  int config_latency [8];

  always @(posedge clk) begin : config_monitor
    if (config_armed) begin
      if (config_cycle < 0 && probe_cfg_request === 1'b1)
        config_cycle = cycle;
      if (config_cycle >= 0)
        for (int tile = 0; tile < 8; tile++)
          if (config_latency[tile] < 0 && probe_cfg_port[tile] === 1'b1)
            config_latency[tile] = int'(cycle - config_cycle);
    end
  end

  // AHB-Lite access, one at a time. Inputs change SKEW_NS after the edge
  // that they follow, because Verilator lets the design see a task's
  // nonblocking assignment at the edge that it is made on.
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic response, output logic [31:0] rdata);
    @(posedge hclk);
    #(SKEW_NS);
    hsel = 1'b1;
    haddr = address;
    hwrite = write;
    htrans = 2'b10;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #(SKEW_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    response = hresp;
    rdata = hrdata;
  endtask

  task automatic send_word(int link, logic [47:0] word);
    @(posedge clk);
    #(SKEW_NS);
    hit_valid[link] = 1'b1;
    hit_data[link] = word;
    do @(posedge clk); while (hit_ready[link] !== 1'b1);
    #(SKEW_NS);
    hit_valid[link] = 1'b0;
  endtask

  task automatic clock_loop();
    real low;
    low = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low);
      clk = 1'b1;
      #(period_ns - low);
      clk = 1'b0;
    end
  endtask

  task automatic hclk_loop();
    #1.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  endtask

  initial begin : main
    logic response;
    logic [31:0] value;
    int tries;
    int smallest;
    int largest;
    int seen;
    int chosen;
    int credit_figure [4];
    int track_figure [4];

    void'($value$plusargs("period_ns=%f", period_ns));
    $display("[0] latency bench, clk period %0.3f ns", period_ns);
    fork
      clock_loop();
      hclk_loop();
    join_none

    // reset, wait for the core, set RUN with all weights 0
    repeat (12) @(posedge clk);
    @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    tries = 0;
    do begin
      ahb_access(1'b0, 16'h0000, 32'd0, response, value);
      tries++;
    end while (response !== 1'b0 && tries < 1000);
    $display("[%0d] core out of reset", cycle);

    // layer 0 receptors of every tile, so that no response is unknown
    for (int index = 0; index < 8 * 128; index++) begin
      ahb_access(1'b1, 16'h8000 + 16'(4 * ((index / 128) * 1024 + index % 128)), 32'(index) * 32'h0001_0003,
                 response, value);
      if (response !== 1'b0)
        fail($sformatf("receptor write %0d refused", index));
    end
    ahb_access(1'b1, 16'h0004, 32'd1, response, value);
    if (response !== 1'b0)
      fail("RUN not set");
    $display("[%0d] receptors written, RUN set", cycle);

    // single hits, far apart, to every tile
    for (int number = 0; number < PROBE_HITS; number++) begin
      probe_word = {3'd0, 16'(16'h1000 + 16'(number) * 16'h0777), 16'(16'h0100 + 16'(number) * 16'h0101)};
      taken_cycle = -1;
      send_word(number % 2, {1'b0, probe_word, 12'h005});
      repeat (60) @(posedge clk);
      $display("[%0d] hit %0d on link %0d", cycle, number, number % 2);
    end

    // events whose edges go round every link
    for (int number = 0; number < EVENTS; number++) begin
      fork
        send_word(0, {16'h8000, 32'h0000_0100 + 32'(number)});
        send_word(1, {16'h8000, 32'h0000_0100 + 32'(number)});
      join
      repeat (400) @(posedge clk);
      $display("[%0d] event %0d closed", cycle, number);
    end
    repeat (400) @(posedge clk);

    // Give tile k the layer 0 hits with u from k * 0x1000 to k * 0x1000 + 0xFFF.
    // All receptors are far from these hits, so WEIGHT[31] alone scores and a
    // tile with one hit holds a plateau of 1, which makes exactly one track.
    for (int tile = 0; tile < 8; tile++) begin
      ahb_access(1'b1, 16'h0100 + 16'(32 * tile), {16'(tile * 4096 + 4095), 16'(tile * 4096)}, response, value);
      if (response !== 1'b0)
        fail($sformatf("window of tile %0d not written", tile));
    end
    ahb_access(1'b1, 16'h0200 + 16'(4 * 31), 32'd1, response, value);
    if (response !== 1'b0)
      fail("WEIGHT[31] not written");

    // time the THRESHOLD write, a broadcast to every tile
    for (int tile = 0; tile < 8; tile++)
      config_latency[tile] = -1;
    config_cycle = -1;
    config_armed = 1'b1;
    ahb_access(1'b1, 16'h0010, 32'd1, response, value);
    if (response !== 1'b0)
      fail("THRESHOLD not written");
    for (int waited = 0; waited < TIMEOUT; waited++) begin
      seen = 0;
      for (int tile = 0; tile < 8; tile++)
        seen += int'(config_latency[tile] >= 0);
      if (seen == 8)
        break;
      @(posedge clk);
    end
    config_armed = 1'b0;
    $display("[%0d] windows, weight and threshold written", cycle);

    // Send one hit and close its event for a tile of each row. Tiles 0, 3, 4
    // and 7 are used, so that both track links are timed.
    for (int row = 0; row < 4; row++) begin
      chosen = 2 * row + row % 2;
      credit_cycle = -1;
      credit_latency = -1;
      credit_queue = chosen;
      track_cycle = -1;
      track_latency = -1;
      track_tile = chosen;
      send_word(0, {1'b0, 3'd0, 16'(chosen * 4096 + 2048), 16'h8000, 12'h005});

      // wait for the credit before the EOE, which takes one as well
      for (int waited = 0; waited < TIMEOUT && credit_latency < 0; waited++)
        @(posedge clk);
      credit_figure[row] = credit_latency;
      credit_queue = -1;

      fork
        send_word(0, {16'h8000, 32'h0000_0200 + 32'(row)});
        send_word(1, {16'h8000, 32'h0000_0200 + 32'(row)});
      join
      for (int waited = 0; waited < TIMEOUT && track_latency < 0; waited++)
        @(posedge clk);
      track_figure[row] = track_latency;
      track_tile = -1;
      repeat (400) @(posedge clk);
      $display("[%0d] track event on tile %0d closed", cycle, chosen);
    end

    // hit latency per tile
    for (int tile = 0; tile < 8; tile++) begin
      if (hit_latency[tile].size() != PROBE_HITS) begin
        fail($sformatf("tile %0d wrote %0d of %0d probe hits", tile, hit_latency[tile].size(), PROBE_HITS));
        continue;
      end
      smallest = hit_latency[tile].min()[0];
      largest = hit_latency[tile].max()[0];
      $display("FIGURE hit_latency_tile%0d %0d", tile, largest);
      if (smallest != HIT_LIMIT || largest != HIT_LIMIT)
        fail($sformatf("tile %0d: hit latency %0d to %0d cycles, expected %0d", tile, smallest, largest, HIT_LIMIT));
    end

    // exchange latency per link
    for (int tile = 0; tile < 8; tile++)
      for (int link = 0; link < 5; link++) begin
        $display("FIGURE exchange_latency_%0d_%0d %0d", tile, receiver(tile, link), exchange_latency[tile][link]);
        if (exchange_count[tile][link] < EVENTS)
          fail($sformatf("%s of tile %0d: %0d transfers seen, %0d expected", link_name(link), tile,
                         exchange_count[tile][link], EVENTS));
        if (exchange_latency[tile][link] > EXCHANGE_LIMIT)
          fail($sformatf("%s of tile %0d to tile %0d: %0d cycles, limit %0d", link_name(link), tile,
                         receiver(tile, link), exchange_latency[tile][link], EXCHANGE_LIMIT));
      end

    // credit, track and configuration latency per row
    for (int row = 0; row < 4; row++) begin
      chosen = 2 * row + row % 2;
      if (credit_figure[row] < 0)
        fail($sformatf("row %0d: no credit of queue %0d within %0d cycles", row, chosen, TIMEOUT));
      else
        $display("FIGURE credit_latency_row%0d %0d", row, credit_figure[row]);
      if (track_figure[row] < 0)
        fail($sformatf("row %0d: no track of tile %0d on track link %0d within %0d cycles", row, chosen,
                       chosen % 2, TIMEOUT));
      else
        $display("FIGURE track_latency_row%0d %0d", row, track_figure[row]);
      if (config_latency[2 * row] < 0 || config_latency[2 * row + 1] < 0)
        fail($sformatf("row %0d: THRESHOLD write missed tile %0d or %0d within %0d cycles", row, 2 * row,
                       2 * row + 1, TIMEOUT));
      else if (config_latency[2 * row] != config_latency[2 * row + 1])
        fail($sformatf("row %0d: THRESHOLD write took %0d and %0d cycles to the two tiles", row,
                       config_latency[2 * row], config_latency[2 * row + 1]));
      else
        $display("FIGURE config_latency_row%0d %0d", row, config_latency[2 * row]);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #200us;
    $display("[%0d] ERROR: watchdog", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
