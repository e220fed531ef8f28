// Ness-TF hit and edge-exchange latency bench

`timescale 1ns / 1ps

// The clock delays come from +period_ns.
// verilator lint_off ZERODLY

module ness_tf_latency_tb;

  localparam int HIT_LIMIT = 8;
  localparam int EXCHANGE_LIMIT = 4;
  localparam int PROBE_HITS = 8;
  localparam int EVENTS = 3;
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

  for (genvar k = 0; k < 8; k++) begin : g_probe
    assign probe_hit_write[k] = dut.g_tile[k].u_tile.u_hit_buffer.hit_write;
    assign probe_hit_word[k] = dut.g_tile[k].u_tile.u_hit_buffer.word_data[34:0];
    assign probe_tx_valid[k] = {dut.g_tile[k].u_tile.xds_tx_valid, dut.g_tile[k].u_tile.xdn_tx_valid,
                                dut.g_tile[k].u_tile.xs_tx_valid, dut.g_tile[k].u_tile.xn_tx_valid,
                                dut.g_tile[k].u_tile.xp_tx_valid};
    assign probe_rx_valid[k] = {dut.g_tile[k].u_tile.xds_rx_valid, dut.g_tile[k].u_tile.xdn_rx_valid,
                                dut.g_tile[k].u_tile.xs_rx_valid, dut.g_tile[k].u_tile.xn_rx_valid,
                                dut.g_tile[k].u_tile.xp_rx_valid};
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
