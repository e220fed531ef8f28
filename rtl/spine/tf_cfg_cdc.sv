// Register access crossing, fabric clock to core clock

module tf_cfg_cdc (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        start,
  input  logic [15:2] start_addr,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        ready,
  output logic        core_up,
  output logic        finish,
  output logic        abandon,
  output logic [31:0] rdata,
  output logic        error,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        sync_rst_n,
  input  logic        fabric_sync_rst_n,
  output logic        cmd_valid,
  output logic [15:2] cmd_addr,
  output logic        cmd_write,
  output logic [31:0] cmd_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  logic        request;
  logic [15:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        busy;
  logic        done;

  // Synchronize the core's reset state, busy and done. Each is a register
  // of the core, and the core reset clears none of these synchronizers, so
  // that the fabric side's view changes only on an hclk edge.
  logic       busy_seen;
  logic       done_seen;
  logic [2:0] quiet;

  tf_sync u_core_up (
    .clk   (hclk),
    .rst_n (fabric_sync_rst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  tf_sync u_busy (
    .clk   (hclk),
    .rst_n (fabric_sync_rst_n),
    .d     (busy),
    .q     (busy_seen)
  );

  tf_sync u_done (
    .clk   (hclk),
    .rst_n (fabric_sync_rst_n),
    .d     (done),
    .q     (done_seen)
  );

  // Wait 4 cycles after a fabric reset, so that a request cut off by the
  // reset has either been seen as busy or not at all.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      quiet <= '0;
    end else if (quiet != 3'd4) begin
      quiet <= quiet + 3'd1;
    end
  end

  // Start only when both busy and done are seen low, so that a done of the
  // last access is never taken for the next one.
  assign ready   = (quiet == 3'd4) && !request && !busy_seen && !done_seen && core_up;
  assign finish  = request && done_seen && core_up;
  assign abandon = request && !core_up;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (start && ready) begin
      request <= 1'b1;
    end else if (finish || abandon) begin
      request <= 1'b0;
    end
  end

  // Hold the access, without reset
  always_ff @(posedge hclk) begin
    if (start && ready) begin
      held_addr  <= start_addr;
      held_write <= start_write;
      held_wdata <= start_wdata;
    end
  end

  // Pass on the response, which the core holds from before done rises
  // until its next access
  assign rdata = resp_rdata;
  assign error = resp_error;

  // Synchronize the request on the core side
  logic request_seen;

  tf_sync u_request (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign cmd_valid = request_seen && !busy;
  assign cmd_addr  = held_addr;
  assign cmd_write = held_write;
  assign cmd_wdata = held_wdata;

  // Raise busy at once and done with the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (done && !request_seen) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (cmd_valid) begin
        busy <= 1'b1;
      end
      if (resp_valid) begin
        done <= 1'b1;
      end
    end
  end

endmodule
