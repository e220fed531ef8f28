// Engine sequencer

module tf_sequencer #(
  parameter int LANES     = 16,
  parameter int SLOTS     = 128 / LANES,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // hit buffer
  input  logic                 bank_full,
  input  logic [8:0]           bank_count,
  input  logic [31:0]          bank_event_id,
  input  logic                 bank_misaligned,
  input  logic                 bank_overflow,
  output logic                 read_en,
  output logic [7:0]           read_index,
  output logic                 bank_release,
  input  logic [34:0]          read_hit,

  // receptor reads
  output logic                 receptor_read_a,
  output logic                 receptor_read_b,
  output logic [5:0]           receptor_addr,
  output logic                 lane_half,

  // lane controls
  output logic [1:0][15:0]     hit_u,
  output logic [1:0][15:0]     hit_v,
  output logic                 slot_valid,
  output logic [SLOT_BITS-1:0] slot,
  output logic                 slot_weighted,
  output logic                 slot_last,
  output logic [2:0]           slot_layer,

  // snapshot
  output logic [1:0]           snap_we,
  output logic [2:0]           snap_col,
  output logic                 snap_done,
  output logic [31:0]          snap_event_id,
  output logic                 snap_misaligned,
  output logic                 snap_overflow,
  input  logic                 copy_free,

  output logic                 idle
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  // fetch
  logic        fetch;
  logic        fetch_hit;
  logic        fetch_dummy;
  logic        index_last;
  logic        pending;
  logic        pending_last;
  logic [33:0] pending_meta;

  // next hit
  logic        next_valid;
  logic [34:0] next_hit;
  logic        next_last;
  logic        next_dummy;
  logic [33:0] next_meta;

  // running pass
  logic                 pass_valid;
  logic [SLOT_BITS-1:0] pass_slot;
  logic [34:0]          pass_hit;
  logic                 pass_last;
  logic                 pass_dummy;
  logic                 pass_end;
  logic                 start;
  logic                 claimed;

  // pipeline toward the lanes
  logic [7:1]                      stage_valid;
  logic [7:1][SLOT_BITS-1:0]       stage_slot;
  logic [7:1]                      stage_last;
  logic [6:1]                      stage_dummy;
  logic [6:1][2:0]                 stage_layer;
  logic                            snap_final;

  // read the oldest closed bank one hit ahead
  assign fetch       = bank_full && !next_valid && !pending;
  assign fetch_hit   = fetch && (bank_count != 9'd0);
  assign fetch_dummy = fetch && (bank_count == 9'd0);
  assign index_last  = ({1'b0, read_index} + 9'd1) == bank_count;

  assign read_en      = fetch_hit;
  assign bank_release = (fetch_hit && index_last) || (start && next_dummy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 8'd0;
      pending    <= 1'b0;
    end else begin
      pending <= fetch_hit;
      if (fetch_hit) begin
        read_index <= index_last ? 8'd0 : read_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_hit) begin
      pending_last <= index_last;
      pending_meta <= {bank_overflow, bank_misaligned, bank_event_id};
    end
  end

  // hold the next hit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (start) begin
      next_valid <= 1'b0;
    end else if (pending || fetch_dummy) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      next_hit   <= read_hit;
      next_last  <= pending_last;
      next_dummy <= 1'b0;
      next_meta  <= pending_meta;
    end else if (fetch_dummy) begin
      next_last  <= 1'b1;
      next_dummy <= 1'b1;
      next_meta  <= {bank_overflow, bank_misaligned, bank_event_id};
    end
  end

  // Start the last pass of an event only into a free copy. copy_free falls
  // some cycles after that start, so the claim holds the next one off until
  // then.
  assign pass_end = !pass_valid || (pass_slot == LAST_SLOT);
  assign start    = pass_end && next_valid && (!next_last || (copy_free && !claimed));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 1'b0;
    end else if (start && next_last) begin
      claimed <= 1'b1;
    end else if (!copy_free) begin
      claimed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && next_last) begin
      {snap_overflow, snap_misaligned, snap_event_id} <= next_meta;
    end
  end

  // run the pass, one slot per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_slot  <= '0;
    end else if (start) begin
      pass_valid <= 1'b1;
      pass_slot  <= '0;
    end else if (pass_end) begin
      pass_valid <= 1'b0;
    end else begin
      pass_slot <= pass_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_hit   <= next_hit;
      pass_last  <= next_last;
      pass_dummy <= next_dummy;
    end
  end

  // read receptor word {layer, column}
  if (SLOTS > 8) begin : g_two_rows
    assign lane_half = stage_slot[3][SLOT_BITS-1];
    assign receptor_read_a = pass_valid && !pass_dummy && pass_slot[SLOT_BITS-1];
    assign receptor_read_b = pass_valid && !pass_dummy && !pass_slot[SLOT_BITS-1];
  end else begin : g_one_row
    assign lane_half = 1'b0;
    assign receptor_read_a = pass_valid && !pass_dummy;
    assign receptor_read_b = pass_valid && !pass_dummy;
  end

  assign receptor_addr = {pass_hit[34:32], pass_slot[2:0]};

  // delay the slot controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], pass_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot  <= {stage_slot[6:1], pass_slot};
    stage_last  <= {stage_last[6:1], pass_last};
    stage_dummy <= {stage_dummy[5:1], pass_dummy};
    stage_layer <= {stage_layer[5:1], pass_hit[34:32]};
  end

  // The hit stays in the pass register for all its slots, so the lanes'
  // copy is loaded once, when the first slot reaches them. Each half of the
  // lanes has its own copy to halve the fanout.
  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_slot[2] == '0) begin
      hit_u <= {2{pass_hit[31:16]}};
      hit_v <= {2{pass_hit[15:0]}};
    end
  end

  assign slot_valid    = stage_valid[6];
  assign slot          = stage_slot[6];
  assign slot_weighted = stage_valid[6] && !stage_dummy[6];
  assign slot_last     = stage_last[6];
  assign slot_layer    = stage_layer[6];

  // write the copy, then report the event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_we    <= '0;
      snap_final <= 1'b0;
      snap_done  <= 1'b0;
    end else begin
      if (!(stage_valid[7] && stage_last[7])) begin
        snap_we <= 2'b00;
      end else if (SLOTS == 8) begin
        snap_we <= 2'b11;
      end else if (stage_slot[7][SLOT_BITS-1]) begin
        snap_we <= 2'b10;
      end else begin
        snap_we <= 2'b01;
      end
      snap_final <= stage_valid[7] && stage_last[7] && stage_slot[7] == LAST_SLOT;
      snap_done  <= snap_final;
    end
  end

  always_ff @(posedge clk) begin
    snap_col <= stage_slot[7][2:0];
  end

  assign idle = !pending && !next_valid && !pass_valid && stage_valid == '0 &&
                snap_we == '0 && !snap_final && !snap_done && !claimed;

endmodule
