// Engine lane

module tf_engine_lane #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // accumulator clocks, one for each slot
  input  logic [SLOTS-1:0]     slot_clk,

  // settings
  input  logic [3:0]           dist_shift,
  input  logic [255:0]         weight_table,

  // slot inputs
  input  logic [31:0]          receptor,
  input  logic [15:0]          hit_u,
  input  logic [15:0]          hit_v,
  input  logic                 slot_valid,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 slot_weighted,
  input  logic                 slot_last,
  input  logic [2:0]           slot_layer,

  // final values
  output logic [15:0]          snap_resp,
  output logic [7:0]           snap_flags
);

  logic [16:0] du;
  logic [16:0] dv;
  logic [15:0] high_mask;
  logic [15:0] low_mask;
  logic [2:0]  qu;
  logic [2:0]  qv;
  logic [6:0]  distance;
  logic [4:0]  index;
  logic [7:0]  weight;

  logic [SLOTS-1:0]       acc_select;
  logic                   acc_valid;
  logic                   acc_last;
  logic [2:0]             acc_layer;
  logic [SLOTS-1:0][15:0] cell_response;
  logic [SLOTS-1:0][7:0]  cell_flags;
  logic [15:0]            response_now;
  logic [7:0]             flags_now;
  logic [16:0]            response_sum;
  logic [15:0]            response_next;
  logic [7:0]             flags_next;
  logic [15:0]            response_write;
  logic [7:0]             flags_write;

  function automatic logic [5:0] square(input logic [2:0] q);
    return {3'd0, q} * {3'd0, q};
  endfunction

  // For a negative difference d, |d| = ~d + 1, and (~d + 1) >> s is
  // (~d >> s) + 1 exactly when the low s bits of d are zero. This keeps
  // the absolute value out of the subtract stage.
  function automatic logic [2:0] quantize(input logic [16:0] difference,
                                          input logic [3:0]  shift,
                                          input logic [15:0] high,
                                          input logic [15:0] low);
    logic [15:0] magnitude;
    logic        carry;
    logic [2:0]  part;
    logic        over;

    magnitude = difference[16] ? ~difference[15:0] : difference[15:0];
    carry     = difference[16] && ((difference[15:0] & low) == 16'd0);
    part      = 3'(magnitude >> shift);
    over      = ((magnitude & high) != 16'd0) || (part == 3'd7 && carry);
    return over ? 3'd7 : part + {2'd0, carry};
  endfunction

  // Subtract in two halves, the upper one for both borrows, to halve the
  // carry chain behind the long receptor wires.
  function automatic logic [16:0] difference(input logic [15:0] a, input logic [15:0] b);
    logic [8:0] low;
    logic [8:0] high;
    logic [8:0] high_borrow;

    low         = {1'b0, a[7:0]} - {1'b0, b[7:0]};
    high        = {1'b0, a[15:8]} - {1'b0, b[15:8]};
    high_borrow = {1'b0, a[15:8]} + {1'b1, ~b[15:8]};
    return {low[8] ? high_borrow : high, low[7:0]};
  endfunction

  // subtract the receptor
  always_ff @(posedge clk) begin
    du <= difference(hit_u, receptor[31:16]);
    dv <= difference(hit_v, receptor[15:0]);
  end

  // shift and saturate to 7
  assign high_mask = 16'hFFFF << ({1'b0, dist_shift} + 5'd3);
  assign low_mask  = ~(16'hFFFF << dist_shift);

  always_ff @(posedge clk) begin
    qu <= quantize(du, dist_shift, high_mask, low_mask);
    qv <= quantize(dv, dist_shift, high_mask, low_mask);
  end

  // squared distance, clamped to 31
  assign distance = {1'b0, square(qu)} + {1'b0, square(qv)};

  always_ff @(posedge clk) begin
    index <= (distance > 7'd31) ? 5'd31 : distance[4:0];
  end

  // weight lookup, with a local copy of the slot controls
  always_ff @(posedge clk) begin
    weight <= slot_weighted ? weight_table[8*index+:8] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid  <= 1'b0;
      acc_select <= '0;
    end else begin
      acc_valid  <= slot_valid;
      acc_select <= slot_valid ? SLOTS'(1) << slot : '0;
    end
  end

  always_ff @(posedge clk) begin
    acc_last  <= slot_last;
    acc_layer <= slot_layer;
  end

  // accumulate with saturation
  always_comb begin
    response_now = '0;
    flags_now    = '0;
    for (int k = 0; k < SLOTS; k++) begin
      response_now = response_now | (acc_select[k] ? cell_response[k] : 16'd0);
      flags_now    = flags_now | (acc_select[k] ? cell_flags[k] : 8'd0);
    end
  end

  assign response_sum   = {1'b0, response_now} + {9'd0, weight};
  assign response_next  = response_sum[16] ? 16'hFFFF : response_sum[15:0];
  assign flags_next     = flags_now | ({7'd0, weight != 8'd0} << acc_layer);
  assign response_write = (!rst_n || acc_last) ? 16'd0 : response_next;
  assign flags_write    = (!rst_n || acc_last) ? 8'd0 : flags_next;

  // Each cell is written one cycle in SLOTS. The tile gates its clock once
  // for that slot of every lane, and also opens it in reset, when the write
  // data clear the cell.
  for (genvar k = 0; k < SLOTS; k++) begin : g_cell
    logic [15:0] response;
    logic [7:0]  flags;

    always_ff @(posedge slot_clk[k]) begin
      response <= response_write;
      flags    <= flags_write;
    end

    assign cell_response[k] = response;
    assign cell_flags[k]    = flags;
  end

  // hand the final value to the copy
  always_ff @(posedge clk) begin
    if (acc_valid && acc_last) begin
      snap_resp  <= response_next;
      snap_flags <= flags_next;
    end
  end

endmodule
