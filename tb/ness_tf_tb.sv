// Ness-TF top-level testbench

`timescale 1ns / 1ps

// The clock delays come from +period_ns.
// verilator lint_off ZERODLY

module ness_tf_tb;

  localparam int RECORDS = 32768;
  localparam int PHASES = 32;
  localparam int AHB_TIMEOUT = 4000;
  localparam int ERROR_LIMIT = 40;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real SKEW_NS = 0.2;
  localparam int STALL_CYCLES = 200;

  // record tags
  localparam logic [7:0] TAG_PHASE = 8'h01;
  localparam logic [7:0] TAG_GAP = 8'h02;
  localparam logic [7:0] TAG_ACCESS = 8'h10;
  localparam logic [7:0] TAG_POLL = 8'h11;
  localparam logic [7:0] TAG_HIT0 = 8'h20;
  localparam logic [7:0] TAG_HIT1 = 8'h21;
  localparam logic [7:0] TAG_LEFT0 = 8'h22;
  localparam logic [7:0] TAG_LEFT1 = 8'h23;
  localparam logic [7:0] TAG_PAUSE0 = 8'h24;
  localparam logic [7:0] TAG_PAUSE1 = 8'h25;
  localparam logic [7:0] TAG_TRACK0 = 8'h30;
  localparam logic [7:0] TAG_TRACK1 = 8'h31;
  localparam logic [7:0] TAG_ROUTED = 8'h40;
  localparam logic [7:0] TAG_END = 8'hFF;

  // register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] TIME_WINDOW_ADDRESS = 16'h000C;
  localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0010;
  localparam logic [15:0] DIST_SHIFT_ADDRESS = 16'h0014;
  localparam logic [15:0] HITS_IN0_ADDRESS = 16'h0020;
  localparam logic [15:0] HITS_IN1_ADDRESS = 16'h0024;
  localparam logic [15:0] TIME_DROPS_ADDRESS = 16'h0030;
  localparam logic [15:0] UNROUTED_ADDRESS = 16'h0034;
  localparam logic [31:0] ID_VALUE = 32'h4E54_4601;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  function automatic logic [15:0] window_address(int tile, int layer);
    return 16'h0100 + 16'(32 * tile + 4 * layer);
  endfunction

  function automatic logic [15:0] weight_address(int index);
    return 16'h0200 + 16'(4 * index);
  endfunction

  function automatic logic [15:0] receptor_address(int tile, int layer, int row, int column);
    return 16'h8000 + 16'(4 * (1024 * tile + 128 * layer + 8 * row + column));
  endfunction

  function automatic logic [15:0] last_event_address(int link);
    return link == 0 ? 16'h0048 : 16'h004C;
  endfunction

  // run settings
  string test = "";
  real period_ns = 0.941;
  int unsigned seed = 1;
  real watchdog_us = 0.0;
  longint cycle = 0;
  int errors = 0;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [1:0] hit_valid = '0;
  logic [47:0] hit_data [2];
  logic [1:0] hit_ready;
  logic [1:0] trk_valid;
  logic [63:0] trk_data [2];
  logic [1:0] trk_ready = '0;

  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

  assign hready = hreadyout;

  ness_tf dut (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .hit0_valid (hit_valid[0]),
    .hit0_data  (hit_data[0]),
    .hit0_ready (hit_ready[0]),
    .hit1_valid (hit_valid[1]),
    .hit1_data  (hit_data[1]),
    .hit1_ready (hit_ready[1]),
    .trk0_valid (trk_valid[0]),
    .trk0_data  (trk_data[0]),
    .trk0_ready (trk_ready[0]),
    .trk1_valid (trk_valid[1]),
    .trk1_data  (trk_data[1]),
    .trk1_ready (trk_ready[1]),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0d] ERROR: %s", cycle, message);
  endfunction

  // case records
  logic [71:0] records [RECORDS];
  int phase_count = 0;
  int phase_start [PHASES];
  int phase_end [PHASES];
  int phase_words [PHASES][2];
  int left_words [PHASES][2];
  int events_through [PHASES][2];
  int phase_gap [PHASES];

  logic [63:0] expected_tracks [2][$];
  int event_first [2][$];
  int event_count [2][$];
  logic [63:0] event_eoe [2][$];
  int routed_hits [$];

  task automatic load_case(string name);
    string path;
    int phase;
    int link;
    int tracks [2];
    logic [7:0] tag;
    logic [63:0] payload;
    bit ended;

    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < RECORDS; index++)
      records[index] = {TAG_END, 64'd0};
    $readmemh(path, records);
    phase_count = 0;
    phase = 0;
    tracks = '{0, 0};
    ended = 0;
    for (int index = 0; index < RECORDS && !ended; index++) begin
      tag = records[index][71:64];
      payload = records[index][63:0];
      link = int'(tag[0]);
      case (tag)
        TAG_PHASE: begin
          phase = int'(payload);
          phase_count = phase + 1;
          phase_start[phase] = index + 1;
          phase_words[phase] = '{0, 0};
          left_words[phase] = '{0, 0};
          phase_gap[phase] = -1;
          events_through[phase] = '{event_eoe[0].size(), event_eoe[1].size()};
        end
        TAG_HIT0, TAG_HIT1: phase_words[phase][link]++;
        TAG_LEFT0, TAG_LEFT1: left_words[phase][link] = int'(payload);
        TAG_GAP: phase_gap[phase] = int'(payload);
        TAG_TRACK0, TAG_TRACK1: begin
          if (payload[63]) begin
            event_first[link].push_back(expected_tracks[link].size() - tracks[link]);
            event_count[link].push_back(tracks[link]);
            event_eoe[link].push_back(payload);
            tracks[link] = 0;
          end else begin
            expected_tracks[link].push_back(payload);
            tracks[link]++;
          end
          events_through[phase][link] = event_eoe[link].size();
        end
        TAG_ROUTED: routed_hits.push_back(int'(payload));
        TAG_END: ended = 1;
        default: ;
      endcase
      phase_end[phase] = index + 1;
    end
    if (phase_count == 0) begin
      fail({"no case records in ", path});
      finish_run();
    end
    $display("[%0d] %s: %0d phases, %0d and %0d events expected on the track links", cycle, path,
             phase_count, event_eoe[0].size(), event_eoe[1].size());
  endtask

  // hit link drivers
  logic [47:0] link_queue [2][$];
  int link_accepted [2] = '{0, 0};
  int link_eoes [2] = '{0, 0};
  int pause_at [2][$];
  int pause_cycles [2][$];
  int pause_left [2] = '{0, 0};
  longint last_take_cycle = 0;
  bit link_enable = 0;
  int gap_percent = 0;

  // EOE words taken on each link: every ID since power-on, and the last one since the core reset
  logic [31:0] eoe_ids [2][$];
  logic [31:0] last_event [2] = '{32'd0, 32'd0};

  always @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      if (hit_valid[link] && hit_ready[link] === 1'b1 && link_queue[link].size() != 0) begin
        void'(link_queue[link].pop_front());
        link_accepted[link]++;
        last_take_cycle = cycle;
        if (hit_data[link][47]) begin
          link_eoes[link]++;
          eoe_ids[link].push_back(hit_data[link][31:0]);
          last_event[link] = hit_data[link][31:0];
        end
      end
      if (!link_enable || link_queue[link].size() == 0) begin
        hit_valid[link] <= 1'b0;
      end else if (hit_valid[link] && hit_ready[link] !== 1'b1) begin
        hit_valid[link] <= 1'b1;
      end else if (pause_left[link] != 0) begin
        hit_valid[link] <= 1'b0;
        pause_left[link]--;
        if (pause_left[link] == 0)
          $display("[%0d] link %0d ends its pause with %0d words still offered on link %0d", cycle, link,
                   link_queue[1 - link].size(), 1 - link);
      end else if (pause_at[link].size() != 0 && pause_at[link][0] == link_accepted[link]) begin
        hit_valid[link] <= 1'b0;
        pause_left[link] = pause_cycles[link].pop_front();
        void'(pause_at[link].pop_front());
      end else if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        hit_valid[link] <= 1'b0;
      end else begin
        hit_valid[link] <= 1'b1;
        hit_data[link] <= link_queue[link][0];
      end
    end
  end

  // track link monitors
  logic [63:0] got_tracks [2][$];
  int seen_events [2] = '{0, 0};
  longint exit_cycle [2][$];
  bit monitor_on = 0;
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_left [2] = '{0, 0};
  bit [1:0] track_held = '0;
  logic [63:0] track_held_data [2];

  function automatic string track_text(logic [63:0] word);
    if (word[63])
      return $sformatf("EOE id %h count %0d overflow %b misaligned %b", word[31:0], word[55:48],
                       word[43:40], word[32]);
    return $sformatf("tile %0d a %0d/%0d g %0d/%0d R %0d F %h dis %b dsp %b nbr %b mis %b id %h",
                     word[62:60], word[59:54], $signed(word[53:47]), word[46:43], $signed(word[42:36]),
                     word[35:20], word[19:12], word[11], word[10], word[9], word[8], word[7:0]);
  endfunction

  function automatic void finish_event(int link, logic [63:0] eoe);
    int index;
    int missing;
    int extra;
    int i;
    int j;
    logic [63:0] want [$];
    logic [63:0] got [$];

    index = seen_events[link];
    got = got_tracks[link];
    got_tracks[link].delete();
    exit_cycle[link].push_back(cycle);
    seen_events[link]++;
    if (index >= event_eoe[link].size()) begin
      fail($sformatf("link %0d: unexpected event: %s after %0d tracks", link, track_text(eoe), got.size()));
      return;
    end
    for (i = 0; i < event_count[link][index]; i++)
      want.push_back(expected_tracks[link][event_first[link][index] + i]);
    want.sort();
    got.sort();
    if (eoe !== event_eoe[link][index])
      fail($sformatf("link %0d event %0d: got %s, expected %s", link, index, track_text(eoe),
                     track_text(event_eoe[link][index])));
    missing = 0;
    extra = 0;
    i = 0;
    j = 0;
    while (i < want.size() || j < got.size()) begin
      if (j >= got.size() || (i < want.size() && want[i] < got[j])) begin
        fail($sformatf("link %0d event %0d: missing track %s", link, index, track_text(want[i])));
        missing++;
        i++;
      end else if (i >= want.size() || got[j] < want[i]) begin
        fail($sformatf("link %0d event %0d: unexpected track %s", link, index, track_text(got[j])));
        extra++;
        j++;
      end else begin
        i++;
        j++;
      end
    end
    $display("[%0d] link %0d event %0d id %h: %0d tracks, %0d missing, %0d unexpected", cycle, link,
             index, eoe[31:0], got.size(), missing, extra);
  endfunction

  always @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      if (monitor_on) begin
        if ($isunknown(trk_valid[link]) || $isunknown(hit_ready[link]))
          fail($sformatf("link %0d: unknown valid or ready", link));
        if (track_held[link] && (trk_valid[link] !== 1'b1 || trk_data[link] !== track_held_data[link]))
          fail($sformatf("track link %0d dropped or changed a word before it moved", link));
        if (trk_valid[link] === 1'b1 && trk_ready[link]) begin
          if (trk_data[link][63])
            finish_event(link, trk_data[link]);
          else
            got_tracks[link].push_back(trk_data[link]);
        end
        track_held[link] = trk_valid[link] === 1'b1 && !trk_ready[link];
        track_held_data[link] = trk_data[link];
      end
      // Hold ready low now and then for long enough to fill every queue of the
      // track chain and the tiles' output queues behind it.
      if (stall_left[link] != 0)
        stall_left[link]--;
      else if (stall_permille != 0 && $urandom_range(999) < stall_permille)
        stall_left[link] = STALL_CYCLES;
      trk_ready[link] <= stall_left[link] == 0 && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
    end
  end

  // ERROR responses take two cycles
  bit ahb_previous_error = 0;

  always @(posedge hclk) begin
    if (!hresetn || !monitor_on) begin
      ahb_previous_error = 0;
    end else begin
      if ($isunknown({hreadyout, hresp}))
        fail("AHB: unknown hreadyout or hresp");
      if (hresp === 1'b1 && hreadyout === 1'b1 && !ahb_previous_error)
        fail("AHB: ERROR response without its first cycle");
      if (ahb_previous_error && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail("AHB: ERROR response not completed in its second cycle");
      ahb_previous_error = hresp === 1'b1 && hreadyout === 1'b0;
    end
  end

  // AHB-Lite master. The tasks sample the bus at the hclk edge and drive it
  // SKEW_NS later: Verilator lets the design see a task's nonblocking
  // assignment at the edge that it is made on.
  logic [31:0] register_value [int];

  task automatic ahb_wait(output int waits, output logic response, output logic [31:0] rdata);
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB: hreadyout low for %0d cycles at %h", waits, haddr));
        break;
      end
      @(posedge hclk);
    end
    response = hresp;
    rdata = hrdata;
    #(SKEW_NS);
  endtask

  // step to just after an hclk edge, where a transfer may start
  task automatic ahb_align();
    @(posedge hclk);
    #(SKEW_NS);
  endtask

  task automatic ahb_address(input logic write, input logic [15:0] address, input logic [2:0] size = 3'd2,
                             input logic [1:0] trans = HTRANS_NONSEQ, input logic select = 1'b1);
    hsel = select;
    haddr = address;
    hwrite = write;
    hsize = size;
    htrans = trans;
  endtask

  task automatic ahb_release();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic response, output logic [31:0] rdata, output int waits);
    int address_waits;
    logic ignored_response;
    logic [31:0] ignored_rdata;
    ahb_align();
    ahb_address(write, address);
    ahb_wait(address_waits, ignored_response, ignored_rdata);
    ahb_release();
    hwdata = data;
    ahb_wait(waits, response, rdata);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic response;
    int waits;
    ahb_transfer(1'b0, address, 32'd0, response, data, waits);
    if (response !== 1'b0)
      fail($sformatf("AHB: read of %h ended with ERROR", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic response;
    logic [31:0] ignored;
    int waits;
    ahb_transfer(1'b1, address, data, response, ignored, waits);
    if (response !== 1'b0)
      fail($sformatf("AHB: write of %h to %h ended with ERROR", data, address));
  endtask

  function automatic string access_kind(logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string response_name(logic response);
    if (response)
      return "ERROR";
    return "OKAY";
  endfunction

  // access records
  task automatic drive_record(logic [63:0] payload);
    ahb_address(payload[48], payload[47:32], payload[51:49], payload[54:53], !payload[56]);
  endtask

  function automatic void check_access(logic [63:0] payload, logic response, logic [31:0] rdata, int waits);
    logic [15:0] address;
    address = payload[47:32];
    if (payload[56])
      return;
    if (payload[54:53] != HTRANS_NONSEQ) begin
      if (waits != 0 || response !== 1'b0)
        fail($sformatf("AHB: transfer of type %b at %h took %0d wait states, response %b",
                       payload[54:53], address, waits, response));
      return;
    end
    if (response !== payload[52])
      fail($sformatf("AHB: %s of %h size %0d ended %s, expected %s", access_kind(payload[48]), address,
                     payload[51:49], response_name(response), response_name(payload[52])));
    else if (payload[55] && rdata !== payload[31:0])
      fail($sformatf("AHB: read of %h returned %h, expected %h", address, rdata, payload[31:0]));
    if (response === 1'b0 && !payload[48])
      register_value[int'(address)] = rdata;
  endfunction

  // +ahb_single leaves an idle cycle between transfers, to tell pipelining faults from others
  bit ahb_single = 0;

  task automatic run_burst(int first, int last);
    int waits;
    logic response;
    logic [31:0] rdata;
    logic [63:0] previous;
    ahb_align();
    if (ahb_single) begin
      for (int index = first; index < last; index++) begin
        previous = records[index][63:0];
        drive_record(previous);
        ahb_wait(waits, response, rdata);
        ahb_release();
        hwdata = previous[31:0];
        ahb_wait(waits, response, rdata);
        check_access(previous, response, rdata, waits);
      end
      return;
    end
    drive_record(records[first][63:0]);
    ahb_wait(waits, response, rdata);
    for (int index = first + 1; index <= last; index++) begin
      previous = records[index - 1][63:0];
      hwdata = previous[31:0];
      if (index < last)
        drive_record(records[index][63:0]);
      else
        ahb_release();
      ahb_wait(waits, response, rdata);
      check_access(previous, response, rdata, waits);
    end
  endtask

  realtime retry_done_time;
  int retry_errors;

  task automatic run_retry(logic [63:0] payload);
    logic response;
    logic [31:0] rdata;
    int waits;
    retry_errors = 0;
    forever begin
      ahb_transfer(payload[48], payload[47:32], payload[31:0], response, rdata, waits);
      if (response === 1'b0)
        break;
      retry_errors++;
      if (retry_errors > 5000) begin
        fail($sformatf("AHB: access to %h refused %0d times", payload[47:32], retry_errors));
        break;
      end
    end
    retry_done_time = $realtime;
    check_access(payload, response, rdata, waits);
    $display("[%0d] access to %h served after %0d ERROR responses, %0d wait states", cycle,
             payload[47:32], retry_errors, waits);
  endtask

  task automatic run_poll(logic [63:0] payload);
    logic [31:0] value;
    int tries;
    for (tries = 0; tries < 1000; tries++) begin
      ahb_read(payload[47:32], value);
      if ((value & {16'd0, payload[63:48]}) == payload[31:0])
        break;
      repeat (8) @(posedge hclk);
    end
    if (tries == 1000)
      fail($sformatf("poll of %h: last value %h, expected %h under mask %h", payload[47:32], value,
                     payload[31:0], payload[63:48]));
  endtask

  task automatic run_accesses(int phase);
    int index;
    int last;
    int count;
    index = phase_start[phase];
    count = 0;
    while (index < phase_end[phase]) begin
      if (records[index][71:64] == TAG_ACCESS && records[index][57]) begin
        run_retry(records[index][63:0]);
        index++;
        count++;
      end else if (records[index][71:64] == TAG_ACCESS) begin
        last = index;
        while (last < phase_end[phase] && records[last][71:64] == TAG_ACCESS && !records[last][57])
          last++;
        run_burst(index, last);
        count += last - index;
        index = last;
      end else if (records[index][71:64] == TAG_POLL) begin
        run_poll(records[index][63:0]);
        index++;
      end else begin
        index++;
      end
    end
    if (count != 0)
      $display("[%0d] phase %0d: %0d register accesses done", cycle, phase, count);
  endtask

  // traffic
  task automatic start_traffic(int phase);
    int link;
    if (phase_gap[phase] >= 0)
      gap_percent = phase_gap[phase];
    for (int index = phase_start[phase]; index < phase_end[phase]; index++) begin
      link = int'(records[index][64]);
      if (records[index][71:64] inside {TAG_HIT0, TAG_HIT1}) begin
        link_queue[link].push_back(records[index][47:0]);
      end else if (records[index][71:64] inside {TAG_PAUSE0, TAG_PAUSE1}) begin
        pause_at[link].push_back(link_accepted[link] + link_queue[link].size());
        pause_cycles[link].push_back(int'(records[index][63:0]));
      end
    end
    link_enable = 1;
    if (phase_words[phase][0] + phase_words[phase][1] != 0)
      $display("[%0d] phase %0d: %0d and %0d words queued on the hit links", cycle, phase,
               phase_words[phase][0], phase_words[phase][1]);
  endtask

  function automatic bit phase_done(int phase);
    return seen_events[0] >= events_through[phase][0] && seen_events[1] >= events_through[phase][1]
        && link_queue[0].size() <= left_words[phase][0] && link_queue[1].size() <= left_words[phase][1];
  endfunction

  // A merger closes an event whenever both links have an EOE word waiting,
  // and takes at most one from each, so it has closed at least as many events
  // as the link with fewer EOE words has sent. STATUS.IDLE may show only once
  // all of those events have left.
  bit watch_status = 0;
  bit waiting = 0;
  int case_eoes [2] = '{0, 0};
  int case_events [2] = '{0, 0};
  int status_reads = 0;
  int idle_reads = 0;

  // A tile that STATUS shows idle has finished every event that it was
  // given, so its bit must stay set until the links take another word. A
  // hit reaches its tile 8 cycles after the link takes it, and waits longer
  // only for a grant of a tile that is busy, so reads are judged from
  // TAKE_SETTLE_CYCLES after the last word taken.
  localparam int TAKE_SETTLE_CYCLES = 40;
  bit [7:0] tile_seen_idle = '0;
  int tile_idle_reads = 0;

  function automatic void check_tile_idle(logic [31:0] status, longint read_start);
    if (read_start < last_take_cycle + TAKE_SETTLE_CYCLES) begin
      tile_seen_idle = '0;
      return;
    end
    tile_idle_reads++;
    for (int tile = 0; tile < 8; tile++) begin
      if (status[8 + tile] === 1'b1) begin
        tile_seen_idle[tile] = 1'b1;
      end else if (tile_seen_idle[tile]) begin
        fail($sformatf("STATUS %h: tile %0d was idle and is busy again, with no hit word taken since cycle %0d",
                       status, tile, last_take_cycle));
        tile_seen_idle[tile] = 1'b0;
      end
    end
  endfunction

  task automatic poll_status();
    logic [31:0] status;
    int closed;
    longint read_start;
    while (waiting) begin
      closed = link_eoes[0] - case_eoes[0];
      if (link_eoes[1] - case_eoes[1] < closed)
        closed = link_eoes[1] - case_eoes[1];
      read_start = cycle;
      ahb_read(STATUS_ADDRESS, status);
      status_reads++;
      if (status[0] === 1'b1) begin
        idle_reads++;
        if (seen_events[0] - case_events[0] < closed || seen_events[1] - case_events[1] < closed)
          fail($sformatf("STATUS %h shows IDLE with %0d events of the case closed and %0d and %0d out", status,
                         closed, seen_events[0] - case_events[0], seen_events[1] - case_events[1]));
      end
      check_tile_idle(status, read_start);
    end
  endtask

  task automatic wait_phase(int phase);
    longint limit;
    longint waited;
    int events;
    events = events_through[phase][0] - seen_events[0];
    limit = 20000 + 40 * (longint'(phase_words[phase][0]) + longint'(phase_words[phase][1]))
          + 4000 * longint'(events);
    waited = 0;
    waiting = 1;
    fork
      if (watch_status)
        poll_status();
      begin
        while (!phase_done(phase) && waited < limit) begin
          @(posedge clk);
          waited++;
        end
        waiting = 0;
      end
    join
    if (!phase_done(phase)) begin
      fail($sformatf("phase %0d not done after %0d cycles: events %0d/%0d and %0d/%0d, %s",
                     phase, waited, seen_events[0], events_through[phase][0], seen_events[1],
                     events_through[phase][1],
                     $sformatf("words left %0d/%0d and %0d/%0d", link_queue[0].size(), left_words[phase][0],
                               link_queue[1].size(), left_words[phase][1])));
      return;
    end
    if (left_words[phase][0] + left_words[phase][1] == 0)
      return;

    // check that the stopped links take nothing more
    repeat (300) begin
      @(posedge clk);
      for (int link = 0; link < 2; link++)
        if (link_queue[link].size() != left_words[phase][link] || hit_ready[link] !== 1'b0) begin
          fail($sformatf("link %0d keeps accepting after the common stop event: %0d words left, expected %0d",
                         link, link_queue[link].size(), left_words[phase][link]));
          return;
        end
    end
    $display("[%0d] phase %0d: both links hold ready low with %0d and %0d words offered", cycle, phase,
             left_words[phase][0], left_words[phase][1]);
  endtask

  task automatic do_phase(int phase);
    run_accesses(phase);
    start_traffic(phase);
    wait_phase(phase);
  endtask

  task automatic run_phases(int first, int last);
    for (int phase = first; phase <= last; phase++)
      do_phase(phase);
  endtask

  task automatic wait_accepted(int link, int count);
    longint waited;
    waited = 0;
    while (link_accepted[link] < count && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (link_accepted[link] < count)
      fail($sformatf("link %0d took %0d words, expected at least %0d", link, link_accepted[link], count));
  endtask

  // wait for a track word on its link, once some events have left
  task automatic wait_track_word(int link, int events);
    longint waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(seen_events[link] >= events && trk_valid[link] === 1'b1) && waited < 200000);
    if (waited >= 200000)
      fail($sformatf("no track word on link %0d after %0d events", link, events));
  endtask

  // resets
  bit reset_watch = 0;
  realtime reset_rise_time;

  task automatic watch_reset_outputs(int skip);
    repeat (skip) @(posedge clk);
    while (reset_watch) begin
      @(negedge clk);
      if (reset_watch && (hit_ready !== 2'b00 || trk_valid !== 2'b00))
        fail($sformatf("core reset: hit ready %b, track valid %b", hit_ready, trk_valid));
    end
  endtask

  // drop the rest of the traffic of a phase that a core reset cut off
  task automatic abandon_traffic(int phase);
    logic [63:0] want [$];
    logic [63:0] word;
    int index;
    link_enable = 0;
    for (int link = 0; link < 2; link++) begin
      link_queue[link].delete();
      pause_at[link].delete();
      pause_cycles[link].delete();
      pause_left[link] = 0;
      index = seen_events[link];
      want.delete();
      if (index < event_eoe[link].size())
        for (int i = 0; i < event_count[link][index]; i++)
          want.push_back(expected_tracks[link][event_first[link][index] + i]);
      foreach (got_tracks[link][i]) begin
        word = got_tracks[link][i];
        if (!(word inside {want}))
          fail($sformatf("link %0d: track of an event cut by the reset is wrong: %s", link, track_text(word)));
      end
      $display("[%0d] core reset: link %0d had sent %0d of the %0d events of phase %0d and %0d tracks of the next",
               cycle, link, seen_events[link] - (phase > 0 ? events_through[phase - 1][link] : 0),
               events_through[phase][link] - (phase > 0 ? events_through[phase - 1][link] : 0), phase,
               got_tracks[link].size());
      got_tracks[link].delete();
      if (seen_events[link] < events_through[phase][link])
        seen_events[link] = events_through[phase][link];
    end
    track_held = '0;
  endtask

  // assert rst_n between clock edges; returns once the first edge has acted
  task automatic core_reset_start(int low_cycles, int phase);
    reset_watch = 1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    $display("[%0d] rst_n falls for %0d clk cycles", cycle, low_cycles);
    fork
      watch_reset_outputs(1);
      begin
        repeat (low_cycles) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
      end
    join_none
    @(posedge clk);
    @(negedge clk);
    abandon_traffic(phase);
  endtask

  // the first access of the next phase is retried until the core serves it
  task automatic core_reset_finish(int phase, int settle = 4);
    repeat (settle) @(posedge hclk);
    do_phase(phase);
    if (retry_errors == 0)
      fail("no register access ended with ERROR during the core reset");
    if (retry_done_time < reset_rise_time + 32 * period_ns)
      fail($sformatf("register access served %0.1f ns after rst_n rose, before 32 clk cycles",
                     retry_done_time - reset_rise_time));
    $display("[%0d] core served again %0.1f ns after rst_n rose", cycle, retry_done_time - reset_rise_time);
    reset_watch = 0;
  endtask

  // cut an AHB transfer with a fabric reset after `delay` data-phase cycles, then start the next
  // transfer in the first hclk cycle after the release
  task automatic fabric_reset_during(input logic cut_write, input logic [15:0] cut_address,
                                     input logic [31:0] cut_data, input int delay, input int low_cycles,
                                     input logic next_write, input logic [15:0] next_address,
                                     input logic [31:0] next_data, output bit cut_done,
                                     output logic cut_response, output logic next_response,
                                     output logic [31:0] next_rdata);
    int waits;
    logic response;
    logic [31:0] rdata;
    ahb_align();
    ahb_address(cut_write, cut_address);
    ahb_wait(waits, response, rdata);
    ahb_release();
    hwdata = cut_data;
    cut_done = 0;
    cut_response = 1'b0;
    for (int i = 0; i < delay && !cut_done; i++) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        cut_done = 1;
        cut_response = hresp;
      end
      #(SKEW_NS);
    end
    hresetn = 1'b0;
    repeat (low_cycles) @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
    ahb_address(next_write, next_address);
    @(posedge hclk);
    if (hreadyout !== 1'b1) begin
      fail("AHB: the slave did not take a transfer in the first cycle after the fabric reset");
      while (hreadyout !== 1'b1)
        @(posedge hclk);
    end
    #(SKEW_NS);
    ahb_release();
    hwdata = next_data;
    ahb_wait(waits, next_response, next_rdata);
    if (waits == 0)
      fail("AHB: access after a fabric reset took no wait state");
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_watch = 1;
    fork
      watch_reset_outputs(2);
    join_none
    repeat (12) @(posedge clk);
    @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    monitor_on = 1;
    run_retry({8'd0, 1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, 1'b0, ID_ADDRESS, ID_VALUE});
    reset_watch = 0;
  endtask

  // Play the next case of a run from the core's reset state. The case before
  // must have ended with every event out and no hit word offered.
  task automatic next_case(string name);
    for (int link = 0; link < 2; link++) begin
      if (seen_events[link] != event_eoe[link].size())
        fail($sformatf("link %0d: %0d events seen, %0d expected, before case %s", link, seen_events[link],
                       event_eoe[link].size(), name));
      if (link_queue[link].size() != 0 || got_tracks[link].size() != 0)
        fail($sformatf("link %0d: %0d hit words offered and %0d track words open before case %s", link,
                       link_queue[link].size(), got_tracks[link].size(), name));
      seen_events[link] = event_eoe[link].size();
    end

    // drop the words left at the last stop and reset the core
    link_enable = 0;
    for (int link = 0; link < 2; link++) begin
      link_queue[link].delete();
      got_tracks[link].delete();
      pause_at[link].delete();
      pause_cycles[link].delete();
      pause_left[link] = 0;
    end
    track_held = '0;
    watch_status = 0;
    stall_permille = 0;
    reset_watch = 1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    fork
      watch_reset_outputs(1);
    join_none
    repeat (40) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    run_retry({8'd0, 1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, 1'b0, ID_ADDRESS, ID_VALUE});
    reset_watch = 0;
    last_event = '{32'd0, 32'd0};
    case_eoes = link_eoes;
    case_events = seen_events;
    $display("[%0d] core reset before case %s", cycle, name);
    load_case(name);
  endtask

  // runs
  task automatic run_workload();
    longint first_exit;
    longint last_exit;
    longint hits;
    int first;
    int last;
    do_phase(0);
    do_phase(1);

    // throughput between the exits of events 0 and 8
    first = 0;
    last = 8;
    if (routed_hits.size() <= last || exit_cycle[0].size() <= last || exit_cycle[1].size() <= last) begin
      fail("workload: too few events for the throughput window");
    end else begin
      first_exit = exit_cycle[0][first] > exit_cycle[1][first] ? exit_cycle[0][first] : exit_cycle[1][first];
      last_exit = exit_cycle[0][last] > exit_cycle[1][last] ? exit_cycle[0][last] : exit_cycle[1][last];
      hits = 0;
      for (int event_index = first + 1; event_index <= last; event_index++)
        hits += longint'(routed_hits[event_index]);
      $display("[%0d] %0d routed hits of events %0d to %0d in %0d cycles", cycle, hits, first + 1, last,
               last_exit - first_exit);
      $display("FIGURE routed_hits_per_kcycle %0d", hits * 1000 / (last_exit - first_exit));
    end
    // Stall both track links at the start of the single-track events, so that
    // every output and chain queue fills before they drain.
    stall_permille = 3;
    watch_status = 1;
    run_accesses(2);
    stall_left = '{4000, 4000};
    start_traffic(2);
    wait_phase(2);
    run_phases(3, phase_count - 1);
  endtask

  task automatic run_core_reset();
    gap_percent = 20;
    ready_percent = 70;
    do_phase(0);
    start_traffic(1);
    wait_track_word(0, 2);
    core_reset_start(40, 1);
    core_reset_finish(2);
    run_phases(3, phase_count - 1);

    next_case("core_reset_states");
    run_core_reset_states();
  endtask

  task automatic run_fabric_reset();
    logic [31:0] previous_value;
    logic [31:0] cut_value;
    logic [31:0] read_value;
    logic [31:0] next_value;
    logic cut_response;
    logic next_response;
    bit cut_done;
    logic cut_write;
    logic [15:0] cut_address;
    logic [15:0] next_address;
    logic [31:0] cut_data;
    logic [31:0] next_data;
    string outcome;

    gap_percent = 20;
    ready_percent = 80;
    do_phase(0);
    start_traffic(1);
    // layers 5 and 7 carry no hits in this run, so their windows are free to change
    for (int delay = 0; delay < 10; delay++) begin
      repeat (20) @(posedge hclk);
      cut_write = delay % 3 != 2;
      cut_address = window_address(delay % 8, delay % 2 == 0 ? 5 : 7);
      next_address = window_address((delay + 3) % 8, delay % 2 == 0 ? 7 : 5);
      cut_data = 32'h5A00_0000 | 32'(delay << 8) | 32'(delay);
      next_data = 32'h3C00_0000 | 32'(delay << 12) | 32'(delay);
      ahb_read(cut_address, previous_value);
      fabric_reset_during(cut_write, cut_address, cut_data, delay, 3, 1'b1, next_address, next_data, cut_done,
                          cut_response, next_response, next_value);
      if (next_response !== 1'b0)
        fail($sformatf("fabric reset: write in the first cycle after release ended with ERROR"));
      ahb_read(cut_address, cut_value);
      if (cut_write && !(cut_value == previous_value || cut_value == cut_data))
        fail($sformatf("fabric reset: cut write left %h = %h, expected %h or %h", cut_address, cut_value,
                       previous_value, cut_data));
      if (cut_write && cut_done && cut_response === 1'b0 && cut_value != cut_data)
        fail($sformatf("fabric reset: write to %h ended OKAY but was not done", cut_address));
      if (!cut_write && cut_value != previous_value)
        fail($sformatf("fabric reset: cut read changed %h", cut_address));
      ahb_read(next_address, read_value);
      if (read_value != next_data)
        fail($sformatf("fabric reset: write after release left %h = %h, expected %h", next_address, read_value,
                       next_data));
      if (cut_done)
        outcome = "ended before the reset";
      else if (!cut_write)
        outcome = "cut";
      else if (cut_value == cut_data)
        outcome = "done";
      else
        outcome = "not done";
      $display("[%0d] fabric reset %0d data-phase cycles into a %s of %h: %s", cycle, delay,
               access_kind(cut_write), cut_address, outcome);
    end
    wait_phase(1);
    do_phase(2);
  endtask

  // the receptor case first, from power-up with no hit sent
  task automatic run_fabric_resets();
    run_fabric_reset_receptor();
    next_case("fabric_reset");
    run_fabric_reset();
  endtask

  task automatic run_eoe_faults();
    run_generic(40, 60);
    next_case("surplus_eoe");
    run_generic(30, 60, 3);
  endtask

  task automatic run_reset_pulses();
    logic [31:0] expected;
    logic [31:0] value;
    logic cut_response;
    logic next_response;
    bit cut_done;
    int cut_count;
    int waits;

    gap_percent = 10;
    ready_percent = 60;
    do_phase(0);

    // one-cycle fabric reset during a read, core running
    start_traffic(1);
    wait_accepted(0, phase_words[1][0] / 2);
    ahb_read(DIST_SHIFT_ADDRESS, expected);
    fabric_reset_during(1'b0, THRESHOLD_ADDRESS, 32'd0, 2, 1, 1'b0, DIST_SHIFT_ADDRESS, 32'd0, cut_done,
                        cut_response, next_response, value);
    if (next_response !== 1'b0 || value != expected)
      fail($sformatf("fabric reset pulse: next read returned %h response %b, expected %h", value,
                     next_response, expected));
    $display("[%0d] one-cycle fabric reset during a read: next read served", cycle);
    wait_phase(1);

    // one-cycle core reset during a write
    start_traffic(2);
    wait_track_word(0, events_through[1][0] + 1);
    ahb_align();
    ahb_address(1'b1, window_address(0, 7));
    ahb_wait(waits, cut_response, value);
    ahb_release();
    hwdata = 32'h1234_5678;
    fork
      core_reset_start(1, 2);
      ahb_wait(waits, cut_response, value);
    join
    $display("[%0d] write cut by the core reset ended %s", cycle, response_name(cut_response));
    // Retry at once after an ERROR, which shows that the fabric side sees the
    // reset. It sees it up to 3 hclk cycles late, and a one-cycle pulse keeps
    // the core in reset for about 33 ns only.
    core_reset_finish(3, cut_response === 1'b1 ? 0 : 4);

    // stale acknowledge: a receptor read on the far tile row cut by a fabric reset pulse
    for (int index = 0; index < 16; index++)
      ahb_write(weight_address(index), 32'h40 + 32'(index));
    cut_count = 0;
    for (int delay = 0; delay < 16; delay++) begin
      fabric_reset_during(1'b0, receptor_address(7, 0, 15, delay % 8), 32'd0, delay, 1, 1'b0,
                          weight_address(delay), 32'd0, cut_done, cut_response, next_response, value);
      cut_count += int'(!cut_done);
      if (next_response !== 1'b0 || value != 32'h40 + 32'(delay))
        fail($sformatf("stale acknowledge: WEIGHT[%0d] read %h response %b after a fabric reset %0d cycles into a receptor read",
                       delay, value, next_response, delay));
      ahb_read(receptor_address(7, 0, 15, delay % 8), value);
      if (!register_value.exists(int'(receptor_address(7, 0, 15, delay % 8))) ||
          value != register_value[int'(receptor_address(7, 0, 15, delay % 8))])
        fail($sformatf("receptor %h reads %h after the fabric reset", receptor_address(7, 0, 15, delay % 8),
                       value));
    end
    $display("[%0d] stale acknowledge: %0d of 16 receptor reads cut by a fabric reset pulse", cycle, cut_count);
    run_phases(4, phase_count - 1);
  endtask

  // receptor accesses end with ERROR until STATUS.IDLE rises
  task automatic drain_check(logic [15:0] address);
    logic [31:0] status;
    logic [31:0] value;
    logic response;
    int waits;
    int refused;
    refused = 0;
    for (int tries = 0; tries < 4000; tries++) begin
      ahb_read(STATUS_ADDRESS, status);
      ahb_transfer(1'b0, address, 32'd0, response, value, waits);
      if (response === 1'b0) begin
        ahb_read(STATUS_ADDRESS, status);
        if (status[0] !== 1'b1)
          fail("receptor read accepted while STATUS.IDLE is clear");
        $display("[%0d] receptor read accepted after %0d refusals, STATUS %h", cycle, refused, status);
        return;
      end
      if (status[0] === 1'b1)
        fail($sformatf("receptor read refused although STATUS %h shows IDLE", status));
      refused++;
    end
    fail("receptor read never accepted after RUN was cleared");
  endtask

  // clear RUN with the links at different events, then let them end on one event ID
  task automatic stop_links(int phase);
    logic [31:0] status;
    run_accesses(phase);
    ahb_read(STATUS_ADDRESS, status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS %h while an event is open and RUN was just cleared", status));
    start_traffic(phase);
    while (link_queue[0].size() > left_words[phase][0] || link_queue[1].size() > left_words[phase][1])
      @(posedge clk);
    drain_check(receptor_address(7, 0, 0, 0));
    wait_phase(phase);
  endtask

  task automatic run_receptor_access();
    gap_percent = 25;
    ready_percent = 90;
    run_phases(0, 1);
    stop_links(2);
    run_phases(3, 4);
    stop_links(5);
    run_phases(6, 7);
    stop_links(8);
    run_phases(9, 10);
    stop_links(11);
    run_phases(12, phase_count - 1);
  endtask

  // fabric_reset_receptor: a one-cycle fabric reset cuts an access to the
  // tiles, and a receptor read waits in its address phase for the release
  localparam int CUT_RECEPTOR_WRITE = 0;
  localparam int CUT_RECEPTOR_READ = 1;
  localparam int CUT_THRESHOLD_WRITE = 2;
  localparam int CUT_WEIGHT_WRITE = 3;

  function automatic string cut_name(int kind);
    case (kind)
      CUT_RECEPTOR_WRITE: return "receptor write";
      CUT_RECEPTOR_READ: return "receptor read";
      CUT_THRESHOLD_WRITE: return "THRESHOLD write";
      default: return "WEIGHT write";
    endcase
  endfunction

  function automatic logic [31:0] known_value(logic [15:0] address);
    if (!register_value.exists(int'(address))) begin
      fail($sformatf("no value read from the case for %h", address));
      return 'x;
    end
    return register_value[int'(address)];
  endfunction

  // The settings reach each tile at tile addresses 0x420 (THRESHOLD) and
  // 0x400 + i (WEIGHT), which a layer 0 receptor shares in its low bits,
  // so the read after the reset goes to that receptor.
  task automatic cut_tile_access(int kind, int position, int tile);
    logic [15:0] cut_address;
    logic [15:0] next_address;
    logic [31:0] cut_data;
    logic [31:0] old_value;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] after;
    logic cut_write;
    logic cut_response;
    logic next_response;
    bit cut_done;
    string outcome;

    cut_write = kind != CUT_RECEPTOR_READ;
    case (kind)
      CUT_RECEPTOR_WRITE: begin
        cut_address = receptor_address(tile, 0, 8 + position, 0);
        cut_data = 32'hC0DE_0000 | 32'(tile << 8) | 32'(position);
        next_address = cut_address;
      end
      CUT_RECEPTOR_READ: begin
        cut_address = receptor_address(tile, 0, 8 + position, 1);
        cut_data = 32'd0;
        next_address = receptor_address(7 - tile, 0, 8 + position, 2);
      end
      CUT_THRESHOLD_WRITE: begin
        cut_address = THRESHOLD_ADDRESS;
        cut_data = 32'h0000_7000 | 32'(tile << 4) | 32'(position);
        next_address = receptor_address(tile, 0, 4, 0);
      end
      default: begin
        cut_address = weight_address(8 + position);
        cut_data = 32'h0000_0080 | 32'(tile << 3) | 32'(position);
        next_address = receptor_address(tile, 0, 1, position);
      end
    endcase
    old_value = known_value(cut_address);
    expected = known_value(next_address);

    fabric_reset_during(cut_write, cut_address, cut_data, position - 1, 1, 1'b0, next_address, 32'd0, cut_done,
                        cut_response, next_response, value);
    outcome = $sformatf("hresetn sampled low at E%0d during a %s of %h, tile %0d", position, cut_name(kind),
                        cut_address, tile);
    if (next_response !== 1'b0)
      fail($sformatf("%s: receptor read of %h in the first cycle after the release ended with ERROR", outcome,
                     next_address));
    else if (kind == CUT_RECEPTOR_WRITE ? !(value === old_value || value === cut_data) : value !== expected)
      fail($sformatf("%s: receptor read of %h in the first cycle after the release returned %h, expected %h%s",
                     outcome, next_address, value, expected,
                     kind == CUT_RECEPTOR_WRITE ? $sformatf(" or %h", cut_data) : ""));

    // check that the cut access left one value, the old or the new one
    ahb_read(next_address, again);
    if (next_response === 1'b0 && again !== value)
      fail($sformatf("%s: receptor %h read %h after the release and %h next", outcome, next_address, value, again));
    if (cut_write) begin
      ahb_read(cut_address, after);
      if (!(after === old_value || after === cut_data))
        fail($sformatf("%s: cut write left %h, expected %h or %h", outcome, after, old_value, cut_data));
      if (cut_done && cut_response === 1'b0 && after !== cut_data)
        fail($sformatf("%s: write ended OKAY before the reset but was not done", outcome));
      register_value[int'(cut_address)] = after;
    end
    ahb_read(STATUS_ADDRESS, value);
    if (value !== 32'h0000_FF03)
      fail($sformatf("%s: STATUS %h afterwards, expected IDLE and STOPPED", outcome, value));
    $display("[%0d] %s: %s, next read OKAY", cycle, outcome,
             cut_done ? "ended before the reset" : !cut_write ? "cut" : after === cut_data ? "done" : "not done");
  endtask

  task automatic run_fabric_reset_receptor();
    run_phases(0, phase_count - 1);
    for (int kind = CUT_RECEPTOR_WRITE; kind <= CUT_WEIGHT_WRITE; kind++)
      for (int position = 1; position <= 5; position++)
        for (int tile = 0; tile < 8; tile += 7)
          cut_tile_access(kind, position, tile);
  endtask

  // core_reset_states: rst_n falls at a swept time around two pipelined
  // transfers. The first is one of the kinds below, the second reads ID with
  // its address phase in the first one's last cycle, or an unmapped address
  // after an unmapped read.
  localparam int STATE_ID_READ = 0;
  localparam int STATE_WINDOW_READ = 1;
  localparam int STATE_RECEPTOR_READ = 2;
  localparam int STATE_RECEPTOR_WRITE = 3;
  localparam int STATE_UNMAPPED_READ = 4;
  localparam int STATE_UNMAPPED_PAIR = 5;
  localparam int STATE_KINDS = 6;
  localparam real FALL_STEP_NS = 0.7;
  localparam logic [15:0] UNMAPPED_ADDRESS = 16'h0050;

  // states of the slave when rst_n falls
  localparam int AT_ADDRESS = 0;
  localparam int AT_DATA = 1;
  localparam int AT_CORE_BUSY = 2;
  localparam int AT_CORE_DONE = 3;
  localparam int AT_WAITING = 4;
  localparam int AT_ERROR_FIRST = 5;
  localparam int AT_ERROR_SECOND = 6;
  localparam int AT_ERROR_NEXT = 7;
  localparam int AT_IDLE = 8;
  localparam int AT_STATES = 9;

  int state_hits [AT_STATES];
  int cut_okay = 0;
  int cut_error = 0;
  int fewest_waits [STATE_KINDS][2];
  int most_waits [STATE_KINDS][2];
  int done_served = 0;

  function automatic string state_name(int state);
    case (state)
      AT_ADDRESS: return "address phase";
      AT_DATA: return "data phase, crossing not started";
      AT_CORE_BUSY: return "waiting, core not done";
      AT_CORE_DONE: return "waiting, core done";
      AT_WAITING: return "waiting, core done or not";
      AT_ERROR_FIRST: return "ERROR, first cycle";
      AT_ERROR_SECOND: return "ERROR, second cycle";
      AT_ERROR_NEXT: return "ERROR, second cycle with the next address";
      default: return "idle";
    endcase
  endfunction

  function automatic string state_kind_name(int kind);
    case (kind)
      STATE_ID_READ: return "ID read";
      STATE_WINDOW_READ: return "WINDOW read";
      STATE_RECEPTOR_READ: return "receptor read";
      STATE_RECEPTOR_WRITE: return "receptor write";
      STATE_UNMAPPED_READ: return "unmapped read";
      default: return "unmapped read pair";
    endcase
  endfunction

  // classify from the ports; a data phase is refined once its response is known
  function automatic int port_state();
    logic next_address;
    next_address = hsel === 1'b1 && htrans === HTRANS_NONSEQ;
    if (hresp === 1'b1)
      return hreadyout !== 1'b1 ? AT_ERROR_FIRST : next_address ? AT_ERROR_NEXT : AT_ERROR_SECOND;
    if (hreadyout === 1'b1)
      return next_address ? AT_ADDRESS : AT_IDLE;
    return AT_DATA;
  endfunction

  // The crossing takes the write data, so it cannot start before the first
  // edge of the data phase. An access that ends OKAY after the fall was done
  // by the core before its reset. Otherwise the undisturbed wait states
  // decide, with one cycle of margin for the clock phase: the core's done
  // reaches hreadyout in 3 hclk cycles, so the core is not done 4 cycles
  // before the fewest, and is done 1 cycle before the most.
  function automatic int data_state(realtime fall_time, realtime address_edge, logic response, int fewest,
                                    int most);
    if (fall_time < address_edge + HCLK_PERIOD_NS)
      return AT_DATA;
    if (response === 1'b0)
      done_served++;
    if (response === 1'b0 || fall_time >= address_edge + (most - 1) * HCLK_PERIOD_NS)
      return AT_CORE_DONE;
    if (fall_time < address_edge + (fewest - 4) * HCLK_PERIOD_NS)
      return AT_CORE_BUSY;
    return AT_WAITING;
  endfunction

  // check one response of a cut pair
  function automatic void check_cut_response(string where, int kind, logic [15:0] address, logic response,
                                             logic [31:0] rdata, int waits, realtime taken, logic [31:0] expected,
                                             realtime fall_time, realtime rise_time);
    string what;
    what = $sformatf("%s: %s of %h", where, state_kind_name(kind), address);
    if ($isunknown(response)) begin
      fail($sformatf("%s: unknown response", what));
      return;
    end
    // The fabric side sees the reset at most a clk cycle and 3 hclk cycles
    // after the fall, and the core stays in reset 32 clk cycles after the rise.
    if (response === 1'b0 && taken >= fall_time + period_ns + 3 * HCLK_PERIOD_NS && taken < rise_time + 32 * period_ns)
      fail($sformatf("%s: address taken %0.1f ns after rst_n fell, while the core is in reset, ended OKAY", what,
                     taken - fall_time));
    if (kind >= STATE_UNMAPPED_READ) begin
      if (response !== 1'b1)
        fail($sformatf("%s: ended OKAY", what));
      return;
    end
    if (response === 1'b1) begin
      cut_error++;
      return;
    end
    cut_okay++;
    if (waits == 0)
      fail($sformatf("%s: OKAY with no wait state, so the transfer never reached the core", what));
    if (kind != STATE_RECEPTOR_WRITE && rdata !== expected)
      fail($sformatf("%s: OKAY with %h, expected %h", what, rdata, expected));
  endfunction

  // read until the core serves again, which it must from 3 hclk cycles after the core reset ends
  task automatic core_reset_recover(string where, realtime rise_time);
    logic response;
    logic [31:0] value;
    int waits;
    int refused;
    realtime start_time;
    realtime served_from;
    served_from = rise_time + 40 * period_ns + 3 * HCLK_PERIOD_NS;
    refused = 0;
    forever begin
      ahb_align();
      start_time = $realtime + HCLK_PERIOD_NS - SKEW_NS;
      ahb_address(1'b0, ID_ADDRESS);
      ahb_wait(waits, response, value);
      ahb_release();
      ahb_wait(waits, response, value);
      if (response === 1'b0) begin
        if (value !== ID_VALUE)
          fail($sformatf("%s: ID reads %h after the core reset", where, value));
        break;
      end
      refused++;
      if (start_time >= served_from || refused > 100) begin
        fail($sformatf("%s: read of ID with its address taken %0.1f ns after rst_n rose ended with ERROR", where,
                       start_time - rise_time));
        break;
      end
    end
    value = '0;
    for (int tries = 0; tries < 100 && value[1:0] !== 2'b11; tries++)
      ahb_read(STATUS_ADDRESS, value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("%s: STATUS %h after the core reset, expected IDLE and STOPPED", where, value));
  endtask

  // one pair of transfers with rst_n falling offset ns after the first one's address edge
  task automatic cut_pair(int kind, int trial, real offset, int low_cycles);
    logic [15:0] address;
    logic [15:0] next_address;
    int next_kind;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] old_value;
    logic [31:0] value;
    logic response [2];
    logic [31:0] rdata [2];
    int waits [2];
    realtime taken [2];
    realtime address_edge;
    realtime fall_time;
    realtime rise_time;
    int state;
    string where;

    // set up the transfer
    data = 32'd0;
    case (kind)
      STATE_ID_READ: begin
        address = ID_ADDRESS;
        expected = ID_VALUE;
      end
      STATE_WINDOW_READ: begin
        address = window_address(trial % 8, 6);
        expected = 32'h6000_0000 | 32'(trial);
        ahb_write(address, expected);
      end
      STATE_RECEPTOR_READ: begin
        address = receptor_address(7, 0, 15, trial % 8);
        expected = known_value(address);
      end
      STATE_RECEPTOR_WRITE: begin
        address = receptor_address(trial % 2 == 0 ? 0 : 7, 0, trial % 2 == 0 ? 0 : 15, trial % 8);
        old_value = known_value(address);
        data = 32'hA000_0000 | 32'(trial << 8) | 32'(kind);
        expected = data;
      end
      default: begin
        address = UNMAPPED_ADDRESS;
        expected = 32'd0;
      end
    endcase

    next_kind = kind == STATE_UNMAPPED_PAIR ? STATE_UNMAPPED_READ : STATE_ID_READ;
    next_address = kind == STATE_UNMAPPED_PAIR ? UNMAPPED_ADDRESS : ID_ADDRESS;

    // address phase of the first transfer from edge - hclk to edge
    ahb_align();
    address_edge = $realtime - SKEW_NS + HCLK_PERIOD_NS;
    fork
      begin
        #(address_edge + offset - $realtime);
        state = port_state();
        rst_n = 1'b0;
        fall_time = $realtime;
        repeat (low_cycles) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        rise_time = $realtime;
      end
      begin
        ahb_address(kind == STATE_RECEPTOR_WRITE, address);
        ahb_wait(waits[0], response[0], rdata[0]);
        taken[0] = $realtime - SKEW_NS;
        ahb_address(1'b0, next_address);
        hwdata = data;
        ahb_wait(waits[0], response[0], rdata[0]);
        taken[1] = $realtime - SKEW_NS;
        ahb_release();
        hwdata = 32'd0;
        ahb_wait(waits[1], response[1], rdata[1]);
      end
    join

    // refine a fall in a data phase
    if (state == AT_DATA && fall_time < taken[1])
      state = data_state(fall_time, taken[0], response[0], fewest_waits[kind][0], most_waits[kind][0]);
    else if (state == AT_DATA)
      state = data_state(fall_time, taken[1], response[1], fewest_waits[kind][1], most_waits[kind][1]);
    state_hits[state]++;

    where = $sformatf("rst_n fell %0.2f ns after the address edge (%s), low %0d clk cycles", offset,
                      state_name(state), low_cycles);
    check_cut_response(where, kind, address, response[0], rdata[0], waits[0], taken[0], expected, fall_time,
                       rise_time);
    check_cut_response(where, next_kind, next_address, response[1], rdata[1], waits[1], taken[1], ID_VALUE,
                       fall_time, rise_time);
    core_reset_recover(where, rise_time);

    // a cut write may have been done, and one that ended OKAY was
    if (kind == STATE_RECEPTOR_WRITE) begin
      ahb_read(address, value);
      if (!(value === old_value || value === data))
        fail($sformatf("%s: receptor write to %h left %h, expected %h or %h", where, address, value, old_value, data));
      if (response[0] === 1'b0 && value !== data)
        fail($sformatf("%s: receptor write to %h ended OKAY but left %h", where, address, value));
      register_value[int'(address)] = value;
    end
    $display("[%0d] %s at %0.2f ns (%s): %s %0d wait states, then %s %s %0d wait states", cycle,
             state_kind_name(kind), offset, state_name(state), response_name(response[0]), waits[0],
             state_kind_name(next_kind), response_name(response[1]), waits[1]);
  endtask

  task automatic run_core_reset_states();
    logic response [2];
    logic [31:0] rdata;
    int waits [2];
    int trial;
    real span;
    realtime start;
    string missing;

    run_phases(0, phase_count - 1);
    trial = 0;
    for (int kind = 0; kind < STATE_KINDS; kind++) begin
      // time the pair undisturbed at a few clock phases, then sweep the fall over it
      span = 0.0;
      fewest_waits[kind] = '{AHB_TIMEOUT, AHB_TIMEOUT};
      most_waits[kind] = '{0, 0};
      for (int pass = 0; pass < 4; pass++) begin
        ahb_align();
        start = $realtime - SKEW_NS + HCLK_PERIOD_NS;
        ahb_address(kind == STATE_RECEPTOR_WRITE, kind == STATE_RECEPTOR_WRITE ? receptor_address(7, 0, 15, 0) :
                          kind == STATE_RECEPTOR_READ ? receptor_address(7, 0, 15, 1) :
                          kind >= STATE_UNMAPPED_READ ? UNMAPPED_ADDRESS : ID_ADDRESS);
        ahb_wait(waits[0], response[0], rdata);
        ahb_address(1'b0, kind == STATE_UNMAPPED_PAIR ? UNMAPPED_ADDRESS : ID_ADDRESS);
        hwdata = known_value(receptor_address(7, 0, 15, 0));
        ahb_wait(waits[0], response[0], rdata);
        ahb_release();
        ahb_wait(waits[1], response[1], rdata);
        for (int index = 0; index < 2; index++) begin
          if (waits[index] < fewest_waits[kind][index])
            fewest_waits[kind][index] = waits[index];
          if (waits[index] > most_waits[kind][index])
            most_waits[kind][index] = waits[index];
        end
        if ($realtime - SKEW_NS - start > span)
          span = $realtime - SKEW_NS - start;
        repeat (pass + 1) @(posedge clk);
      end
      $display("[%0d] %s and its next transfer take up to %0.1f ns undisturbed, %0d to %0d and %0d to %0d wait states",
               cycle, state_kind_name(kind), span, fewest_waits[kind][0], most_waits[kind][0], fewest_waits[kind][1],
               most_waits[kind][1]);

      // Start off the hclk grid, so that rst_n never falls on an hclk edge.
      for (real offset = -HCLK_PERIOD_NS + 2 * SKEW_NS + 0.05; offset < span; offset += FALL_STEP_NS) begin
        cut_pair(kind, trial, offset, trial % 2 == 0 ? 1 : 40);
        trial++;
      end
    end

    missing = "";
    for (int state = 0; state < AT_STATES; state++) begin
      $display("[%0d] rst_n fell %0d times in state: %s", cycle, state_hits[state], state_name(state));
      if (state_hits[state] == 0 && state != AT_IDLE && state != AT_WAITING)
        missing = {missing, " ", state_name(state), ";"};
    end
    if (missing != "")
      fail({"core_reset_states: rst_n never fell in these states:", missing});
    $display("[%0d] %0d cut pairs: %0d transfers ended OKAY and %0d with ERROR, %0d served after a fall while waiting",
             cycle, trial, cut_okay, cut_error, done_served);
  endtask

  task automatic run_generic(int gap, int ready, int stall = 0);
    gap_percent = gap;
    ready_percent = ready;
    stall_permille = stall;
    watch_status = 1;
    run_phases(0, phase_count - 1);
  endtask

  // LAST_EVENT runs. They build their own traffic. Most hits have time stamp
  // 0 and fail the time window that the runs set. The hits of the tiles part
  // pass it on layer 2, whose windows give each hit to tile 2 or tile 5.
  // Every weight stays 0, so no event has tracks, and each event leaves as
  // one EOE word on each track link.
  localparam logic [31:0] DROP_WINDOW = 32'h0FFF_0010;
  localparam logic [31:0] ID_STEP = 32'h1357_9BDF;
  localparam int ROUTED_LAYER = 2;

  logic [31:0] event_id = 32'hF9A5_96C1;
  int last_event_reads = 0;
  int last_event_races = 0;

  function automatic logic [31:0] new_id();
    event_id += ID_STEP;
    return event_id;
  endfunction

  function automatic logic [47:0] dropped_hit(int number);
    return {1'b0, 3'(number), 16'(number * 40503), 16'(~number), 12'd0};
  endfunction

  function automatic logic [31:0] routed_window(int tile);
    case (tile)
      2: return 32'h7FFF_0000;
      5: return 32'hFFFF_8000;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [47:0] routed_hit(int number);
    return {1'b0, 3'(ROUTED_LAYER), 16'(number * 40503), 16'(~number), 12'h010};
  endfunction

  task automatic offer_hits(int link, int count, bit routed = 0);
    for (int number = 0; number < count; number++)
      link_queue[link].push_back(routed ? routed_hit(number) : dropped_hit(number));
  endtask

  // bits 46:32 of an EOE word are ignored
  task automatic offer_event(int link, logic [31:0] id, int hits, bit routed = 0);
    offer_hits(link, hits, routed);
    link_queue[link].push_back({1'b1, 15'h2A5A, id});
  endtask

  function automatic void expect_event(logic [31:0] id, bit misaligned);
    for (int link = 0; link < 2; link++) begin
      event_first[link].push_back(expected_tracks[link].size());
      event_count[link].push_back(0);
      event_eoe[link].push_back({1'b1, 30'd0, misaligned, id});
    end
  endfunction

  task automatic drain_links(string where);
    longint waited;
    waited = 0;
    while ((link_queue[0].size() != 0 || link_queue[1].size() != 0) && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail($sformatf("%s: links did not take their words, %0d and %0d left", where, link_queue[0].size(),
                     link_queue[1].size()));
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_events();
    longint waited;
    waited = 0;
    while ((seen_events[0] < event_eoe[0].size() || seen_events[1] < event_eoe[1].size()) && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // A read that meets the acceptance of an EOE word may return the ID held
  // before that word or the word's own, so any ID that the link held during
  // the access passes.
  function automatic void check_last_event(int link, logic [31:0] value, logic [31:0] held, int first,
                                           string where);
    if (eoe_ids[link].size() > first)
      last_event_races++;
    if (value === held)
      return;
    for (int index = first; index < eoe_ids[link].size(); index++)
      if (value === eoe_ids[link][index])
        return;
    fail($sformatf("%s: LAST_EVENT%0d reads %h, expected %h%s", where, link, value, held,
                   eoe_ids[link].size() > first ? " or an ID taken during the read" : ""));
  endfunction

  task automatic read_last_event(int link, output logic [31:0] value, input string where);
    logic response;
    logic [31:0] held;
    int first;
    int waits;
    first = eoe_ids[link].size();
    held = last_event[link];
    ahb_transfer(1'b0, last_event_address(link), 32'd0, response, value, waits);
    last_event_reads++;
    if (response !== 1'b0)
      fail($sformatf("%s: read of LAST_EVENT%0d ended with ERROR", where, link));
    else
      check_last_event(link, value, held, first, where);
  endtask

  task automatic expect_last_events(logic [31:0] id0, logic [31:0] id1, string where);
    logic [31:0] value0;
    logic [31:0] value1;
    read_last_event(0, value0, where);
    read_last_event(1, value1, where);
    if (value0 !== id0 || value1 !== id1)
      fail($sformatf("%s: LAST_EVENT0 %h and LAST_EVENT1 %h, expected %h and %h", where, value0, value1, id0, id1));
    $display("[%0d] %s: LAST_EVENT0 %h, LAST_EVENT1 %h", cycle, where, value0, value1);
  endtask

  task automatic sized_read(input logic [15:0] address, input logic [2:0] size, output logic response);
    int waits;
    logic [31:0] rdata;
    ahb_align();
    ahb_address(1'b0, address, size);
    ahb_wait(waits, response, rdata);
    ahb_release();
    ahb_wait(waits, response, rdata);
  endtask

  task automatic last_event_setup();
    ahb_write(TIME_WINDOW_ADDRESS, DROP_WINDOW);
    ahb_write(CTRL_ADDRESS, 32'd1);
    link_enable = 1;
  endtask

  task automatic wait_stopped(int left0, int left1, string where);
    logic [31:0] status;
    int tries;
    for (tries = 0; tries < 400; tries++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (status[1] === 1'b1 && link_queue[0].size() == left0 && link_queue[1].size() == left1)
        break;
    end
    if (tries == 400) begin
      fail($sformatf("%s: STATUS %h with %0d and %0d words offered, expected STOPPED with %0d and %0d", where,
                     status, link_queue[0].size(), link_queue[1].size(), left0, left1));
      return;
    end
    repeat (300) begin
      @(posedge clk);
      if (link_queue[0].size() != left0 || link_queue[1].size() != left1 || hit_ready !== 2'b00) begin
        fail($sformatf("%s: a link takes words after STATUS showed STOPPED", where));
        return;
      end
    end
    ahb_read(STATUS_ADDRESS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("%s: STATUS %h lost STOPPED", where, status));
    $display("[%0d] %s: both links stopped with %0d and %0d words offered", cycle, where, left0, left1);
  endtask

  // drop the traffic and the events that a core reset cut off
  task automatic drop_link_traffic();
    link_enable = 0;
    for (int link = 0; link < 2; link++) begin
      link_queue[link].delete();
      got_tracks[link].delete();
      while (event_eoe[link].size() > seen_events[link]) begin
        void'(event_eoe[link].pop_back());
        void'(event_first[link].pop_back());
        void'(event_count[link].pop_back());
      end
    end
    track_held = '0;
    last_event = '{32'd0, 32'd0};
  endtask

  // assert rst_n now, and drop the traffic once its first clk edge has acted
  task automatic last_event_reset_fall(int low_cycles, string where);
    reset_watch = 1;
    rst_n = 1'b0;
    $display("[%0d] %s: rst_n falls for %0d clk cycles, %0d and %0d words offered", cycle, where, low_cycles,
             link_queue[0].size(), link_queue[1].size());
    fork
      watch_reset_outputs(1);
      begin
        repeat (low_cycles) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b1;
      end
    join_none
    @(posedge clk);
    @(negedge clk);
    drop_link_traffic();
  endtask

  // A long reset is followed by a read in the first hclk cycle from which
  // every access must be served, a short one by reads back to back from the
  // release until one is served.
  task automatic last_event_reset_served(int low_cycles, string where);
    logic response;
    logic [31:0] value;
    int waits;
    int refused;
    realtime rise_time;
    realtime served_from;
    realtime start_time;

    // the fabric side sees the reset begin up to 3 hclk cycles late
    if (low_cycles >= 40) begin
      repeat (4) @(posedge hclk);
      ahb_transfer(1'b0, last_event_address(0), 32'd0, response, value, waits);
      if (response !== 1'b1)
        fail($sformatf("%s: read of LAST_EVENT0 during the core reset ended OKAY", where));
    end
    wait (rst_n === 1'b1);
    rise_time = $realtime;
    served_from = rise_time + 40 * period_ns + 3 * HCLK_PERIOD_NS;

    if (low_cycles >= 40) begin
      @(posedge hclk);
      while ($realtime + 2 * HCLK_PERIOD_NS < served_from)
        @(posedge hclk);
      start_time = $realtime + 2 * HCLK_PERIOD_NS;
      ahb_transfer(1'b0, last_event_address(0), 32'd0, response, value, waits);
      if (response !== 1'b0 || value !== 32'd0)
        fail($sformatf("%s: read of LAST_EVENT0 in the first cycle after the core reset ended %s with %h",
                       where, response_name(response), value));
      $display("[%0d] %s: read with its address taken %0.1f ns after rst_n rose served with %0d wait states",
               cycle, where, start_time - rise_time, waits);
    end else begin
      refused = 0;
      forever begin
        start_time = $realtime;
        ahb_transfer(1'b0, last_event_address(1), 32'd0, response, value, waits);
        if (response === 1'b0)
          break;
        refused++;
        if (start_time >= served_from || refused > 100) begin
          fail($sformatf("%s: read of LAST_EVENT1 started %0.1f ns after rst_n rose ended with ERROR", where,
                         start_time - rise_time));
          break;
        end
      end
      if (refused == 0)
        fail($sformatf("%s: no read ended with ERROR during the core reset", where));
      if ($realtime < rise_time + 32 * period_ns)
        fail($sformatf("%s: read served %0.1f ns after rst_n rose, before 32 clk cycles", where,
                       $realtime - rise_time));
      if (value !== 32'd0)
        fail($sformatf("%s: LAST_EVENT1 reads %h after the core reset", where, value));
      $display("[%0d] %s: read served %0.1f ns after rst_n rose, after %0d ERROR responses", cycle, where,
               $realtime - rise_time, refused);
    end
    expect_last_events(32'd0, 32'd0, where);
    reset_watch = 0;
    last_event_setup();
  endtask

  // assert rst_n between clk edges
  task automatic last_event_core_reset(int low_cycles, string where);
    @(posedge clk);
    #(0.3 * period_ns);
    last_event_reset_fall(low_cycles, where);
    last_event_reset_served(low_cycles, where);
  endtask

  // Cut a read of LAST_EVENT with rst_n, a number of hclk edges and a part of
  // a cycle into its data phase. The fabric side sees the core reset up to 3
  // hclk cycles late, so a read that still holds hreadyout low when rst_n
  // falls ends with ERROR, or OKAY with the ID if the core had done it. One
  // that has ended returns the ID that its link held.
  int cut_waiting = 0;
  int cut_waiting_okay = 0;
  int cut_ended = 0;

  task automatic last_event_cut_read(int link, int edges, real fraction, int low_cycles);
    string where;
    logic response;
    logic [31:0] value;
    logic [31:0] held;
    int first;
    int waits;
    bit waiting;

    where = $sformatf("read of LAST_EVENT%0d cut %0d edges into its data phase", link, edges);
    first = eoe_ids[link].size();
    held = last_event[link];
    ahb_align();
    ahb_address(1'b0, last_event_address(link));
    ahb_wait(waits, response, value);
    ahb_release();
    fork
      begin
        repeat (edges) @(posedge hclk);
        #(fraction * HCLK_PERIOD_NS);
        waiting = hreadyout === 1'b0;
        last_event_reset_fall(low_cycles, where);
      end
      ahb_wait(waits, response, value);
    join

    if (waiting) begin
      cut_waiting++;
      if (response === 1'b0) begin
        cut_waiting_okay++;
        check_last_event(link, value, held, first, where);
      end else if (response !== 1'b1) begin
        fail($sformatf("%s: unknown response after %0d wait states", where, waits));
      end
    end else begin
      cut_ended++;
      if (response !== 1'b0)
        fail($sformatf("%s: ended with ERROR, although it had ended before rst_n fell", where));
      else
        check_last_event(link, value, held, first, where);
    end
    $display("[%0d] %s: %s, %s after %0d wait states", cycle, where,
             waiting ? "waiting" : "ended", response_name(response), waits);
    last_event_reset_served(low_cycles, where);
  endtask

  task automatic last_event_reset_values();
    logic response;
    expect_last_events(32'd0, 32'd0, "after power-on");
    // read-only: writes end OKAY and change nothing, other sizes and offsets end with ERROR
    for (int link = 0; link < 2; link++) begin
      ahb_write(last_event_address(link), 32'hFFFF_FFFF);
      sized_read(last_event_address(link), 3'd0, response);
      if (response !== 1'b1)
        fail($sformatf("byte read of LAST_EVENT%0d ended OKAY", link));
      sized_read(last_event_address(link) + 16'd2, 3'd2, response);
      if (response !== 1'b1)
        fail($sformatf("unaligned read of LAST_EVENT%0d ended OKAY", link));
    end
    expect_last_events(32'd0, 32'd0, "after writes");
  endtask

  task automatic last_event_follow();
    logic [31:0] id;
    logic [31:0] previous;
    logic [31:0] value;
    int lead;
    int reads;
    int races;

    // one link an EOE word ahead of the other, each way
    previous = last_event[0];
    for (int step = 0; step < 4; step++) begin
      id = new_id();
      lead = step % 2;
      expect_event(id, 1'b0);
      offer_event(lead, id, 12 + step);
      drain_links("follow");
      if (lead == 0)
        expect_last_events(id, previous, "follow, link 0 ahead");
      else
        expect_last_events(previous, id, "follow, link 1 ahead");
      offer_event(1 - lead, id, 7);
      drain_links("follow");
      expect_last_events(id, id, "follow, both links");
      previous = id;
    end

    // reads while the links take words
    reads = last_event_reads;
    races = last_event_races;
    for (int number = 0; number < 24; number++) begin
      id = new_id();
      expect_event(id, 1'b0);
      offer_event(0, id, $urandom_range(60));
      offer_event(1, id, $urandom_range(60));
    end
    while (link_queue[0].size() != 0 || link_queue[1].size() != 0) begin
      read_last_event(0, value, "follow in traffic");
      read_last_event(1, value, "follow in traffic");
    end
    $display("[%0d] follow: %0d reads during traffic, %0d of them met an EOE word", cycle,
             last_event_reads - reads, last_event_races - races);
    drain_links("follow");
    expect_last_events(id, id, "follow after traffic");
  endtask

  task automatic last_event_lost();
    logic [31:0] previous;
    logic [31:0] lost;
    logic [31:0] next;

    // link 1 loses the EOE word of an event, then link 0 loses one
    for (int link = 1; link >= 0; link--) begin
      previous = last_event[0];
      lost = new_id();
      next = new_id();
      expect_event(lost, 1'b1);
      expect_event(next, 1'b1);
      offer_event(1 - link, lost, 30);
      offer_hits(link, 30);
      drain_links("lost EOE");
      if (link == 1)
        expect_last_events(lost, previous, "link 1 lost an EOE");
      else
        expect_last_events(previous, lost, "link 0 lost an EOE");
      offer_event(link, next, 25);
      drain_links("lost EOE");
      expect_last_events(link == 1 ? lost : next, link == 1 ? next : lost,
                         $sformatf("link %0d took its next EOE", link));
      offer_event(1 - link, next, 25);
      drain_links("lost EOE");
      expect_last_events(next, next, "realigned");
    end
    next = new_id();
    expect_event(next, 1'b0);
    offer_event(0, next, 10);
    offer_event(1, next, 10);
    drain_links("lost EOE");
    expect_last_events(next, next, "aligned again");
  endtask

  task automatic last_event_stop();
    logic [31:0] value;
    logic [31:0] ids [9];
    for (int index = 0; index < 9; index++)
      ids[index] = new_id();

    // link 0 just after an EOE word, link 1 inside the next event: both end on that event
    expect_event(ids[0], 1'b0);
    expect_event(ids[1], 1'b0);
    expect_event(ids[2], 1'b0);
    offer_event(0, ids[0], 20);
    offer_event(1, ids[0], 20);
    offer_hits(1, 10);
    drain_links("stop");
    ahb_write(CTRL_ADDRESS, 32'd0);
    expect_last_events(ids[0], ids[0], "RUN cleared");
    offer_event(0, ids[1], 15);
    offer_event(0, ids[2], 120);
    offer_event(1, ids[1], 5);
    offer_event(1, ids[2], 120);
    wait_stopped(121, 121, "stop with link 1 inside an event");
    expect_last_events(ids[1], ids[1], "stopped");
    ahb_write(CTRL_ADDRESS, 32'd1);
    for (int link = 0; link < 2; link++) begin
      read_last_event(link, value, "RUN set");
      if (last_event[link] == ids[1] && value !== ids[1])
        fail($sformatf("LAST_EVENT%0d reads %h after RUN was set, expected %h", link, value, ids[1]));
    end
    drain_links("stop");
    expect_last_events(ids[2], ids[2], "running again");

    // link 0 one EOE word ahead, link 1 with none since RUN was set: link 1 follows
    expect_event(ids[3], 1'b0);
    expect_event(ids[4], 1'b0);
    offer_event(0, ids[3], 20);
    drain_links("stop");
    ahb_write(CTRL_ADDRESS, 32'd0);
    expect_last_events(ids[3], ids[2], "RUN cleared, link 0 ahead");
    offer_event(0, ids[4], 20);
    offer_event(1, ids[3], 20);
    offer_event(1, ids[4], 20);
    wait_stopped(21, 21, "stop with link 0 ahead");
    expect_last_events(ids[3], ids[3], "stopped");
    ahb_write(CTRL_ADDRESS, 32'd1);
    drain_links("stop");
    expect_last_events(ids[4], ids[4], "running again");

    // link 1 lost an EOE word and is inside an event: link 0 waits, then follows it
    expect_event(ids[5], 1'b1);
    expect_event(ids[6], 1'b1);
    expect_event(ids[7], 1'b0);
    offer_event(0, ids[5], 20);
    offer_hits(1, 20);
    drain_links("stop");
    ahb_write(CTRL_ADDRESS, 32'd0);
    expect_last_events(ids[5], ids[4], "RUN cleared after a lost EOE");
    offer_event(0, ids[6], 20);
    offer_event(0, ids[7], 20);
    offer_event(1, ids[6], 10);
    offer_event(1, ids[7], 20);
    wait_stopped(21, 21, "stop after a lost EOE");
    expect_last_events(ids[6], ids[6], "stopped");
    ahb_write(CTRL_ADDRESS, 32'd1);
    drain_links("stop");
    expect_last_events(ids[7], ids[7], "running again");
  endtask

  task automatic last_event_fabric();
    logic [31:0] id;
    logic [31:0] value;
    logic [31:0] held;
    logic cut_response;
    logic next_response;
    bit cut_done;
    int first;
    int link;

    for (int number = 0; number < 24; number++) begin
      id = new_id();
      expect_event(id, 1'b0);
      offer_event(0, id, 40);
      offer_event(1, id, 40);
    end
    // cut a read of one register, then read the other in the first cycle after the release
    for (int delay = 0; delay < 8; delay++) begin
      repeat (10) @(posedge hclk);
      link = delay % 2;
      if (link_queue[0].size() == 0 || link_queue[1].size() == 0)
        fail($sformatf("fabric reset %0d: the links have taken all their words", delay));
      first = eoe_ids[1 - link].size();
      held = last_event[1 - link];
      fabric_reset_during(1'b0, last_event_address(link), 32'd0, delay, 2, 1'b0, last_event_address(1 - link),
                          32'd0, cut_done, cut_response, next_response, value);
      if (next_response !== 1'b0)
        fail($sformatf("fabric reset %0d: read of LAST_EVENT%0d after the release ended with ERROR", delay,
                       1 - link));
      else
        check_last_event(1 - link, value, held, first, "fabric reset in traffic");
      $display("[%0d] fabric reset %0d data-phase cycles into a read, %0d and %0d words offered: LAST_EVENT%0d %h",
               cycle, delay, link_queue[0].size(), link_queue[1].size(), 1 - link, value);
    end
    drain_links("fabric reset");
    expect_last_events(id, id, "after fabric resets in traffic");

    // with the links idle the values are exact
    fabric_reset_during(1'b0, last_event_address(1), 32'd0, 1, 3, 1'b0, last_event_address(0), 32'd0, cut_done,
                        cut_response, next_response, value);
    if (next_response !== 1'b0 || value !== id)
      fail($sformatf("fabric reset: first read after the release ended %s with %h, expected %h",
                     response_name(next_response), value, id));
    expect_last_events(id, id, "after a fabric reset");
  endtask

  task automatic last_event_core();
    logic [31:0] id;
    int start [2];

    for (int number = 0; number < 10; number++) begin
      id = new_id();
      expect_event(id, 1'b0);
      offer_event(0, id, 30);
      offer_event(1, id, 30);
    end
    start = link_eoes;
    while (link_eoes[0] < start[0] + 3 || link_eoes[1] < start[1] + 3)
      @(posedge clk);
    last_event_core_reset(80, "core reset in traffic");

    // each register reads 0 until its own link takes an EOE word
    id = new_id();
    expect_event(id, 1'b0);
    offer_event(0, id, 10);
    drain_links("core reset");
    expect_last_events(id, 32'd0, "first EOE on link 0");
    offer_event(1, id, 10);
    drain_links("core reset");
    expect_last_events(id, id, "first EOE on both links");

    last_event_core_reset(1, "one-cycle core reset");
    id = new_id();
    expect_event(id, 1'b0);
    offer_event(0, id, 10);
    offer_event(1, id, 10);
    drain_links("core reset");
    expect_last_events(id, id, "running after the core reset");

    // cut reads from the address phase to past their end, then four with an event in flight
    for (int cut = 0; cut < 18; cut++) begin
      id = new_id();
      expect_event(id, 1'b0);
      offer_event(0, id, cut < 14 ? 4 : 40);
      offer_event(1, id, cut < 14 ? 4 : 40);
      if (cut < 14)
        drain_links("cut read");
      last_event_cut_read((cut / 2) % 2, cut < 14 ? cut / 2 : cut - 13, cut % 2 == 0 ? 0.25 : 0.65,
                          cut % 3 == 0 ? 40 : 1);
    end
    if (cut_waiting == 0 || cut_ended == 0)
      fail($sformatf("cut reads: %0d waiting and %0d ended when rst_n fell, expected some of each", cut_waiting,
                     cut_ended));
    $display("[%0d] cut reads: %0d waiting in the crossing (%0d of them served), %0d ended before rst_n fell",
             cycle, cut_waiting, cut_waiting_okay, cut_ended);
    id = new_id();
    expect_event(id, 1'b0);
    offer_event(0, id, 10);
    offer_event(1, id, 10);
    drain_links("cut read");
    expect_last_events(id, id, "running after the cut reads");
  endtask

  // Follow both registers while the hits reach two tiles, which hold the
  // links back. The counters show that every hit passed the windows.
  task automatic last_event_tiles();
    logic [31:0] id;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] start_counts [4];
    logic [31:0] end_counts [4];
    int offered [2];
    int hits;
    int reads;
    int races;
    int apart;

    // Stop, and give layer 2 to the two tiles with their receptors written.
    // An unwritten receptor holds X in a four-state simulation, and a tile
    // that meets one stalls there.
    ahb_write(CTRL_ADDRESS, 32'd0);
    status = '0;
    for (int tries = 0; tries < 400 && status[1:0] !== 2'b11; tries++)
      ahb_read(STATUS_ADDRESS, status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("tiles: STATUS %h after RUN was cleared, expected IDLE and STOPPED", status));
    for (int tile = 0; tile < 8; tile++)
      ahb_write(window_address(tile, ROUTED_LAYER), routed_window(tile));
    for (int row = 0; row < 16; row++)
      for (int column = 0; column < 8; column++) begin
        ahb_write(receptor_address(2, ROUTED_LAYER, row, column), 32'd0);
        ahb_write(receptor_address(5, ROUTED_LAYER, row, column), 32'd0);
      end
    ahb_write(CTRL_ADDRESS, 32'd1);

    ahb_read(HITS_IN0_ADDRESS, start_counts[0]);
    ahb_read(HITS_IN1_ADDRESS, start_counts[1]);
    ahb_read(TIME_DROPS_ADDRESS, start_counts[2]);
    ahb_read(UNROUTED_ADDRESS, start_counts[3]);
    offered = '{0, 0};
    for (int number = 0; number < 16; number++) begin
      id = new_id();
      expect_event(id, 1'b0);
      for (int link = 0; link < 2; link++) begin
        hits = $urandom_range(60, 8);
        offer_event(link, id, hits, 1);
        offered[link] += hits;
      end
    end

    // read both registers until the links have taken every word
    reads = last_event_reads;
    races = last_event_races;
    apart = 0;
    while (link_queue[0].size() != 0 || link_queue[1].size() != 0) begin
      if (last_event[0] !== last_event[1])
        apart++;
      read_last_event(0, value, "tiles");
      read_last_event(1, value, "tiles");
    end
    drain_links("tiles");
    expect_last_events(id, id, "tiles after traffic");

    // check that the hits reached the tiles
    ahb_read(HITS_IN0_ADDRESS, end_counts[0]);
    ahb_read(HITS_IN1_ADDRESS, end_counts[1]);
    ahb_read(TIME_DROPS_ADDRESS, end_counts[2]);
    ahb_read(UNROUTED_ADDRESS, end_counts[3]);
    if (end_counts[0] - start_counts[0] != 32'(offered[0]) || end_counts[1] - start_counts[1] != 32'(offered[1]))
      fail($sformatf("tiles: HITS_IN0 and HITS_IN1 rose by %0d and %0d, expected %0d and %0d",
                     end_counts[0] - start_counts[0], end_counts[1] - start_counts[1], offered[0], offered[1]));
    if (end_counts[2] != start_counts[2] || end_counts[3] != start_counts[3])
      fail($sformatf("tiles: TIME_DROPS rose by %0d and UNROUTED by %0d, expected no dropped hit",
                     end_counts[2] - start_counts[2], end_counts[3] - start_counts[3]));
    if (apart == 0)
      fail("tiles: the links were never at different events during the reads");
    $display("[%0d] tiles: %0d and %0d hits, %0d reads, %0d of them met an EOE word, %0d with the links apart",
             cycle, offered[0], offered[1], last_event_reads - reads, last_event_races - races, 2 * apart);
  endtask

  task automatic run_last_event(string part);
    gap_percent = 20;
    ready_percent = 70;
    if (part == "all" || part == "reset")
      last_event_reset_values();
    last_event_setup();
    if (part == "all" || part == "follow")
      last_event_follow();
    if (part == "all" || part == "tiles")
      last_event_tiles();
    if (part == "all" || part == "lost")
      last_event_lost();
    if (part == "all" || part == "stop")
      last_event_stop();
    if (part == "all" || part == "fabric")
      last_event_fabric();
    if (part == "all" || part == "core")
      last_event_core();
    wait_events();
    $display("[%0d] %0d reads of LAST_EVENT0 and LAST_EVENT1, %0d of them met an EOE word", cycle,
             last_event_reads, last_event_races);
  endtask

  task automatic finish_run();
    repeat (300) @(posedge clk);
    for (int link = 0; link < 2; link++) begin
      if (seen_events[link] != event_eoe[link].size())
        fail($sformatf("link %0d: %0d events seen, %0d expected", link, seen_events[link], event_eoe[link].size()));
      if (got_tracks[link].size() != 0)
        fail($sformatf("link %0d: %0d track words without their EOE word", link, got_tracks[link].size()));
    end
    if (status_reads != 0)
      $display("[%0d] %0d STATUS reads during traffic, %0d of them IDLE, %0d judged for the tiles' idle bits", cycle,
               status_reads, idle_reads, tile_idle_reads);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  task automatic clock_loop();
    real low;
    real high;
    low = $floor(period_ns * 500.0) / 1000.0;
    high = period_ns - low;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  endtask

  task automatic hclk_loop();
    #1.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    ahb_single = $test$plusargs("ahb_single");
    void'($urandom(seed));
    case (test)
      "workload": watchdog_us = 200.0;
      "core_reset": watchdog_us = 250.0;
      default: watchdog_us = 150.0;
    endcase
    $display("[0] test %s, clk period %0.3f ns, hclk period %0.1f ns, seed %0d", test, period_ns, HCLK_PERIOD_NS,
             seed);
    case (test)
      "last_event", "last_event_reset", "last_event_follow", "last_event_lost", "last_event_stop",
      "last_event_fabric", "last_event_core", "last_event_tiles": ;
      "fabric_reset": load_case("fabric_reset_receptor");
      default: load_case(test);
    endcase
    fork
      clock_loop();
      hclk_loop();
    join_none
    power_on_reset();
    case (test)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_resets();
      "reset_pulses": run_reset_pulses();
      "prompt_tracks": run_generic(30, 50, 3);
      "sparse_events": run_generic(30, 50, 3);
      "dropped_eoe": run_eoe_faults();
      "overflow": run_generic(10, 80, 3);
      "receptor_access": run_receptor_access();
      "register_map": run_generic(0, 100);
      "routing": run_generic(50, 40);
      "last_event": run_last_event("all");
      "last_event_reset": run_last_event("reset");
      "last_event_follow": run_last_event("follow");
      "last_event_lost": run_last_event("lost");
      "last_event_stop": run_last_event("stop");
      "last_event_fabric": run_last_event("fabric");
      "last_event_core": run_last_event("core");
      "last_event_tiles": run_last_event("tiles");
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    $display("[%0d] ERROR: watchdog: run %s did not end within %0.0f us", cycle, test, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
