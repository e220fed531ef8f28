// Ping-pong hit buffer

module tf_hit_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // words from the input register
  input  logic        word_valid,
  input  logic [35:0] word_data,
  output logic        bank_freed,

  // oldest closed bank, read by the sequencer
  output logic        read_full,
  output logic [8:0]  read_count,
  output logic [31:0] read_event_id,
  output logic        read_misaligned,
  output logic        read_overflow,
  input  logic        read_en,
  input  logic [7:0]  read_index,
  input  logic        read_release,
  output logic [34:0] read_hit,

  output logic        empty
);

  logic             fill_bank;
  logic [8:0]       fill_count;
  logic             read_bank;
  logic             read_select;
  logic [1:0]       full;
  logic [1:0][8:0]  count;
  logic [1:0][31:0] event_id;
  logic [1:0]       misaligned;
  logic [1:0]       overflow;
  logic [1:0][63:0] bank_rdata;
  logic             hit_write;
  logic             event_close;

  assign hit_write   = word_valid && !word_data[35];
  assign event_close = word_valid && word_data[35];

  // bank ports
  logic [1:0]      bank_ce;
  logic [1:0]      bank_we;
  logic [1:0][7:0] bank_addr;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_we[b]   = hit_write && (fill_bank == b[0]);
    assign bank_ce[b]   = bank_we[b] || (read_en && (read_bank == b[0]));
    assign bank_addr[b] = bank_we[b] ? fill_count[7:0] : read_index;
  end

  tf_sram_hit u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata ({29'd0, word_data[34:0]}),
    .rdata (bank_rdata[0])
  );

  tf_sram_hit u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata ({29'd0, word_data[34:0]}),
    .rdata (bank_rdata[1])
  );

  // fill the open bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank  <= 1'b0;
      fill_count <= '0;
    end else if (event_close) begin
      fill_bank  <= !fill_bank;
      fill_count <= '0;
    end else if (hit_write) begin
      fill_count <= fill_count + 9'd1;
    end
  end

  // close and free banks
  for (genvar b = 0; b < 2; b++) begin : g_state
    logic close_here;
    logic release_here;

    assign close_here   = event_close && (fill_bank == b[0]);
    assign release_here = read_release && (read_bank == b[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[b] <= 1'b0;
      end else if (close_here) begin
        full[b] <= 1'b1;
      end else if (release_here) begin
        full[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (close_here) begin
        count[b]      <= fill_count;
        event_id[b]   <= word_data[31:0];
        misaligned[b] <= word_data[32];
        overflow[b]   <= word_data[33];
      end
    end
  end

  // follow the oldest closed bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (read_release) begin
      read_bank <= !read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_select <= read_bank;
    end
  end

  assign read_full       = full[read_bank];
  assign read_count      = count[read_bank];
  assign read_event_id   = event_id[read_bank];
  assign read_misaligned = misaligned[read_bank];
  assign read_overflow   = overflow[read_bank];
  assign read_hit        = bank_rdata[read_select][34:0];

  assign bank_freed = read_release;
  assign empty      = (full == 2'b00) && (fill_count == 9'd0) && !word_valid;

endmodule
