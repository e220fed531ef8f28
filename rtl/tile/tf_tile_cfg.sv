// Tile settings and configuration access

module tf_tile_cfg (
  input  logic         clk,
  input  logic         rst_n,

  // configuration port
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // settings
  output logic [255:0] weight_table,
  output logic [15:0]  threshold,
  output logic [3:0]   dist_shift,
  output logic [3:0]   ip_lo,
  output logic [3:0]   ip_hi,

  // receptor access
  output logic         receptor_req,
  output logic         receptor_write,
  output logic [9:0]   receptor_addr,
  output logic [31:0]  receptor_wdata,
  input  logic         receptor_done,
  input  logic [31:0]  receptor_rdata
);

  logic        port_valid;
  logic        port_write;
  logic [10:0] port_addr;
  logic [31:0] port_wdata;
  logic        is_weight;
  logic        is_register;
  logic        register_write;
  logic [31:0] register_rdata;

  // capture the port
  always_ff @(posedge clk) begin
    port_valid <= cfg_valid;
    port_write <= cfg_write;
    port_addr  <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  // decode the address
  assign is_weight      = port_addr[10:5] == 6'b100000;
  assign is_register    = port_addr[10];
  assign register_write = port_valid && port_write && is_register;

  assign receptor_req   = port_valid && !port_addr[10];
  assign receptor_write = port_write;
  assign receptor_addr  = port_addr[9:0];
  assign receptor_wdata = port_wdata;

  // write the weights
  for (genvar i = 0; i < 32; i++) begin : g_weight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight_table[8*i+:8] <= 8'd0;
      end else if (register_write && is_weight && port_addr[4:0] == i[4:0]) begin
        weight_table[8*i+:8] <= port_wdata[7:0];
      end
    end
  end

  // write threshold, shift and IP band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold  <= 16'h0100;
      dist_shift <= 4'd0;
      ip_lo      <= 4'd0;
      ip_hi      <= 4'd15;
    end else if (register_write) begin
      case (port_addr)
        11'h420: threshold <= port_wdata[15:0];
        11'h421: dist_shift <= port_wdata[3:0];
        11'h422: begin
          ip_lo <= port_wdata[3:0];
          ip_hi <= port_wdata[11:8];
        end
        default: ;
      endcase
    end
  end

  // read back
  always_comb begin
    register_rdata = 32'd0;
    if (is_weight) begin
      register_rdata[7:0] = weight_table[8*port_addr[4:0]+:8];
    end else begin
      case (port_addr)
        11'h420: register_rdata[15:0] = threshold;
        11'h421: register_rdata[3:0] = dist_shift;
        11'h422: register_rdata = {20'd0, ip_hi, 4'd0, ip_lo};
        default: ;
      endcase
    end
  end

  // acknowledge every access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= (port_valid && is_register) || receptor_done;
    end
  end

  always_ff @(posedge clk) begin
    if (receptor_done) begin
      cfg_rdata <= receptor_rdata;
    end else if (port_valid && is_register) begin
      cfg_rdata <= register_rdata;
    end
  end

endmodule
