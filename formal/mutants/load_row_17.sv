// Lemmas of the load_row_17 mutant

module load_row_17 (
  input  logic [3:0]   original__state,
  input  logic [7:0]   original__peaks_left,
  input  logic         original__u_interp__input_valid,

  input  logic [4:0]   original__north_index,
  input  logic [4:0]   mutant__north_index,
  input  logic [4:0]   original__read_index,
  input  logic [4:0]   mutant__read_index,

  input  logic [143:0] original__north_cells,
  input  logic [143:0] mutant__north_cells,
  input  logic         original__north_row_ovf,
  input  logic         mutant__north_row_ovf,
  input  logic         original__north_column_ovf,
  input  logic         mutant__north_column_ovf,
  input  logic [143:0] original__middle_cells,
  input  logic [143:0] mutant__middle_cells,
  input  logic         original__middle_row_ovf,
  input  logic         mutant__middle_row_ovf,
  input  logic         original__middle_column_ovf,
  input  logic         mutant__middle_column_ovf,
  input  logic [143:0] original__south_cells,
  input  logic [143:0] mutant__south_cells,
  input  logic         original__south_row_ovf,
  input  logic         mutant__south_row_ovf,
  input  logic         original__south_column_ovf,
  input  logic         mutant__south_column_ovf,

  input  logic [7:0]   original__last_v,
  input  logic [7:0]   mutant__last_v,
  input  logic [7:0]   original__last_dr,
  input  logic [7:0]   mutant__last_dr,
  input  logic [7:0]   original__last_dl,
  input  logic [7:0]   mutant__last_dl,

  input  logic [17:0]  original__u_interp__column_sum,
  input  logic [17:0]  mutant__u_interp__column_sum,
  input  logic [15:0]  original__u_interp__south_cell,
  input  logic [15:0]  mutant__u_interp__south_cell,
  input  logic [15:0]  original__u_interp__north_cell,
  input  logic [15:0]  mutant__u_interp__north_cell,

  output logic         holds
);

  // peak finder states
  localparam logic [3:0] IDLE        = 4'd0;
  localparam logic [3:0] WAIT_EDGES  = 4'd1;
  localparam logic [3:0] LOAD        = 4'd2;
  localparam logic [3:0] EVALUATE    = 4'd3;
  localparam logic [3:0] SELECT      = 4'd4;
  localparam logic [3:0] STREAM      = 4'd5;
  localparam logic [3:0] INTERPOLATE = 4'd6;
  localparam logic [3:0] EMIT        = 4'd7;
  localparam logic [3:0] MARK        = 4'd8;
  localparam logic [3:0] MARK_WAIT   = 4'd9;
  localparam logic [3:0] FINISH      = 4'd10;

  logic [3:0] state;
  logic [4:0] north_index;
  logic       scanning;
  logic       streaming;
  logic       after_event;
  logic       north_same;
  logic       middle_same;
  logic       south_same;
  logic       last_same;
  logic       column_same;

  assign state = original__state;
  assign north_index = original__north_index;

  // window in use, and a peak in flight
  assign scanning = state inside {EVALUATE, SELECT, STREAM, INTERPOLATE, EMIT};
  assign streaming = state inside {STREAM, INTERPOLATE, EMIT} || (state == SELECT && original__peaks_left != 8'd0);

  // The extra load at index 17 leaves the indices apart from the mark of
  // the event until the next load, since IDLE clears only the read index.
  assign after_event = state inside {MARK, MARK_WAIT, FINISH, IDLE};

  // pairs of window rows
  assign north_same = original__north_cells == mutant__north_cells &&
                      original__north_row_ovf == mutant__north_row_ovf &&
                      original__north_column_ovf == mutant__north_column_ovf;
  assign middle_same = original__middle_cells == mutant__middle_cells &&
                       original__middle_row_ovf == mutant__middle_row_ovf &&
                       original__middle_column_ovf == mutant__middle_column_ovf;
  assign south_same = original__south_cells == mutant__south_cells &&
                      original__south_row_ovf == mutant__south_row_ovf &&
                      original__south_column_ovf == mutant__south_column_ovf;
  assign last_same = original__last_v == mutant__last_v && original__last_dr == mutant__last_dr &&
                     original__last_dl == mutant__last_dl;
  assign column_same = original__u_interp__column_sum == mutant__u_interp__column_sum &&
                       original__u_interp__south_cell == mutant__u_interp__south_cell &&
                       original__u_interp__north_cell == mutant__u_interp__north_cell;

  // Each load from LOAD on shifts in equal rows, so the rows that the
  // current index has passed are equal, and a peak needs index 2 or more.
  // The read index runs one ahead of the north index while scanning.
  assign holds =
    (original__north_index == mutant__north_index || after_event || state inside {WAIT_EDGES, LOAD}) &&
    (original__read_index == mutant__read_index || after_event) &&
    (!scanning || north_same) &&
    (!scanning || north_index < 5'd1 || middle_same) &&
    (!scanning || north_index < 5'd2 || south_same) &&
    (!(state inside {WAIT_EDGES, LOAD}) || original__read_index == 5'd0) &&
    (!scanning || original__read_index == north_index + 5'd1) &&
    (!streaming || north_index >= 5'd2) &&
    (!(state inside {SELECT, STREAM, INTERPOLATE, EMIT}) || north_index < 5'd1 || last_same) &&
    (state != EVALUATE || north_index < 5'd2 || last_same) &&
    (!original__u_interp__input_valid || column_same);

endmodule
