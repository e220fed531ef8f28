// Edge exchange links

module tf_edge_xchg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // peak finder side
  input  logic         xchg_send,
  input  logic [127:0] xchg_edge_n,
  input  logic [127:0] xchg_edge_s,
  input  logic [255:0] xchg_edge_p,
  input  logic [15:0]  xchg_edge_dn,
  input  logic [15:0]  xchg_edge_ds,
  input  logic         xchg_ovf,
  output logic         xchg_tx_done,
  output logic         xchg_rx_full,
  output logic [127:0] xchg_rx_n,
  output logic [127:0] xchg_rx_s,
  output logic [255:0] xchg_rx_p,
  output logic [15:0]  xchg_rx_dn,
  output logic [15:0]  xchg_rx_ds,
  output logic [4:0]   xchg_rx_ovf,
  input  logic         xchg_rx_release,
  output logic         xchg_idle,

  // partner
  output logic         xp_tx_valid,
  output logic         xp_tx_ovf,
  output logic [255:0] xp_tx_data,
  input  logic         xp_tx_ack,
  input  logic         xp_rx_valid,
  input  logic         xp_rx_ovf,
  input  logic [255:0] xp_rx_data,
  output logic         xp_rx_ack,

  // north
  output logic         xn_tx_valid,
  output logic         xn_tx_ovf,
  output logic [127:0] xn_tx_data,
  input  logic         xn_tx_ack,
  input  logic         xn_rx_valid,
  input  logic         xn_rx_ovf,
  input  logic [127:0] xn_rx_data,
  output logic         xn_rx_ack,

  // south
  output logic         xs_tx_valid,
  output logic         xs_tx_ovf,
  output logic [127:0] xs_tx_data,
  input  logic         xs_tx_ack,
  input  logic         xs_rx_valid,
  input  logic         xs_rx_ovf,
  input  logic [127:0] xs_rx_data,
  output logic         xs_rx_ack,

  // north diagonal
  output logic         xdn_tx_valid,
  output logic         xdn_tx_ovf,
  output logic [15:0]  xdn_tx_data,
  input  logic         xdn_tx_ack,
  input  logic         xdn_rx_valid,
  input  logic         xdn_rx_ovf,
  input  logic [15:0]  xdn_rx_data,
  output logic         xdn_rx_ack,

  // south diagonal
  output logic         xds_tx_valid,
  output logic         xds_tx_ovf,
  output logic [15:0]  xds_tx_data,
  input  logic         xds_tx_ack,
  input  logic         xds_rx_valid,
  input  logic         xds_rx_ovf,
  input  logic [15:0]  xds_rx_data,
  output logic         xds_rx_ack
);

  // gather the links in the order {ds, dn, p, s, n}
  localparam int LINKS = 5;
  localparam int BUS = 544;
  localparam int LOW [LINKS] = '{0, 128, 256, 512, 528};
  localparam int WIDTH [LINKS] = '{128, 128, 256, 16, 16};

  logic [BUS-1:0]   send_bus;
  logic [BUS-1:0]   port_bus;
  logic [BUS-1:0]   tx_data;
  logic [BUS-1:0]   rx_data;
  logic [LINKS-1:0] tx_ack;
  logic [LINKS-1:0] rx_valid;
  logic [LINKS-1:0] rx_ovf;
  logic [LINKS-1:0] tx_valid;
  logic [LINKS-1:0] tx_ovf;
  logic [LINKS-1:0] rx_ack;
  logic [LINKS-1:0] ack_seen;
  logic [LINKS-1:0] tx_pending;
  logic [LINKS-1:0] valid_seen;
  logic [LINKS-1:0] ovf_seen;
  logic [LINKS-1:0] rx_held_ovf;
  logic [LINKS-1:0] rx_held;

  assign send_bus = {xchg_edge_ds, xchg_edge_dn, xchg_edge_p, xchg_edge_s, xchg_edge_n};
  assign port_bus = {xds_rx_data, xdn_rx_data, xp_rx_data, xs_rx_data, xn_rx_data};
  assign tx_ack = {xds_tx_ack, xdn_tx_ack, xp_tx_ack, xs_tx_ack, xn_tx_ack};
  assign rx_valid = {xds_rx_valid, xdn_rx_valid, xp_rx_valid, xs_rx_valid, xn_rx_valid};
  assign rx_ovf = {xds_rx_ovf, xdn_rx_ovf, xp_rx_ovf, xs_rx_ovf, xn_rx_ovf};

  // Hold the data to send. All five links load in the same cycle, so they
  // share one gated clock.
  logic tx_clk;

  tf_clock_gate u_tx_gate (
    .clk     (clk),
    .enable  (xchg_send),
    .scan_en (scan_en),
    .gclk    (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data <= send_bus;
    tx_ovf <= {LINKS{xchg_ovf}};
  end

  // hold each link's received data
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic                rx_clk;
    logic [WIDTH[l]-1:0] rx_word;
    logic                rx_word_ovf;

    // Capture the receive data a cycle after the valid pulse. The sender
    // holds them until the ack, so no port bit needs a mux in front of its
    // register.
    tf_clock_gate u_rx_gate (
      .clk     (clk),
      .enable  (valid_seen[l]),
      .scan_en (scan_en),
      .gclk    (rx_clk)
    );

    always_ff @(posedge rx_clk) begin
      rx_word <= port_bus[LOW[l] +: WIDTH[l]];
      rx_word_ovf <= ovf_seen[l];
    end

    assign rx_data[LOW[l] +: WIDTH[l]] = rx_word;
    assign rx_held_ovf[l] = rx_word_ovf;
  end

  // track each handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
      tx_pending <= '0;
      ack_seen <= '0;
      valid_seen <= '0;
      rx_held <= '0;
      rx_ack <= '0;
    end else begin
      tx_valid <= {LINKS{xchg_send}};
      ack_seen <= tx_ack;
      tx_pending <= (tx_pending & ~ack_seen) | {LINKS{xchg_send}};
      valid_seen <= rx_valid;
      rx_held <= (rx_held | valid_seen) & ~{LINKS{xchg_rx_release}};
      rx_ack <= {LINKS{xchg_rx_release}};
    end
  end

  // sample ovf with its valid pulse
  always_ff @(posedge clk) begin
    ovf_seen <= rx_ovf;
  end

  assign xchg_tx_done = ~|tx_pending;
  assign xchg_rx_full = &rx_held;
  assign xchg_idle = ~|tx_pending && ~|rx_held && ~|valid_seen;
  assign xchg_rx_ovf = rx_held_ovf;

  assign {xchg_rx_ds, xchg_rx_dn, xchg_rx_p, xchg_rx_s, xchg_rx_n} = rx_data;

  // drive the ports from their registers
  assign {xds_tx_data, xdn_tx_data, xp_tx_data, xs_tx_data, xn_tx_data} = tx_data;
  assign {xds_tx_valid, xdn_tx_valid, xp_tx_valid, xs_tx_valid, xn_tx_valid} = tx_valid;
  assign {xds_tx_ovf, xdn_tx_ovf, xp_tx_ovf, xs_tx_ovf, xn_tx_ovf} = tx_ovf;
  assign {xds_rx_ack, xdn_rx_ack, xp_rx_ack, xs_rx_ack, xn_rx_ack} = rx_ack;

endmodule
