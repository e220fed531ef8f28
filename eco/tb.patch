--- a/tb/ness_tf_tb.sv
+++ b/tb/ness_tf_tb.sv
@@ -30,7 +30,9 @@
 
   // register map
   localparam logic [15:0] ID_ADDRESS = 16'h0000;
+  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
+  localparam logic [15:0] TIME_WINDOW_ADDRESS = 16'h000C;
   localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0010;
   localparam logic [15:0] DIST_SHIFT_ADDRESS = 16'h0014;
   localparam logic [31:0] ID_VALUE = 32'h4E54_4601;
@@ -50,6 +52,10 @@
     return 16'h8000 + 16'(4 * (1024 * tile + 128 * layer + 8 * row + column));
   endfunction
 
+  function automatic logic [15:0] last_event_address(int link);
+    return link == 0 ? 16'h0048 : 16'h004C;
+  endfunction
+
   // run settings
   string test = "";
   real period_ns = 0.941;
@@ -210,14 +216,21 @@
   bit link_enable = 0;
   int gap_percent = 0;
 
+  // EOE words taken on each link: every ID since power-on, and the last one since the core reset
+  logic [31:0] eoe_ids [2][$];
+  logic [31:0] last_event [2] = '{32'd0, 32'd0};
+
   always @(posedge clk) begin
     for (int link = 0; link < 2; link++) begin
       if (hit_valid[link] && hit_ready[link] === 1'b1 && link_queue[link].size() != 0) begin
         void'(link_queue[link].pop_front());
         link_accepted[link]++;
         last_take_cycle = cycle;
-        if (hit_data[link][47])
+        if (hit_data[link][47]) begin
           link_eoes[link]++;
+          eoe_ids[link].push_back(hit_data[link][31:0]);
+          last_event[link] = hit_data[link][31:0];
+        end
       end
       if (!link_enable || link_queue[link].size() == 0) begin
         hit_valid[link] <= 1'b0;
@@ -431,8 +444,17 @@
     ahb_address(payload[48], payload[47:32], payload[51:49], payload[54:53], !payload[56]);
   endtask
 
+  // The cases come from release 1.0's model, which has no LAST_EVENT0 and
+  // LAST_EVENT1. Word accesses to them must now end OKAY, and a read returns
+  // the ID of the last EOE word that the link took.
+  function automatic bit listed_last_event(logic [63:0] payload);
+    return payload[51:49] == 3'd2
+        && (payload[47:32] == last_event_address(0) || payload[47:32] == last_event_address(1));
+  endfunction
+
   function automatic void check_access(logic [63:0] payload, logic response, logic [31:0] rdata, int waits);
     logic [15:0] address;
+    logic expected;
     address = payload[47:32];
     if (payload[56])
       return;
@@ -442,11 +464,14 @@
                        payload[54:53], address, waits, response));
       return;
     end
-    if (response !== payload[52])
+    expected = listed_last_event(payload) ? 1'b0 : payload[52];
+    if (response !== expected)
       fail($sformatf("AHB: %s of %h size %0d ended %s, expected %s", access_kind(payload[48]), address,
-                     payload[51:49], response_name(response), response_name(payload[52])));
+                     payload[51:49], response_name(response), response_name(expected)));
     else if (payload[55] && rdata !== payload[31:0])
       fail($sformatf("AHB: read of %h returned %h, expected %h", address, rdata, payload[31:0]));
+    else if (listed_last_event(payload) && !payload[48] && rdata !== last_event[address[2]])
+      fail($sformatf("AHB: read of %h returned %h, expected %h", address, rdata, last_event[address[2]]));
     if (response === 1'b0 && !payload[48])
       register_value[int'(address)] = rdata;
   endfunction
@@ -1074,6 +1099,510 @@
     run_phases(0, phase_count - 1);
   endtask
 
+  // LAST_EVENT runs. They build their own traffic. Every hit has time stamp 0
+  // and fails the time window that the runs set, so no tile takes a hit and
+  // each event leaves as one EOE word with no tracks on each track link.
+  localparam logic [31:0] DROP_WINDOW = 32'h0FFF_0010;
+  localparam logic [31:0] ID_STEP = 32'h1357_9BDF;
+
+  logic [31:0] event_id = 32'hF9A5_96C1;
+  int last_event_reads = 0;
+  int last_event_races = 0;
+
+  function automatic logic [31:0] new_id();
+    event_id += ID_STEP;
+    return event_id;
+  endfunction
+
+  function automatic logic [47:0] dropped_hit(int number);
+    return {1'b0, 3'(number), 16'(number * 40503), 16'(~number), 12'd0};
+  endfunction
+
+  task automatic offer_hits(int link, int count);
+    for (int number = 0; number < count; number++)
+      link_queue[link].push_back(dropped_hit(number));
+  endtask
+
+  // bits 46:32 of an EOE word are ignored
+  task automatic offer_event(int link, logic [31:0] id, int hits);
+    offer_hits(link, hits);
+    link_queue[link].push_back({1'b1, 15'h2A5A, id});
+  endtask
+
+  function automatic void expect_event(logic [31:0] id, bit misaligned);
+    for (int link = 0; link < 2; link++) begin
+      event_first[link].push_back(expected_tracks[link].size());
+      event_count[link].push_back(0);
+      event_eoe[link].push_back({1'b1, 30'd0, misaligned, id});
+    end
+  endfunction
+
+  task automatic drain_links(string where);
+    longint waited;
+    waited = 0;
+    while ((link_queue[0].size() != 0 || link_queue[1].size() != 0) && waited < 50000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 50000)
+      fail($sformatf("%s: links did not take their words, %0d and %0d left", where, link_queue[0].size(),
+                     link_queue[1].size()));
+    repeat (8) @(posedge clk);
+  endtask
+
+  task automatic wait_events();
+    longint waited;
+    waited = 0;
+    while ((seen_events[0] < event_eoe[0].size() || seen_events[1] < event_eoe[1].size()) && waited < 50000) begin
+      @(posedge clk);
+      waited++;
+    end
+  endtask
+
+  // A read that meets the acceptance of an EOE word may return the ID held
+  // before that word or the word's own, so any ID that the link held during
+  // the access passes.
+  function automatic void check_last_event(int link, logic [31:0] value, logic [31:0] held, int first,
+                                           string where);
+    if (eoe_ids[link].size() > first)
+      last_event_races++;
+    if (value === held)
+      return;
+    for (int index = first; index < eoe_ids[link].size(); index++)
+      if (value === eoe_ids[link][index])
+        return;
+    fail($sformatf("%s: LAST_EVENT%0d reads %h, expected %h%s", where, link, value, held,
+                   eoe_ids[link].size() > first ? " or an ID taken during the read" : ""));
+  endfunction
+
+  task automatic read_last_event(int link, output logic [31:0] value, input string where);
+    logic response;
+    logic [31:0] held;
+    int first;
+    int waits;
+    first = eoe_ids[link].size();
+    held = last_event[link];
+    ahb_transfer(1'b0, last_event_address(link), 32'd0, response, value, waits);
+    last_event_reads++;
+    if (response !== 1'b0)
+      fail($sformatf("%s: read of LAST_EVENT%0d ended with ERROR", where, link));
+    else
+      check_last_event(link, value, held, first, where);
+  endtask
+
+  task automatic expect_last_events(logic [31:0] id0, logic [31:0] id1, string where);
+    logic [31:0] value0;
+    logic [31:0] value1;
+    read_last_event(0, value0, where);
+    read_last_event(1, value1, where);
+    if (value0 !== id0 || value1 !== id1)
+      fail($sformatf("%s: LAST_EVENT0 %h and LAST_EVENT1 %h, expected %h and %h", where, value0, value1, id0, id1));
+    $display("[%0d] %s: LAST_EVENT0 %h, LAST_EVENT1 %h", cycle, where, value0, value1);
+  endtask
+
+  task automatic sized_read(input logic [15:0] address, input logic [2:0] size, output logic response);
+    int waits;
+    logic [31:0] rdata;
+    ahb_align();
+    ahb_address(1'b0, address, size);
+    ahb_wait(waits, response, rdata);
+    ahb_release();
+    ahb_wait(waits, response, rdata);
+  endtask
+
+  task automatic last_event_setup();
+    ahb_write(TIME_WINDOW_ADDRESS, DROP_WINDOW);
+    ahb_write(CTRL_ADDRESS, 32'd1);
+    link_enable = 1;
+  endtask
+
+  task automatic wait_stopped(int left0, int left1, string where);
+    logic [31:0] status;
+    int tries;
+    for (tries = 0; tries < 400; tries++) begin
+      ahb_read(STATUS_ADDRESS, status);
+      if (status[1] === 1'b1 && link_queue[0].size() == left0 && link_queue[1].size() == left1)
+        break;
+    end
+    if (tries == 400) begin
+      fail($sformatf("%s: STATUS %h with %0d and %0d words offered, expected STOPPED with %0d and %0d", where,
+                     status, link_queue[0].size(), link_queue[1].size(), left0, left1));
+      return;
+    end
+    repeat (300) begin
+      @(posedge clk);
+      if (link_queue[0].size() != left0 || link_queue[1].size() != left1 || hit_ready !== 2'b00) begin
+        fail($sformatf("%s: a link takes words after STATUS showed STOPPED", where));
+        return;
+      end
+    end
+    ahb_read(STATUS_ADDRESS, status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("%s: STATUS %h lost STOPPED", where, status));
+    $display("[%0d] %s: both links stopped with %0d and %0d words offered", cycle, where, left0, left1);
+  endtask
+
+  // drop the traffic and the events that a core reset cut off
+  task automatic drop_link_traffic();
+    link_enable = 0;
+    for (int link = 0; link < 2; link++) begin
+      link_queue[link].delete();
+      got_tracks[link].delete();
+      while (event_eoe[link].size() > seen_events[link]) begin
+        void'(event_eoe[link].pop_back());
+        void'(event_first[link].pop_back());
+        void'(event_count[link].pop_back());
+      end
+    end
+    track_held = '0;
+    last_event = '{32'd0, 32'd0};
+  endtask
+
+  // Assert rst_n between clk edges. A long reset is followed by a read in the
+  // first hclk cycle from which every access must be served, a short one by
+  // reads back to back from the release until one is served.
+  task automatic last_event_core_reset(int low_cycles, string where);
+    logic response;
+    logic [31:0] value;
+    int waits;
+    int refused;
+    realtime rise_time;
+    realtime served_from;
+    realtime start_time;
+
+    reset_watch = 1;
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    $display("[%0d] %s: rst_n falls for %0d clk cycles, %0d and %0d words offered", cycle, where, low_cycles,
+             link_queue[0].size(), link_queue[1].size());
+    fork
+      watch_reset_outputs(1);
+      begin
+        repeat (low_cycles) @(posedge clk);
+        #(0.3 * period_ns);
+        rst_n = 1'b1;
+      end
+    join_none
+    @(posedge clk);
+    @(negedge clk);
+    drop_link_traffic();
+
+    // the fabric side sees the reset begin up to 3 hclk cycles late
+    if (low_cycles >= 40) begin
+      repeat (4) @(posedge hclk);
+      ahb_transfer(1'b0, last_event_address(0), 32'd0, response, value, waits);
+      if (response !== 1'b1)
+        fail($sformatf("%s: read of LAST_EVENT0 during the core reset ended OKAY", where));
+    end
+    wait (rst_n === 1'b1);
+    rise_time = $realtime;
+    served_from = rise_time + 40 * period_ns + 3 * HCLK_PERIOD_NS;
+
+    if (low_cycles >= 40) begin
+      @(posedge hclk);
+      while ($realtime + 2 * HCLK_PERIOD_NS < served_from)
+        @(posedge hclk);
+      start_time = $realtime + 2 * HCLK_PERIOD_NS;
+      ahb_transfer(1'b0, last_event_address(0), 32'd0, response, value, waits);
+      if (response !== 1'b0 || value !== 32'd0)
+        fail($sformatf("%s: read of LAST_EVENT0 in the first cycle after the core reset ended %s with %h",
+                       where, response_name(response), value));
+      $display("[%0d] %s: read with its address taken %0.1f ns after rst_n rose served with %0d wait states",
+               cycle, where, start_time - rise_time, waits);
+    end else begin
+      refused = 0;
+      forever begin
+        start_time = $realtime;
+        ahb_transfer(1'b0, last_event_address(1), 32'd0, response, value, waits);
+        if (response === 1'b0)
+          break;
+        refused++;
+        if (start_time >= served_from || refused > 100) begin
+          fail($sformatf("%s: read of LAST_EVENT1 started %0.1f ns after rst_n rose ended with ERROR", where,
+                         start_time - rise_time));
+          break;
+        end
+      end
+      if (refused == 0)
+        fail($sformatf("%s: no read ended with ERROR during the core reset", where));
+      if ($realtime < rise_time + 32 * period_ns)
+        fail($sformatf("%s: read served %0.1f ns after rst_n rose, before 32 clk cycles", where,
+                       $realtime - rise_time));
+      if (value !== 32'd0)
+        fail($sformatf("%s: LAST_EVENT1 reads %h after the core reset", where, value));
+      $display("[%0d] %s: read served %0.1f ns after rst_n rose, after %0d ERROR responses", cycle, where,
+               $realtime - rise_time, refused);
+    end
+    expect_last_events(32'd0, 32'd0, where);
+    reset_watch = 0;
+    last_event_setup();
+  endtask
+
+  task automatic last_event_reset_values();
+    logic response;
+    expect_last_events(32'd0, 32'd0, "after power-on");
+    // read-only: writes end OKAY and change nothing, other sizes and offsets end with ERROR
+    for (int link = 0; link < 2; link++) begin
+      ahb_write(last_event_address(link), 32'hFFFF_FFFF);
+      sized_read(last_event_address(link), 3'd0, response);
+      if (response !== 1'b1)
+        fail($sformatf("byte read of LAST_EVENT%0d ended OKAY", link));
+      sized_read(last_event_address(link) + 16'd2, 3'd2, response);
+      if (response !== 1'b1)
+        fail($sformatf("unaligned read of LAST_EVENT%0d ended OKAY", link));
+    end
+    expect_last_events(32'd0, 32'd0, "after writes");
+  endtask
+
+  task automatic last_event_follow();
+    logic [31:0] id;
+    logic [31:0] previous;
+    logic [31:0] value;
+    int lead;
+    int reads;
+    int races;
+
+    // one link an EOE word ahead of the other, each way
+    previous = last_event[0];
+    for (int step = 0; step < 4; step++) begin
+      id = new_id();
+      lead = step % 2;
+      expect_event(id, 1'b0);
+      offer_event(lead, id, 12 + step);
+      drain_links("follow");
+      if (lead == 0)
+        expect_last_events(id, previous, "follow, link 0 ahead");
+      else
+        expect_last_events(previous, id, "follow, link 1 ahead");
+      offer_event(1 - lead, id, 7);
+      drain_links("follow");
+      expect_last_events(id, id, "follow, both links");
+      previous = id;
+    end
+
+    // reads while the links take words
+    reads = last_event_reads;
+    races = last_event_races;
+    for (int number = 0; number < 24; number++) begin
+      id = new_id();
+      expect_event(id, 1'b0);
+      offer_event(0, id, $urandom_range(60));
+      offer_event(1, id, $urandom_range(60));
+    end
+    while (link_queue[0].size() != 0 || link_queue[1].size() != 0) begin
+      read_last_event(0, value, "follow in traffic");
+      read_last_event(1, value, "follow in traffic");
+    end
+    $display("[%0d] follow: %0d reads during traffic, %0d of them met an EOE word", cycle,
+             last_event_reads - reads, last_event_races - races);
+    drain_links("follow");
+    expect_last_events(id, id, "follow after traffic");
+  endtask
+
+  task automatic last_event_lost();
+    logic [31:0] previous;
+    logic [31:0] lost;
+    logic [31:0] next;
+
+    // link 1 loses the EOE word of an event, then link 0 loses one
+    for (int link = 1; link >= 0; link--) begin
+      previous = last_event[0];
+      lost = new_id();
+      next = new_id();
+      expect_event(lost, 1'b1);
+      expect_event(next, 1'b1);
+      offer_event(1 - link, lost, 30);
+      offer_hits(link, 30);
+      drain_links("lost EOE");
+      if (link == 1)
+        expect_last_events(lost, previous, "link 1 lost an EOE");
+      else
+        expect_last_events(previous, lost, "link 0 lost an EOE");
+      offer_event(link, next, 25);
+      drain_links("lost EOE");
+      expect_last_events(link == 1 ? lost : next, link == 1 ? next : lost,
+                         $sformatf("link %0d took its next EOE", link));
+      offer_event(1 - link, next, 25);
+      drain_links("lost EOE");
+      expect_last_events(next, next, "realigned");
+    end
+    next = new_id();
+    expect_event(next, 1'b0);
+    offer_event(0, next, 10);
+    offer_event(1, next, 10);
+    drain_links("lost EOE");
+    expect_last_events(next, next, "aligned again");
+  endtask
+
+  task automatic last_event_stop();
+    logic [31:0] value;
+    logic [31:0] ids [9];
+    for (int index = 0; index < 9; index++)
+      ids[index] = new_id();
+
+    // link 0 just after an EOE word, link 1 inside the next event: both end on that event
+    expect_event(ids[0], 1'b0);
+    expect_event(ids[1], 1'b0);
+    expect_event(ids[2], 1'b0);
+    offer_event(0, ids[0], 20);
+    offer_event(1, ids[0], 20);
+    offer_hits(1, 10);
+    drain_links("stop");
+    ahb_write(CTRL_ADDRESS, 32'd0);
+    expect_last_events(ids[0], ids[0], "RUN cleared");
+    offer_event(0, ids[1], 15);
+    offer_event(0, ids[2], 120);
+    offer_event(1, ids[1], 5);
+    offer_event(1, ids[2], 120);
+    wait_stopped(121, 121, "stop with link 1 inside an event");
+    expect_last_events(ids[1], ids[1], "stopped");
+    ahb_write(CTRL_ADDRESS, 32'd1);
+    for (int link = 0; link < 2; link++) begin
+      read_last_event(link, value, "RUN set");
+      if (last_event[link] == ids[1] && value !== ids[1])
+        fail($sformatf("LAST_EVENT%0d reads %h after RUN was set, expected %h", link, value, ids[1]));
+    end
+    drain_links("stop");
+    expect_last_events(ids[2], ids[2], "running again");
+
+    // link 0 one EOE word ahead, link 1 with none since RUN was set: link 1 follows
+    expect_event(ids[3], 1'b0);
+    expect_event(ids[4], 1'b0);
+    offer_event(0, ids[3], 20);
+    drain_links("stop");
+    ahb_write(CTRL_ADDRESS, 32'd0);
+    expect_last_events(ids[3], ids[2], "RUN cleared, link 0 ahead");
+    offer_event(0, ids[4], 20);
+    offer_event(1, ids[3], 20);
+    offer_event(1, ids[4], 20);
+    wait_stopped(21, 21, "stop with link 0 ahead");
+    expect_last_events(ids[3], ids[3], "stopped");
+    ahb_write(CTRL_ADDRESS, 32'd1);
+    drain_links("stop");
+    expect_last_events(ids[4], ids[4], "running again");
+
+    // link 1 lost an EOE word and is inside an event: link 0 waits, then follows it
+    expect_event(ids[5], 1'b1);
+    expect_event(ids[6], 1'b1);
+    expect_event(ids[7], 1'b0);
+    offer_event(0, ids[5], 20);
+    offer_hits(1, 20);
+    drain_links("stop");
+    ahb_write(CTRL_ADDRESS, 32'd0);
+    expect_last_events(ids[5], ids[4], "RUN cleared after a lost EOE");
+    offer_event(0, ids[6], 20);
+    offer_event(0, ids[7], 20);
+    offer_event(1, ids[6], 10);
+    offer_event(1, ids[7], 20);
+    wait_stopped(21, 21, "stop after a lost EOE");
+    expect_last_events(ids[6], ids[6], "stopped");
+    ahb_write(CTRL_ADDRESS, 32'd1);
+    drain_links("stop");
+    expect_last_events(ids[7], ids[7], "running again");
+  endtask
+
+  task automatic last_event_fabric();
+    logic [31:0] id;
+    logic [31:0] value;
+    logic [31:0] held;
+    logic cut_response;
+    logic next_response;
+    bit cut_done;
+    int first;
+    int link;
+
+    for (int number = 0; number < 24; number++) begin
+      id = new_id();
+      expect_event(id, 1'b0);
+      offer_event(0, id, 40);
+      offer_event(1, id, 40);
+    end
+    // cut a read of one register, then read the other in the first cycle after the release
+    for (int delay = 0; delay < 8; delay++) begin
+      repeat (10) @(posedge hclk);
+      link = delay % 2;
+      if (link_queue[0].size() == 0 || link_queue[1].size() == 0)
+        fail($sformatf("fabric reset %0d: the links have taken all their words", delay));
+      first = eoe_ids[1 - link].size();
+      held = last_event[1 - link];
+      fabric_reset_during(1'b0, last_event_address(link), 32'd0, delay, 2, 1'b0, last_event_address(1 - link),
+                          32'd0, cut_done, cut_response, next_response, value);
+      if (next_response !== 1'b0)
+        fail($sformatf("fabric reset %0d: read of LAST_EVENT%0d after the release ended with ERROR", delay,
+                       1 - link));
+      else
+        check_last_event(1 - link, value, held, first, "fabric reset in traffic");
+      $display("[%0d] fabric reset %0d data-phase cycles into a read, %0d and %0d words offered: LAST_EVENT%0d %h",
+               cycle, delay, link_queue[0].size(), link_queue[1].size(), 1 - link, value);
+    end
+    drain_links("fabric reset");
+    expect_last_events(id, id, "after fabric resets in traffic");
+
+    // with the links idle the values are exact
+    fabric_reset_during(1'b0, last_event_address(1), 32'd0, 1, 3, 1'b0, last_event_address(0), 32'd0, cut_done,
+                        cut_response, next_response, value);
+    if (next_response !== 1'b0 || value !== id)
+      fail($sformatf("fabric reset: first read after the release ended %s with %h, expected %h",
+                     response_name(next_response), value, id));
+    expect_last_events(id, id, "after a fabric reset");
+  endtask
+
+  task automatic last_event_core();
+    logic [31:0] id;
+    int start [2];
+
+    for (int number = 0; number < 10; number++) begin
+      id = new_id();
+      expect_event(id, 1'b0);
+      offer_event(0, id, 30);
+      offer_event(1, id, 30);
+    end
+    start = link_eoes;
+    while (link_eoes[0] < start[0] + 3 || link_eoes[1] < start[1] + 3)
+      @(posedge clk);
+    last_event_core_reset(80, "core reset in traffic");
+
+    // each register reads 0 until its own link takes an EOE word
+    id = new_id();
+    expect_event(id, 1'b0);
+    offer_event(0, id, 10);
+    drain_links("core reset");
+    expect_last_events(id, 32'd0, "first EOE on link 0");
+    offer_event(1, id, 10);
+    drain_links("core reset");
+    expect_last_events(id, id, "first EOE on both links");
+
+    last_event_core_reset(1, "one-cycle core reset");
+    id = new_id();
+    expect_event(id, 1'b0);
+    offer_event(0, id, 10);
+    offer_event(1, id, 10);
+    drain_links("core reset");
+    expect_last_events(id, id, "running after the core reset");
+  endtask
+
+  task automatic run_last_event(string part);
+    gap_percent = 20;
+    ready_percent = 70;
+    if (part == "all" || part == "reset")
+      last_event_reset_values();
+    last_event_setup();
+    if (part == "all" || part == "follow")
+      last_event_follow();
+    if (part == "all" || part == "lost")
+      last_event_lost();
+    if (part == "all" || part == "stop")
+      last_event_stop();
+    if (part == "all" || part == "fabric")
+      last_event_fabric();
+    if (part == "all" || part == "core")
+      last_event_core();
+    wait_events();
+    $display("[%0d] %0d reads of LAST_EVENT0 and LAST_EVENT1, %0d of them met an EOE word", cycle,
+             last_event_reads, last_event_races);
+  endtask
+
   task automatic finish_run();
     repeat (300) @(posedge clk);
     for (int link = 0; link < 2; link++) begin
@@ -1131,7 +1660,11 @@
     endcase
     $display("[0] test %s, clk period %0.3f ns, hclk period %0.1f ns, seed %0d", test, period_ns, HCLK_PERIOD_NS,
              seed);
-    load_case();
+    case (test)
+      "last_event", "last_event_reset", "last_event_follow", "last_event_lost", "last_event_stop",
+      "last_event_fabric", "last_event_core": ;
+      default: load_case();
+    endcase
     fork
       clock_loop();
       hclk_loop();
@@ -1149,6 +1682,13 @@
       "receptor_access": run_receptor_access();
       "register_map": run_generic(0, 100);
       "routing": run_generic(50, 40);
+      "last_event": run_last_event("all");
+      "last_event_reset": run_last_event("reset");
+      "last_event_follow": run_last_event("follow");
+      "last_event_lost": run_last_event("lost");
+      "last_event_stop": run_last_event("stop");
+      "last_event_fabric": run_last_event("fabric");
+      "last_event_core": run_last_event("core");
       default: fail({"unknown test ", test});
     endcase
     finish_run();
