// Peak interpolator

module tf_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        side,
  input  logic        column_valid,
  input  logic [15:0] column_south,
  input  logic [15:0] column_center,
  input  logic [15:0] column_north,
  output logic        done,
  output logic [6:0]  offset_a,
  output logic [6:0]  offset_g
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    DIVIDE
  } state_t;

  state_t      state;
  logic        input_valid;
  logic [1:0]  column_count;
  logic [17:0] column_sum;
  logic [15:0] south_cell;
  logic [15:0] north_cell;
  logic [19:0] total;
  logic [17:0] south_total;
  logic [17:0] north_total;
  logic [17:0] left_sum;
  logic [17:0] right_sum;
  logic [17:0] magnitude_g;
  logic        sign_a;
  logic        sign_g;
  logic        second;
  logic [2:0]  step;
  logic [20:0] remainder;
  logic [5:0]  quotient;

  // register each column and its sum
  always_ff @(posedge clk) begin
    column_sum <= 18'(column_south) + 18'(column_center) + 18'(column_north);
    south_cell <= column_south;
    north_cell <= column_north;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= column_valid;
    end
  end

  // accumulate the window, columns in local order
  always_ff @(posedge clk) begin
    if (input_valid) begin
      if (column_count == 2'd0) begin
        total <= 20'(column_sum);
        south_total <= 18'(south_cell);
        north_total <= 18'(north_cell);
        left_sum <= column_sum;
      end else begin
        total <= total + 20'(column_sum);
        south_total <= south_total + 18'(south_cell);
        north_total <= north_total + 18'(north_cell);
      end
      if (column_count == 2'd2) begin
        right_sum <= column_sum;
      end
    end
  end

  // divide one offset per pass
  logic [19:0] trial;
  logic        trial_fits;
  logic [5:0]  clipped;
  logic [6:0]  signed_offset;
  logic        current_sign;

  assign trial = remainder[19:0] - total;
  assign trial_fits = remainder >= 21'(total);
  assign current_sign = second ? sign_g : sign_a;

  always_comb begin
    logic [6:0] final_quotient;
    final_quotient = {quotient, trial_fits};
    if (total == 20'd0) begin
      clipped = 6'd0;
    end else if (final_quotient[6]) begin
      clipped = 6'd63;
    end else begin
      clipped = final_quotient[5:0];
    end
    signed_offset = current_sign ? -{1'b0, clipped} : {1'b0, clipped};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      column_count <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (input_valid) begin
        column_count <= (column_count == 2'd2) ? 2'd0 : column_count + 2'd1;
      end
      case (state)
        IDLE: begin
          if (input_valid && column_count == 2'd2) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (step == 3'd6 && second) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // take magnitudes and signs of both differences
  logic [17:0] right_minus_left;
  logic [17:0] left_minus_right;
  logic        right_ge_left;

  assign right_minus_left = right_sum - left_sum;
  assign left_minus_right = left_sum - right_sum;
  assign right_ge_left = right_sum >= left_sum;

  always_ff @(posedge clk) begin
    case (state)
      PREPARE: begin
        if (north_total >= south_total) begin
          remainder <= 21'(north_total - south_total);
          sign_a <= 1'b0;
        end else begin
          remainder <= 21'(south_total - north_total);
          sign_a <= 1'b1;
        end
        // the larger IP bin is local column +1 on side 1 and -1 on side 0
        magnitude_g <= right_ge_left ? right_minus_left : left_minus_right;
        if (side) begin
          sign_g <= !right_ge_left;
        end else begin
          sign_g <= right_ge_left && right_sum != left_sum;
        end
        second <= 1'b0;
        step <= 3'd0;
        quotient <= 6'd0;
      end
      DIVIDE: begin
        quotient <= {quotient[4:0], trial_fits};
        if (step == 3'd6) begin
          step <= 3'd0;
          second <= 1'b1;
          remainder <= 21'(magnitude_g);
          quotient <= 6'd0;
          if (second) begin
            offset_g <= signed_offset;
          end else begin
            offset_a <= signed_offset;
          end
        end else begin
          step <= step + 3'd1;
          remainder <= trial_fits ? {trial[19:0], 1'b0} : {remainder[19:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

endmodule
