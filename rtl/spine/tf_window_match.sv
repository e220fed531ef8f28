// Time and tile window match

module tf_window_match (
  input  logic [47:0]      word,
  input  logic [7:0][2:0]  layer,
  input  logic [11:0]      time_min,
  input  logic [11:0]      time_max,
  input  logic [2047:0]    windows,
  output logic             in_time,
  output logic [7:0]       mask
);

  // Compare as 4-bit groups, which synthesis keeps shallower than a plain
  // comparison
  function automatic logic at_least(logic [15:0] a, logic [15:0] b);
    logic [3:0] greater;
    logic [3:0] equal;
    for (int g = 0; g < 4; g++) begin
      greater[g] = a[4*g +: 4] > b[4*g +: 4];
      equal[g]   = a[4*g +: 4] == b[4*g +: 4];
    end
    return greater[3] | (equal[3] & (greater[2] | (equal[2] & (greater[1]
         | (equal[1] & (greater[0] | equal[0]))))));
  endfunction

  logic        is_eoe;
  logic [15:0] u;
  logic [11:0] stamp;
  logic [7:0]  in_window;

  assign is_eoe = word[47];
  assign u      = word[43:28];
  assign stamp  = word[11:0];

  // Check the time window
  assign in_time = at_least({4'd0, stamp}, {4'd0, time_min})
                && at_least({4'd0, time_max}, {4'd0, stamp});

  // Compare u with the window of each tile for this layer. Each tile selects
  // with its own copy of the layer, which keeps the select fan-out at 256
  // table bits for each copy.
  for (genvar k = 0; k < 8; k++) begin : g_tile
    logic [7:0][31:0] choices;
    logic [31:0]      window;

    assign choices = windows[256*k +: 256];
    assign window  = choices[layer[k]];

    assign in_window[k] = at_least(u, window[15:0]) && at_least(window[31:16], u);
  end

  assign mask = is_eoe ? 8'hFF : (in_time ? in_window : 8'h00);

endmodule
