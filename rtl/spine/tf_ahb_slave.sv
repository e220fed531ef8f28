// AHB-Lite register slave

module tf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Crossing
  output logic        start,
  output logic [15:2] start_addr,
  output logic        start_write,
  output logic [31:0] start_wdata,
  input  logic        ready,
  input  logic        core_up,
  input  logic        finish,
  input  logic        abandon,
  input  logic [31:0] rdata,
  input  logic        error
);

  typedef enum logic [1:0] {
    ST_READY,
    ST_DATA,
    ST_WAIT,
    ST_ERROR
  } state_t;

  state_t state;

  logic       transfer;
  logic [5:0] index;
  logic       mapped;
  logic       bad;

  assign transfer = hsel && hready && htrans[1];

  // Check the address map
  assign index = haddr[7:2];

  always_comb begin
    if (haddr[15]) begin
      mapped = 1'b1;
    end else if (haddr[14:8] == 7'h00) begin
      mapped = (index <= 6'd6) || (index >= 6'd8 && index <= 6'd19);
    end else if (haddr[14:8] == 7'h01) begin
      mapped = 1'b1;
    end else begin
      mapped = (haddr[14:7] == 8'd4);
    end
  end

  assign bad = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped;

  // Start the access in the data phase, where the master holds hwdata
  assign start       = (state == ST_DATA) && core_up && ready;
  assign start_wdata = hwdata;

  // Capture the address phase
  always_ff @(posedge hclk) begin
    if (state == ST_READY && transfer) begin
      start_addr  <= haddr[15:2];
      start_write <= hwrite;
    end
  end

  // Sequence the transfer. An ERROR takes two cycles, the first with
  // hreadyout low.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= ST_READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        ST_READY: begin
          if (transfer && (bad || !core_up)) begin
            state     <= ST_ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (transfer) begin
            state     <= ST_DATA;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        ST_DATA: begin
          if (!core_up) begin
            state <= ST_ERROR;
            hresp <= 1'b1;
          end else if (ready) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (abandon || (finish && error)) begin
            state <= ST_ERROR;
            hresp <= 1'b1;
          end else if (finish) begin
            state     <= ST_READY;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state     <= ST_READY;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Return the read data
  always_ff @(posedge hclk) begin
    if (state == ST_WAIT && finish) begin
      hrdata <= rdata;
    end
  end

endmodule
