// Core register file and configuration bus master

module tf_cfg_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the crossing
  input  logic             cmd_valid,
  input  logic [15:2]      cmd_addr,
  input  logic             cmd_write,
  input  logic [31:0]      cmd_wdata,
  output logic             resp_valid,
  output logic [31:0]      resp_rdata,
  output logic             resp_error,

  // Settings
  output logic             run,
  output logic [11:0]      time_min,
  output logic [11:0]      time_max,
  output logic [2047:0]    windows,

  // Status
  input  logic [9:0][31:0] counters,
  input  logic [31:0]      status,
  input  logic [1:0][31:0] last_event,
  input  logic             idle,

  // Configuration bus to the tiles
  output logic             bus_valid,
  output logic             bus_write,
  output logic             bus_broadcast,
  output logic [2:0]       bus_tile,
  output logic [10:0]      bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic             reply_ack,
  input  logic [31:0]      reply_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h4E54_4601;
  localparam logic [31:0] WINDOW_RESET = 32'hFFFF_0000;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DECODE,
    ST_TILE,
    ST_RESPOND
  } state_t;

  state_t state;

  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;

  // Capture the access
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && cmd_valid) begin
      addr  <= cmd_addr;
      write <= cmd_write;
      wdata <= cmd_wdata;
    end
  end

  // Decode the address
  logic       is_low;
  logic [5:0] index;
  logic       is_window;
  logic       is_weight;
  logic       is_receptor;
  logic       is_setting;
  logic       is_tile;
  logic       refused;

  assign is_low      = (addr[15:8] == 8'h00);
  assign index       = addr[7:2];
  assign is_window   = (addr[15:8] == 8'h01);
  assign is_weight   = (addr[15:7] == 9'd4);
  assign is_receptor = addr[15];
  assign is_setting  = is_low && (index == 6'd4 || index == 6'd5 || index == 6'd6);
  assign is_tile     = is_receptor || is_weight || is_setting;
  assign refused     = is_receptor && (run || !idle);

  logic [10:0] tile_addr;
  logic [31:0] tile_mask;

  always_comb begin
    if (is_receptor) begin
      tile_addr = {1'b0, addr[11:2]};
      tile_mask = 32'hFFFF_FFFF;
    end else if (is_weight) begin
      tile_addr = {6'b100000, addr[6:2]};
      tile_mask = 32'h0000_00FF;
    end else begin
      tile_addr = 11'h420 + {9'd0, index[1:0]};
      case (index[1:0])
        2'd0:    tile_mask = 32'h0000_FFFF;
        2'd1:    tile_mask = 32'h0000_000F;
        default: tile_mask = 32'h0000_0F0F;
      endcase
    end
  end

  // Select the local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (is_window) begin
      local_rdata = windows[32*index +: 32];
    end else if (is_low) begin
      case (index)
        6'd0:    local_rdata = DESIGN_ID;
        6'd1:    local_rdata = {31'd0, run};
        6'd2:    local_rdata = status;
        6'd3:    local_rdata = {4'd0, time_max, 4'd0, time_min};
        6'd8:    local_rdata = counters[0];
        6'd9:    local_rdata = counters[1];
        6'd10:   local_rdata = counters[2];
        6'd11:   local_rdata = counters[3];
        6'd12:   local_rdata = counters[4];
        6'd13:   local_rdata = counters[5];
        6'd14:   local_rdata = counters[6];
        6'd15:   local_rdata = counters[7];
        6'd16:   local_rdata = counters[8];
        6'd17:   local_rdata = counters[9];
        6'd18:   local_rdata = last_event[0];
        6'd19:   local_rdata = last_event[1];
        default: local_rdata = '0;
      endcase
    end
  end

  // Sequence the access
  logic local_write;

  assign local_write = (state == ST_DECODE) && write && !is_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= ST_IDLE;
      bus_valid  <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      bus_valid  <= 1'b0;
      resp_valid <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (cmd_valid) begin
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          if (is_tile && !refused) begin
            bus_valid <= 1'b1;
            state     <= ST_TILE;
          end else begin
            resp_valid <= 1'b1;
            state      <= ST_RESPOND;
          end
        end
        ST_TILE: begin
          if (reply_ack) begin
            resp_valid <= 1'b1;
            state      <= ST_RESPOND;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Return the response
  always_ff @(posedge clk) begin
    if (state == ST_DECODE) begin
      resp_rdata <= (write || refused) ? 32'd0 : local_rdata;
      resp_error <= refused;
    end else if (state == ST_TILE && reply_ack) begin
      resp_rdata <= write ? 32'd0 : (reply_rdata & tile_mask);
    end
  end

  // Drive the bus fields from the held access, which stays unchanged until
  // the response, so that bus_valid alone needs a register. Settings and
  // weights are written into every tile and read from tile 0.
  assign bus_write     = write;
  assign bus_broadcast = write && !is_receptor;
  assign bus_tile      = is_receptor ? addr[14:12] : 3'd0;
  assign bus_addr      = tile_addr;
  assign bus_wdata     = wdata;

  // Update the run bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (local_write && is_low && index == 6'd1) begin
      run <= wdata[0];
    end
  end

  // Clock the time window only on a write or reset
  logic time_gclk;

  tf_clock_gate u_time_gate (
    .clk     (clk),
    .enable  (!rst_n || (local_write && is_low && index == 6'd3)),
    .scan_en (scan_en),
    .gclk    (time_gclk)
  );

  always_ff @(posedge time_gclk) begin
    if (!rst_n) begin
      time_min <= 12'h000;
      time_max <= 12'hFFF;
    end else begin
      time_min <= wdata[11:0];
      time_max <= wdata[27:16];
    end
  end

  // Gate each tile window register. The reset value is loaded through the
  // shared write data, so the registers need no reset logic of their own.
  logic [31:0] window_load;

  assign window_load = rst_n ? wdata : WINDOW_RESET;

  for (genvar i = 0; i < 64; i++) begin : g_window
    logic gclk;

    tf_clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || (local_write && is_window && index == 6'(i))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [31:0] value;

    always_ff @(posedge gclk) begin
      value <= window_load;
    end

    assign windows[32*i +: 32] = value;
  end

endmodule
