// Counters and status

module tf_status (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [1:0]      hit_accepted,
  input  logic [1:0]      eoe_accepted,
  input  logic [1:0]      time_drop,
  input  logic [1:0]      unrouted,
  input  logic [7:0]      overflow_drop,
  input  logic            misaligned,
  input  logic [1:0]      events_out,

  input  logic            run,
  input  logic [1:0]      stopped,
  input  logic            hub_idle,
  input  logic            spine_idle,
  input  logic [7:0]      tile_idle,

  output logic [9:0][31:0] counters,
  output logic [31:0]     status,
  output logic            idle
);

  // Add up the increments, in register order
  logic [9:0][3:0] increment;
  logic [3:0]      drops;

  always_comb begin
    drops = '0;
    for (int k = 0; k < 8; k++) begin
      drops = drops + {3'd0, overflow_drop[k]};
    end
  end

  assign increment[0] = {3'd0, hit_accepted[0]};
  assign increment[1] = {3'd0, hit_accepted[1]};
  assign increment[2] = {3'd0, eoe_accepted[0]};
  assign increment[3] = {3'd0, eoe_accepted[1]};
  assign increment[4] = {2'd0, 2'(time_drop[0]) + 2'(time_drop[1])};
  assign increment[5] = {2'd0, 2'(unrouted[0]) + 2'(unrouted[1])};
  assign increment[6] = drops;
  assign increment[7] = {3'd0, misaligned};
  assign increment[8] = {3'd0, events_out[0]};
  assign increment[9] = {3'd0, events_out[1]};

  // Clock the counters together, only when one moves or on reset. A counter
  // that does not move adds 0.
  logic counter_gclk;

  tf_clock_gate u_counter_gate (
    .clk     (clk),
    .enable  (!rst_n || (increment != '0)),
    .scan_en (scan_en),
    .gclk    (counter_gclk)
  );

  always_ff @(posedge counter_gclk) begin
    for (int i = 0; i < 10; i++) begin
      if (!rst_n) begin
        counters[i] <= '0;
      end else begin
        counters[i] <= counters[i] + {28'd0, increment[i]};
      end
    end
  end

  // Report idle once the whole array has been empty for 16 cycles. The
  // idle levels arrive with different delays, so a word moving between
  // two places can be missed for a few cycles.
  logic       empty;
  logic [3:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty  <= 1'b0;
      settle <= '0;
      idle   <= 1'b0;
    end else begin
      empty <= hub_idle && spine_idle && (&tile_idle);
      if (!empty) begin
        settle <= '0;
      end else if (settle != 4'd15) begin
        settle <= settle + 4'd1;
      end
      idle <= empty && (settle == 4'd15);
    end
  end

  // Assemble STATUS
  assign status = {16'd0, tile_idle, 6'd0, !run && (&stopped), idle};

endmodule
