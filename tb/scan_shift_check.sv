// Scan shift driver and checker

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN = 64;
  localparam int MAX_LENGTH = 8192;

  int length [CHAINS];
  bit invert [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int early [CHAINS];
  int wrong [CHAINS];
  int errors = 0;
  int longest = 0;
  int seed = 1;
  int inverted;

  initial clk = 1'b0;

  // Expect each chain's bit t at the output after edge t + length - 1. The
  // flops start unknown, so the output must stay unknown until then.
  task automatic shift();
    int bit_index;
    for (int edge_index = 0; edge_index < longest + PATTERN; edge_index++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = edge_index < PATTERN ? pattern[c][edge_index] : 1'b0;
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        bit_index = edge_index - length[c] + 1;
        if (bit_index < 0) begin
          if (!$isunknown(scan_out[c]))
            early[c]++;
        end else if (bit_index < PATTERN) begin
          if (scan_out[c] !== (pattern[c][bit_index] ^ invert[c]))
            wrong[c]++;
        end
      end
      if (edge_index % 1000 == 999)
        $display("[%0d] shifting", edge_index + 1);
    end
  endtask

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1 || length[c] > MAX_LENGTH)
        $fatal(1, "no length for chain %0d", c);
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), inverted))
        $fatal(1, "no polarity for chain %0d", c);
      invert[c] = inverted != 0;
      pattern[c] = {$urandom, $urandom};
      early[c] = 0;
      wrong[c] = 0;
      if (length[c] > longest)
        longest = length[c];
    end
    scan_in = '0;
    $display("[0] shifting %0d bits through %0d chains of up to %0d flops", PATTERN, CHAINS, longest);
    shift();
    for (int c = 0; c < CHAINS; c++) begin
      if (early[c] != 0 || wrong[c] != 0) begin
        errors++;
        $display("chain %0d: %0d flops, output %s: FAIL, %0d known bits before the pattern, %0d of %0d bits wrong",
                 c, length[c], invert[c] ? "inverted" : "true", early[c], wrong[c], PATTERN);
      end else begin
        $display("chain %0d: %0d flops, output %s: pattern after exactly %0d edges", c, length[c],
                 invert[c] ? "inverted" : "true", length[c]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d chains failed", errors, CHAINS);
    end
    $finish;
  end

endmodule
