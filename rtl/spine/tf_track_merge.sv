// Track chain stage of one column

module tf_track_merge #(
  parameter bit UPSTREAM     = 1'b1,
  parameter int TILE_DEPTH   = 2,
  parameter int UP_DEPTH     = 2,
  parameter int DOWN_CREDITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tile_valid,
  input  logic [63:0] tile_data,
  output logic        tile_credit,

  input  logic        up_valid,
  input  logic [63:0] up_data,
  output logic        up_credit,

  output logic        down_valid,
  output logic [63:0] down_data,
  input  logic        down_credit,

  output logic        idle
);

  logic [1:0]  write_valid;
  logic [63:0] write_data [2];
  logic [63:0] head [2];
  logic [1:0]  filled;
  logic [1:0]  pop;

  assign write_valid[0] = tile_valid;
  assign write_valid[1] = up_valid & UPSTREAM;
  assign write_data[0]  = tile_data;
  assign write_data[1]  = up_data;

  // Queue the tile words (0) and the upstream words (1). The tile queue has
  // a place for each of the tile's credits. The last row has no upstream.
  for (genvar q = 0; q < 2; q++) begin : g_queue
    localparam int DEPTH = (q == 0) ? TILE_DEPTH : UP_DEPTH;
    localparam int CW    = $clog2(DEPTH + 1);

    if (q == 0 || UPSTREAM) begin : g_used
      logic [63:0]   slots [DEPTH];
      logic [CW-1:0] count;
      logic [63:0]   oldest;
      logic          gclk;

      // Shift every entry on a write under one gate, newest in slot 0
      tf_clock_gate u_gate (
        .clk     (clk),
        .enable  (write_valid[q]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        slots[0] <= write_data[q];
        for (int i = 1; i < DEPTH; i++) begin
          slots[i] <= slots[i-1];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= count + CW'(write_valid[q]) - CW'(pop[q]);
        end
      end

      always_comb begin
        oldest = slots[0];
        for (int i = 1; i < DEPTH; i++) begin
          if (count == CW'(i + 1)) begin
            oldest = slots[i];
          end
        end
      end

      assign head[q]   = oldest;
      assign filled[q] = (count != '0);
    end else begin : g_unused
      assign head[q]   = '0;
      assign filled[q] = 1'b0;
    end
  end

  // Forward tracks from either side, close the event on both markers
  localparam int KW = $clog2(DOWN_CREDITS + 1);

  logic [KW-1:0] credits;
  logic          turn;
  logic          tile_track;
  logic          tile_marker;
  logic          up_track;
  logic          up_marker;
  logic          can_send;
  logic          take_track;
  logic          pick_up;
  logic          close;
  logic          send;
  logic [63:0]   marker;
  logic [63:0]   word;

  assign tile_track  = filled[0] & !head[0][63];
  assign tile_marker = filled[0] & head[0][63];
  assign up_track    = UPSTREAM & filled[1] & !head[1][63];
  assign up_marker   = !UPSTREAM | (filled[1] & head[1][63]);

  assign can_send   = (credits != '0);
  assign take_track = can_send & (tile_track | up_track);
  assign pick_up    = up_track & (!tile_track | turn);
  assign close      = can_send & tile_marker & up_marker;
  assign send       = take_track | close;

  assign pop[0] = (take_track & !pick_up) | close;
  assign pop[1] = UPSTREAM & ((take_track & pick_up) | close);

  // Merge the two markers
  always_comb begin
    marker        = '0;
    marker[63]    = 1'b1;
    marker[31:0]  = head[0][31:0];
    marker[55:48] = head[0][55:48];
    marker[43:40] = head[0][43:40];
    marker[32]    = head[0][32];
    if (UPSTREAM) begin
      marker[55:48] = head[0][55:48] + head[1][55:48];
      marker[43:40] = head[0][43:40] | head[1][43:40];
      marker[32]    = head[0][32] | head[1][32];
    end
  end

  assign word = close ? marker : (pick_up ? head[1] : head[0]);

  // Register the output and return the credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= KW'(DOWN_CREDITS);
      turn        <= 1'b0;
      down_valid  <= 1'b0;
      tile_credit <= 1'b0;
      up_credit   <= 1'b0;
    end else begin
      credits     <= credits - KW'(send) + KW'(down_credit);
      down_valid  <= send;
      tile_credit <= pop[0];
      up_credit   <= pop[1];
      if (take_track) begin
        turn <= !pick_up;
      end
    end
  end

  always_ff @(posedge clk) begin
    down_data <= word;
  end

  assign idle = !filled[0] && !filled[1] && !down_valid;

endmodule
