// Track output queue

module tf_track_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trk_valid,
  input  logic [63:0] trk_data,
  output logic        trk_ready,
  output logic        tout_valid,
  output logic [63:0] tout_data,
  input  logic        tout_credit,
  output logic        out_idle
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] credits;
  logic       credit_returned;
  logic       push;
  logic       pop;
  logic [63:0] head;

  assign trk_ready = count != 3'd4;
  assign push = trk_valid && trk_ready;
  assign pop = count != 3'd0 && credits != 3'd0;
  assign out_idle = count == 3'd0 && credits == 3'd4;

  // store words, one gated clock per entry
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    tf_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 2'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= trk_data;
    end
  end

  // count words and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credits <= 3'd4;
      credit_returned <= 1'b0;
      tout_valid <= 1'b0;
    end else begin
      credit_returned <= tout_credit;
      tout_valid <= pop;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      credits <= credits + 3'(credit_returned) - 3'(pop);
    end
  end

  // select the head word
  always_comb begin
    case (read_pointer)
      2'd0: head = g_entry[0].word;
      2'd1: head = g_entry[1].word;
      2'd2: head = g_entry[2].word;
      default: head = g_entry[3].word;
    endcase
  end

  // load the port register every cycle, because tout_valid qualifies it
  always_ff @(posedge clk) begin
    tout_data <= head;
  end

endmodule
