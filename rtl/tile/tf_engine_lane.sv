// Engine lane

module tf_engine_lane #(
  parameter int SLOTS     = 8,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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

  logic [16:0] u_minus_r;
  logic [15:0] r_minus_u;
  logic [16:0] v_minus_r;
  logic [15:0] r_minus_v;
  logic [15:0] du;
  logic [15:0] dv;
  logic [15:0] high_mask;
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

  // distances
  assign u_minus_r = {1'b0, hit_u} - {1'b0, receptor[31:16]};
  assign r_minus_u = receptor[31:16] - hit_u;
  assign v_minus_r = {1'b0, hit_v} - {1'b0, receptor[15:0]};
  assign r_minus_v = receptor[15:0] - hit_v;

  always_ff @(posedge clk) begin
    du <= u_minus_r[16] ? r_minus_u : u_minus_r[15:0];
    dv <= v_minus_r[16] ? r_minus_v : v_minus_r[15:0];
  end

  // shift and saturate to 7
  assign high_mask = 16'hFFFF << ({1'b0, dist_shift} + 5'd3);

  always_ff @(posedge clk) begin
    qu <= ((du & high_mask) != 16'd0) ? 3'd7 : 3'(du >> dist_shift);
    qv <= ((dv & high_mask) != 16'd0) ? 3'd7 : 3'(dv >> dist_shift);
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

  // Each cell is written one cycle in SLOTS, so it runs on its own gated
  // clock. The gate also opens in reset, and the shared write data then
  // clears the cell.
  for (genvar k = 0; k < SLOTS; k++) begin : g_cell
    logic        cell_enable;
    logic        cell_clk;
    logic [15:0] response;
    logic [7:0]  flags;

    assign cell_enable = !rst_n || acc_select[k];

    tf_clock_gate u_gate (
      .clk     (clk),
      .enable  (cell_enable),
      .scan_en (scan_en),
      .gclk    (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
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
