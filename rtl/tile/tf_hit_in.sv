// Tile hit input and bank grants

module tf_hit_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hin_valid,
  input  logic [35:0] hin_data,
  output logic        hin_grant,

  output logic        word_valid,
  output logic [35:0] word_data,
  input  logic        bank_freed
);

  logic [1:0] grants_owed;
  logic       grant_send;

  // capture the port word
  always_ff @(posedge clk) begin
    word_valid <= hin_valid;
    word_data  <= hin_data;
  end

  // Both banks are owed after reset. Pulses are kept one low cycle apart so
  // that the receiver never sees two grants as one long pulse.
  assign grant_send = (grants_owed != 2'd0) && !hin_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants_owed <= 2'd2;
      hin_grant   <= 1'b0;
    end else begin
      grants_owed <= grants_owed + {1'b0, bank_freed} - {1'b0, grant_send};
      hin_grant   <= grant_send;
    end
  end

endmodule
