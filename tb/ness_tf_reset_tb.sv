// Top-level reset bench, four-state

`timescale 1ns / 1ps

module ness_tf_reset_tb;

  localparam real PERIOD_NS = 0.941;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real SKEW_NS = 0.2;
  localparam int RESET_CYCLES = 12;
  localparam int WATCH_CYCLES = 400;
  localparam int RETRY_LIMIT = 100;
  localparam logic [31:0] ID_VALUE = 32'h4E54_4601;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;
  int errors = 0;

  logic [1:0]  hit_ready;
  logic [1:0]  trk_valid;
  logic [63:0] trk_data [2];
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [32:0] scan_out;

  ness_tf dut (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .hit0_valid (1'b0),
    .hit0_data  (48'd0),
    .hit0_ready (hit_ready[0]),
    .hit1_valid (1'b0),
    .hit1_data  (48'd0),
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
    .hwdata     (32'd0),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (33'd0),
    .scan_out   (scan_out)
  );

  always @(posedge clk) cycle <= cycle + 1;

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
  end

  initial begin
    #1.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // Watch the core links from the first clk edge after rst_n falls, and the
  // AHB outputs from the first hclk edge that samples hresetn low. Outputs are
  // sampled half a cycle after each edge, once the edge has acted.
  bit core_watch = 0;
  bit fabric_watch = 0;
  bit [3:0] reported = '0;
  bit held_low_reported = 0;
  int unknown_cycles = 0;

  function automatic void report(int index, string name, logic value);
    if (!reported[index]) begin
      reported[index] = 1'b1;
      errors++;
      $display("[%0d] X: %s is %b after reset", cycle, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown({hit_ready, trk_valid}))
        unknown_cycles++;
      if ($isunknown(hit_ready))
        report(0, "hit ready", hit_ready);
      if ($isunknown(trk_valid))
        report(1, "track valid", trk_valid);
      if (!rst_n && (hit_ready !== 2'b00 || trk_valid !== 2'b00) && !held_low_reported) begin
        held_low_reported = 1;
        errors++;
        $display("[%0d] ERROR: hit ready %b, track valid %b during the core reset", cycle, hit_ready, trk_valid);
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_watch) begin
      if ($isunknown({hreadyout, hresp}))
        unknown_cycles++;
      if ($isunknown(hreadyout))
        report(2, "hreadyout", hreadyout);
      if ($isunknown(hresp))
        report(3, "hresp", hresp);
    end
  end

  // read ID until the core answers OKAY
  task automatic read_id();
    logic response;
    int tries;
    for (tries = 1; tries <= RETRY_LIMIT; tries++) begin
      @(posedge hclk);
      #(SKEW_NS);
      hsel = 1'b1;
      haddr = 16'h0000;
      htrans = 2'b10;
      do @(posedge hclk); while (hreadyout !== 1'b1);
      #(SKEW_NS);
      hsel = 1'b0;
      htrans = 2'b00;
      do @(posedge hclk); while (hreadyout !== 1'b1);
      response = hresp;
      if (response === 1'b0)
        break;
    end
    if (response !== 1'b0) begin
      errors++;
      $display("[%0d] ERROR: ID read refused %0d times after reset", cycle, RETRY_LIMIT);
    end else if (hrdata !== ID_VALUE) begin
      errors++;
      $display("[%0d] ERROR: ID reads %h, expected %h", cycle, hrdata, ID_VALUE);
    end else begin
      $display("[%0d] ID read served on try %0d", cycle, tries);
    end
  endtask

  initial begin : main
    $display("[0] top reset: both resets low, then %0d clk cycles watched", WATCH_CYCLES);

    // assert both resets between clock edges
    #(0.3 * PERIOD_NS);
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge clk);
    core_watch = 1;
    @(posedge hclk);
    fabric_watch = 1;

    // release the fabric reset, then the core reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
    @(posedge clk);
    #(0.3 * PERIOD_NS);
    rst_n = 1'b1;
    $display("[%0d] both resets released", cycle);

    read_id();
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("[%0d] top reset: %0d clock edges with an unknown control output", cycle, unknown_cycles);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #20000;
    $display("[%0d] ERROR: watchdog", cycle);
    $display("RESET X FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
