// Receptor memory

module tf_receptor_mem #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // engine reads
  input  logic                  read_a,
  input  logic                  read_b,
  input  logic [5:0]            read_addr,
  input  logic                  lane_half,
  output logic [32*LANES-1:0]   receptor,

  // configuration access
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FETCH,
    MERGE,
    WRITE
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [3:0]    access_row;
  logic [31:0]   access_wdata;

  // SRAM A holds rows 8 to 15, SRAM B rows 0 to 7
  logic [5:0]    addr_a;
  logic [5:0]    addr_b;
  logic          ce_a;
  logic          ce_b;
  logic          we_a;
  logic          we_b;
  logic          fetch_a;
  logic          fetch_b;
  logic          fetch_clk_a;
  logic          fetch_clk_b;
  logic [255:0]  sram_rdata_a;
  logic [255:0]  sram_rdata_b;
  logic [255:0]  rdata_a;
  logic [255:0]  rdata_b;
  logic [255:0]  merged;
  logic [255:0]  access_word;

  // step through a configuration access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= IDLE;
    end else begin
      case (access_state)
        IDLE:    access_state <= cfg_req ? READ : IDLE;
        READ:    access_state <= FETCH;
        FETCH:   access_state <= MERGE;
        MERGE:   access_state <= access_write ? WRITE : IDLE;
        default: access_state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == IDLE && cfg_req) begin
      access_write <= cfg_write;
      access_row   <= cfg_addr[6:3];
      access_wdata <= cfg_wdata;
    end
  end

  assign cfg_done = (access_state == MERGE && !access_write) || access_state == WRITE;

  // address and enables beside each SRAM
  always_ff @(posedge clk) begin
    if (access_state == IDLE && cfg_req) begin
      addr_a <= {cfg_addr[9:7], cfg_addr[2:0]};
      addr_b <= {cfg_addr[9:7], cfg_addr[2:0]};
    end else if (access_state == IDLE) begin
      addr_a <= read_addr;
      addr_b <= read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a <= 1'b0;
      ce_b <= 1'b0;
      we_a <= 1'b0;
      we_b <= 1'b0;
    end else if (access_state == IDLE && cfg_req) begin
      ce_a <= cfg_addr[6];
      ce_b <= !cfg_addr[6];
      we_a <= 1'b0;
      we_b <= 1'b0;
    end else if (access_state == MERGE && access_write) begin
      ce_a <= access_row[3];
      ce_b <= !access_row[3];
      we_a <= access_row[3];
      we_b <= !access_row[3];
    end else if (access_state == IDLE) begin
      ce_a <= read_a;
      ce_b <= read_b;
      we_a <= 1'b0;
      we_b <= 1'b0;
    end else begin
      ce_a <= 1'b0;
      ce_b <= 1'b0;
      we_a <= 1'b0;
      we_b <= 1'b0;
    end
  end

  // replace one receptor in the word read before
  assign access_word = access_row[3] ? rdata_a : rdata_b;

  for (genvar r = 0; r < 8; r++) begin : g_merge
    assign merged[32*r+:32] = (access_row[2:0] == r[2:0]) ? access_wdata : access_word[32*r+:32];
  end

  tf_sram_receptor u_sram_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (merged),
    .rdata (sram_rdata_a)
  );

  tf_sram_receptor u_sram_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (merged),
    .rdata (sram_rdata_b)
  );

  // register read data beside the pins, only after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_a <= 1'b0;
      fetch_b <= 1'b0;
    end else begin
      fetch_a <= ce_a && !we_a;
      fetch_b <= ce_b && !we_b;
    end
  end

  tf_clock_gate u_gate_a (
    .clk     (clk),
    .enable  (fetch_a),
    .scan_en (scan_en),
    .gclk    (fetch_clk_a)
  );

  tf_clock_gate u_gate_b (
    .clk     (clk),
    .enable  (fetch_b),
    .scan_en (scan_en),
    .gclk    (fetch_clk_b)
  );

  always_ff @(posedge fetch_clk_a) begin
    rdata_a <= sram_rdata_a;
  end

  always_ff @(posedge fetch_clk_b) begin
    rdata_b <= sram_rdata_b;
  end

  assign cfg_rdata = access_word[32*access_row[2:0]+:32];

  // lane receptors
  if (LANES == 16) begin : g_sixteen
    assign receptor = {rdata_a, rdata_b};
  end else begin : g_eight
    assign receptor = lane_half ? rdata_a : rdata_b;
  end

endmodule
