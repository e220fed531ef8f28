// Lemmas of the interp_sign_a mutant

module interp_sign_a (
  input  logic [3:0]  original__state,
  input  logic [1:0]  original__stream_step,

  input  logic [1:0]  original__u_interp__state,
  input  logic        original__u_interp__input_valid,
  input  logic [1:0]  original__u_interp__column_count,
  input  logic        original__u_interp__done,
  input  logic [2:0]  original__u_interp__step,
  input  logic        original__u_interp__second,
  input  logic [17:0] original__u_interp__north_total,
  input  logic [17:0] original__u_interp__south_total,

  input  logic        original__u_interp__sign_a,
  input  logic        mutant__u_interp__sign_a,

  output logic        holds
);

  // peak finder states
  localparam logic [3:0] STREAM      = 4'd5;
  localparam logic [3:0] INTERPOLATE = 4'd6;
  localparam logic [3:0] FINISH      = 4'd10;

  // interpolator states
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PREPARE = 2'd1;
  localparam logic [1:0] DIVIDE  = 2'd2;

  logic [3:0] state;
  logic [1:0] stream_step;
  logic [1:0] interp_state;
  logic       input_valid;
  logic [1:0] column_count;
  logic       done;
  logic       north_below;
  logic       waiting;
  logic       streaming;
  logic       interpolating;
  logic       dividing;

  assign state = original__state;
  assign stream_step = original__stream_step;
  assign interp_state = original__u_interp__state;
  assign input_valid = original__u_interp__input_valid;
  assign column_count = original__u_interp__column_count;
  assign done = original__u_interp__done;
  assign north_below = original__u_interp__north_total < original__u_interp__south_total;

  // interpolator idle and empty
  assign waiting = interp_state == IDLE && !input_valid && column_count == 2'd0 && !done;

  // The column counter trails the stream step by one cycle, because the
  // interpolator registers column_valid before it counts.
  assign streaming = interp_state == IDLE && !done && stream_step != 2'd3 &&
                     input_valid == (stream_step != 2'd0) &&
                     column_count == (stream_step == 2'd2 ? 2'd1 : 2'd0);

  // last column in, dividing, or done
  assign interpolating =
    (interp_state == IDLE && input_valid && column_count == 2'd2 && !done) ||
    (interp_state inside {PREPARE, DIVIDE} && !input_valid && column_count == 2'd0 && !done) ||
    (interp_state == IDLE && !input_valid && column_count == 2'd0 && done);

  assign dividing = interp_state == DIVIDE;

  // The totals stay put from PREPARE until done, so the original's sign
  // matches them all through DIVIDE. The mutant reloads its sign in every
  // cycle but PREPARE, so it matches from the second DIVIDE cycle on.
  assign holds =
    state <= FINISH &&
    (state != STREAM || streaming) &&
    (state != INTERPOLATE || interpolating) &&
    (state inside {STREAM, INTERPOLATE} || waiting) &&
    (!dividing || original__u_interp__sign_a == north_below) &&
    (!dividing || (original__u_interp__step == 3'd0 && !original__u_interp__second) ||
     mutant__u_interp__sign_a == north_below);

endmodule
