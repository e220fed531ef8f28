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

  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  credits;
  logic        credit_returned;
  logic        push;
  logic        pop;
  logic [63:0] head;

  assign trk_ready = count != 2'd2;
  assign push = trk_valid && trk_ready;
  assign pop = count != 2'd0 && credits != 2'd0;
  assign out_idle = count == 2'd0 && credits == 2'd2;

  // store words, one gated clock per entry
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    tf_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 1'(k)),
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
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      credits <= 2'd2;
      credit_returned <= 1'b0;
      tout_valid <= 1'b0;
    end else begin
      credit_returned <= tout_credit;
      tout_valid <= pop;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
      credits <= credits + 2'(credit_returned) - 2'(pop);
    end
  end

  // select the head word
  assign head = read_pointer ? g_entry[1].word : g_entry[0].word;

  // load the port register every cycle, because tout_valid qualifies it
  always_ff @(posedge clk) begin
    tout_data <= head;
  end

endmodule
