// Time and tile window match

module tf_window_match (
  input  logic [47:0]   word,
  input  logic [7:0]    layer,
  input  logic [11:0]   time_min,
  input  logic [11:0]   time_max,
  input  logic [2047:0] windows,
  output logic          is_eoe,
  output logic          time_pass,
  output logic [7:0]    mask
);

  logic [15:0] u;
  logic [11:0] stamp;
  logic [7:0]  in_window;

  assign is_eoe = word[47];
  assign u      = word[43:28];
  assign stamp  = word[11:0];

  // Check the time window
  assign time_pass = (stamp >= time_min) && (stamp <= time_max);

  // Compare u with the window of each tile for this layer
  for (genvar k = 0; k < 8; k++) begin : g_tile
    logic [7:0][31:0] choices;
    logic [7:0][31:0] chosen;
    logic [31:0]      window;

    assign choices = windows[256*k +: 256];

    for (genvar i = 0; i < 8; i++) begin : g_layer
      assign chosen[i] = choices[i] & {32{layer[i]}};
    end

    assign window = chosen[0] | chosen[1] | chosen[2] | chosen[3]
                  | chosen[4] | chosen[5] | chosen[6] | chosen[7];

    assign in_window[k] = (u >= window[15:0]) && (u <= window[31:16]);
  end

  assign mask = is_eoe ? 8'hFF : (time_pass ? in_window : 8'h00);

endmodule
