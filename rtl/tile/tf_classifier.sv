// Track classifier

module tf_classifier (
  input  logic [7:5] flags,
  input  logic [3:0] ip_bin,
  input  logic [3:0] ip_lo,
  input  logic [3:0] ip_hi,
  output logic       disappearing,
  output logic       displaced
);

  assign disappearing = ~|flags[7:5];
  assign displaced = (ip_bin < ip_lo) | (ip_bin > ip_hi);

endmodule
