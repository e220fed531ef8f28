// Two-link merger of one tile

module tf_merge #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  write_valid,
  input  logic [35:0] write_data0,
  input  logic [35:0] write_data1,
  output logic [1:0]  pop,

  input  logic        grant,
  output logic        hin_valid,
  output logic [35:0] hin_data,

  output logic        drop,
  output logic        misaligned_close,
  output logic        idle
);

  localparam int CW = $clog2(QUEUE_DEPTH + 1);

  logic [35:0] write_data [2];
  logic [35:0] head [2];
  logic [1:0]  filled;
  logic [1:0]  head_eoe;
  logic [1:0]  head_hit;

  assign write_data[0] = write_data0;
  assign write_data[1] = write_data1;

  // Link queues. A word that takes its credit at the broadcast stage (edge
  // n) is written here at n+1 and can leave at n+2. Its credit is retimed in
  // the station at n+2 and in the spine at n+3, and is counted again at n+4,
  // in time for the word sent at n+5. Five entries therefore carry one word
  // per cycle from one link to one tile.
  for (genvar l = 0; l < 2; l++) begin : g_queue
    logic [35:0]   slots [QUEUE_DEPTH];
    logic [CW-1:0] count;
    logic [35:0]   oldest;
    logic          gclk;

    // Shift every entry on a write under one gate, newest in slot 0, and
    // read the oldest at slot count - 1
    tf_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_valid[l]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      slots[0] <= write_data[l];
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        slots[i] <= slots[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + CW'(write_valid[l]) - CW'(pop[l]);
      end
    end

    always_comb begin
      oldest = slots[0];
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        if (count == CW'(i + 1)) begin
          oldest = slots[i];
        end
      end
    end

    assign head[l]     = oldest;
    assign filled[l]   = (count != '0);
    assign head_eoe[l] = filled[l] & head[l][35];
    assign head_hit[l] = filled[l] & !head[l][35];
  end

  // Track the open event
  logic [1:0] grants;
  logic [8:0] hit_count;
  logic       overflow;
  logic       carry_misaligned;
  logic       turn;
  logic       compare_valid;
  logic       compare_same;
  logic       compare_older0;

  logic        open;
  logic        both_eoe;
  logic        take_hit;
  logic        pick1;
  logic        close;
  logic        capped;
  logic        send_hit;
  logic        misaligned_out;
  logic [31:0] close_id;
  logic        out_valid;
  logic [35:0] out_data;

  // Pick a hit, or close the event on two EOE heads
  assign open     = (grants != 2'd0);
  assign both_eoe = head_eoe[0] & head_eoe[1];
  assign take_hit = open & (head_hit[0] | head_hit[1]);
  assign pick1    = head_hit[1] & (!head_hit[0] | turn);
  assign close    = open & both_eoe & compare_valid;
  assign capped   = hit_count[8];
  assign send_hit = take_hit & !capped;

  assign pop[0] = (take_hit & !pick1) | (close & (compare_same | compare_older0));
  assign pop[1] = (take_hit & pick1) | (close & (compare_same | !compare_older0));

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

  // Compare the two EOE heads one cycle ahead of closing, since the
  // serial-number subtraction does not fit beside the queue read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= both_eoe & !pop[0] & !pop[1];
    end
  end

  always_ff @(posedge clk) begin
    compare_same   <= (head[0][31:0] == head[1][31:0]);
    compare_older0 <= head[0][31] ^ head[1][31]
                    ^ less_than({1'b0, head[0][30:0]}, {1'b0, head[1][30:0]});
  end

  assign misaligned_out = !compare_same | carry_misaligned;
  assign close_id       = (compare_same | compare_older0) ? head[0][31:0] : head[1][31:0];

  // Build the tile word
  always_comb begin
    out_valid = send_hit | close;
    if (close) begin
      out_data = {2'b10, overflow, misaligned_out, close_id};
    end else if (pick1) begin
      out_data = head[1];
    end else begin
      out_data = head[0];
    end
  end

  // Count grants, hits and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants           <= 2'd0;
      hit_count        <= '0;
      overflow         <= 1'b0;
      carry_misaligned <= 1'b0;
      turn             <= 1'b0;
    end else begin
      grants <= grants + {1'b0, grant} - {1'b0, close};
      if (close) begin
        hit_count        <= '0;
        overflow         <= 1'b0;
        carry_misaligned <= !compare_same;
      end else if (send_hit) begin
        hit_count <= hit_count + 9'd1;
      end else if (take_hit) begin
        overflow <= 1'b1;
      end
      if (take_hit) begin
        turn <= !pick1;
      end
    end
  end

  // Register the merger output and the row output
  logic        merge_valid;
  logic [35:0] merge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      hin_valid   <= 1'b0;
    end else begin
      merge_valid <= out_valid;
      hin_valid   <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= out_data;
    hin_data   <= merge_data;
  end

  // Report drops and misaligned closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop             <= 1'b0;
      misaligned_close <= 1'b0;
    end else begin
      drop             <= take_hit & capped;
      misaligned_close <= close & misaligned_out;
    end
  end

  assign idle = !filled[0] && !filled[1] && !merge_valid && !hin_valid;

endmodule
