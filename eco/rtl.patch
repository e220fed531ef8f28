diff -ru a/rtl/ness_tf.sv b/rtl/ness_tf.sv
--- a/rtl/ness_tf.sv
+++ b/rtl/ness_tf.sv
@@ -124,6 +124,7 @@
   logic [2047:0]    windows;
   logic [9:0][31:0] counters;
   logic [31:0]      status;
+  logic [1:0][31:0] last_event;
   logic             array_idle;
 
   // Configuration bus, index r is the input of station r
@@ -153,6 +154,7 @@
     .windows       (windows),
     .counters      (counters),
     .status        (status),
+    .last_event    (last_event),
     .idle          (array_idle),
     .bus_valid     (bus_valid[0]),
     .bus_write     (bus_write[0]),
@@ -214,6 +216,7 @@
       .eoe_last      (eoe_last[l]),
       .peer_eoe_seen (eoe_seen[1-l]),
       .peer_eoe_last (eoe_last[1-l]),
+      .last_event    (last_event[l]),
       .stopped       (stopped[l]),
       .hit_accepted  (hit_accepted[l]),
       .eoe_accepted  (eoe_accepted[l]),
@@ -426,9 +429,11 @@
   end
 
   // Drive the track links from two entries, written and read in turn. The
-  // ready input moves only the read pointer, the count and the credit, so it
-  // loads no data register: with ready selecting 128 data loads, the first
-  // routed top missed setup from trk0_ready by 7.9 ps.
+  // ready input moves only the read pointer, the entry flags and the credit,
+  // so it loads no data register: with ready selecting 128 data loads, the
+  // first routed top missed setup from trk0_ready by 7.9 ps. Each entry has
+  // a flag of its own, so that ready reaches the registers through a few
+  // gates and no adder.
   logic        trk_valid [2];
   logic [63:0] trk_data [2];
   logic        trk_ready [2];
@@ -444,14 +449,14 @@
 
   for (genvar c = 0; c < 2; c++) begin : g_output
     logic [63:0] entry [2];
+    logic [1:0]  entry_full;
     logic        write_ptr;
     logic        read_ptr;
-    logic [1:0]  count;
     logic        leave;
 
     // The chain sends only with a credit, and it holds two, so a word that
-    // arrives always finds a free entry.
-    assign trk_valid[c] = (count != 2'd0);
+    // arrives always finds the entry at the write pointer free.
+    assign trk_valid[c] = |entry_full;
     assign trk_data[c]  = entry[read_ptr];
     assign leave        = trk_valid[c] && trk_ready[c];
 
@@ -459,7 +464,7 @@
       if (!core_rst_n) begin
         write_ptr          <= 1'b0;
         read_ptr           <= 1'b0;
-        count              <= 2'd0;
+        entry_full         <= 2'b00;
         chain_credit[c][0] <= 1'b0;
         events_out[c]      <= 1'b0;
       end else begin
@@ -469,7 +474,10 @@
         if (leave) begin
           read_ptr <= !read_ptr;
         end
-        count              <= count + {1'b0, chain_valid[c][0]} - {1'b0, leave};
+        for (int i = 0; i < 2; i++) begin
+          entry_full[i] <= (entry_full[i] && !(leave && read_ptr == 1'(i)))
+                        || (chain_valid[c][0] && write_ptr == 1'(i));
+        end
         chain_credit[c][0] <= leave;
         events_out[c]      <= leave && trk_data[c][63];
       end
@@ -481,7 +489,7 @@
       end
     end
 
-    assign output_idle[c] = (count == 2'd0);
+    assign output_idle[c] = !trk_valid[c];
   end
 
   // Collect the hub idle level
diff -ru a/rtl/spine/tf_ahb_slave.sv b/rtl/spine/tf_ahb_slave.sv
--- a/rtl/spine/tf_ahb_slave.sv
+++ b/rtl/spine/tf_ahb_slave.sv
@@ -50,7 +50,7 @@
     if (haddr[15]) begin
       mapped = 1'b1;
     end else if (haddr[14:8] == 7'h00) begin
-      mapped = (index <= 6'd6) || (index >= 6'd8 && index <= 6'd17);
+      mapped = (index <= 6'd6) || (index >= 6'd8 && index <= 6'd19);
     end else if (haddr[14:8] == 7'h01) begin
       mapped = 1'b1;
     end else begin
diff -ru a/rtl/spine/tf_cfg_master.sv b/rtl/spine/tf_cfg_master.sv
--- a/rtl/spine/tf_cfg_master.sv
+++ b/rtl/spine/tf_cfg_master.sv
@@ -23,6 +23,7 @@
   // Status
   input  logic [9:0][31:0] counters,
   input  logic [31:0]      status,
+  input  logic [1:0][31:0] last_event,
   input  logic             idle,
 
   // Configuration bus to the tiles
@@ -123,6 +124,8 @@
         6'd15:   local_rdata = counters[7];
         6'd16:   local_rdata = counters[8];
         6'd17:   local_rdata = counters[9];
+        6'd18:   local_rdata = last_event[0];
+        6'd19:   local_rdata = last_event[1];
         default: local_rdata = '0;
       endcase
     end
diff -ru a/rtl/spine/tf_link_rx.sv b/rtl/spine/tf_link_rx.sv
--- a/rtl/spine/tf_link_rx.sv
+++ b/rtl/spine/tf_link_rx.sv
@@ -20,6 +20,7 @@
   output logic [31:0]     eoe_last,
   input  logic            peer_eoe_seen,
   input  logic [31:0]     peer_eoe_last,
+  output logic [31:0]     last_event,
   output logic            stopped,
 
   output logic            hit_accepted,
@@ -79,6 +80,21 @@
     eoe_last <= eoe_last_next;
   end
 
+  // Show the last EOE word's event ID from the first one after a core
+  // reset on. The flag alone is reset, so that the ID register keeps its
+  // reset-free load.
+  logic eoe_held;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      eoe_held <= 1'b0;
+    end else if (taken_eoe) begin
+      eoe_held <= 1'b1;
+    end
+  end
+
+  assign last_event = eoe_held ? eoe_last : 32'd0;
+
   // Compare as a tree of 4-bit groups, which synthesis keeps shallow
   function automatic logic less_than(logic [31:0] a, logic [31:0] b);
     logic [7:0] less;
