// EOE pairing record of the hub
//
// Every merger pairs the EOE words of the two links in the same order: two
// equal IDs close one event together, otherwise the older closes alone. The
// hub keeps the IDs of the EOE words that it has accepted and that this
// pairing has not used yet, and pairs them in the same way, so that it knows
// which link's EOE the mergers wait for. The stop rule reads it.

module tf_eoe_pair #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       eoe_taken,
  input  logic [1:0][31:0] eoe_id,

  output logic [1:0]       waiting,
  output logic             pairing
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [31:0] head [2];
  logic [1:0]  filled;
  logic [1:0]  pop;

  // Keep one record of IDs for each link, newest in slot 0, oldest at slot
  // count - 1, shifted on each accepted EOE word under one gate. A link's
  // unpaired EOE words are all still in the dispatcher (3 words) or hold a
  // credit of every merger queue (5 words), so 8 entries never overflow.
  for (genvar l = 0; l < 2; l++) begin : g_record
    logic [31:0]   slots [DEPTH];
    logic [CW-1:0] count;
    logic          gclk;

    tf_clock_gate u_gate (
      .clk     (clk),
      .enable  (eoe_taken[l]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      slots[0] <= eoe_id[l];
      for (int i = 1; i < DEPTH; i++) begin
        slots[i] <= slots[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + CW'(eoe_taken[l]) - CW'(pop[l]);
      end
    end

    always_comb begin
      head[l] = slots[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (count == CW'(i + 1)) begin
          head[l] = slots[i];
        end
      end
    end

    assign filled[l] = (count != '0);
  end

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

  // Compare the two oldest IDs one cycle ahead of the pairing, as the
  // mergers do. A head changes only when it is used, so the comparison
  // still holds in the next cycle.
  logic compare_valid;
  logic compare_same;
  logic compare_older0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= (&filled) & !pop[0] & !pop[1];
    end
  end

  always_ff @(posedge clk) begin
    compare_same   <= (head[0] == head[1]);
    compare_older0 <= head[0][31] ^ head[1][31]
                    ^ less_than({1'b0, head[0][30:0]}, {1'b0, head[1][30:0]});
  end

  assign pop[0] = compare_valid & (compare_same | compare_older0);
  assign pop[1] = compare_valid & (compare_same | !compare_older0);

  // Report, a cycle late, which link the mergers wait for: the other link
  // has an ID that is not paired yet and this one has none. Both records
  // filled means that a pairing is still to be made.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 2'b00;
      pairing <= 1'b0;
    end else begin
      waiting[0] <= filled[1] & !filled[0];
      waiting[1] <= filled[0] & !filled[1];
      pairing    <= &filled;
    end
  end

endmodule
