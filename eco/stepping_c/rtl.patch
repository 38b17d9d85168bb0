diff -ruN a/rtl/sra_merge.sv b/rtl/sra_merge.sv
--- a/rtl/sra_merge.sv	2026-12-23 15:10:53.511300873 +0000
+++ b/rtl/sra_merge.sv	2026-12-23 15:10:53.695256800 +0000
@@ -55,6 +55,7 @@
   output logic         unreserve_slow,
   output logic         unreserve_event,
   output logic [1:0]   unreserve_updates,
+  output logic         size_known_return,
 
   output logic         table_done,
   output logic [1:0]   table_done_status,
@@ -678,6 +679,7 @@
   logic [47:0] stream_window;
   logic [63:0] stream_update;
   logic [63:0] connection_update;
+  logic        connection_only;
   logic [255:0] table_word;
 
   assign add_over_limit = w9_add && (w9_connection[96:49] > w9_connection[48:1]);
@@ -705,10 +707,15 @@
   assign stream_window = w9_state[47:0] + {27'd0, w9_state[90:70]};
   assign stream_update = {6'd0, stream_window, m8_context, 1'b0};
   assign connection_update = {6'd0, w9_connection[48:1], m8_slot, 1'b1};
-  assign push_update_count = w9_return_update ? 2'd2 : (w9_add ? 2'd1 : 2'd0);
-  assign push_update_data0 = w9_add ? connection_update : stream_update;
+  // A return that updates a context whose final size is known pushes the connection's update alone, as a
+  // connection add does (RFC 9000, section 13.3). It reserved two entries at issue, so it gives two back and
+  // reserves one again in this cycle, in which no reservation falls.
+  assign size_known_return = w9_return_update && w9_state[69];
+  assign connection_only = w9_add || size_known_return;
+  assign push_update_count = (w9_return_update && !w9_state[69]) ? 2'd2 : (connection_only ? 2'd1 : 2'd0);
+  assign push_update_data0 = connection_only ? connection_update : stream_update;
   assign push_update_data1 = connection_update;
-  assign unreserve_updates = (w9_return && !w9_return_update) ? 2'd2 : 2'd0;
+  assign unreserve_updates = ((w9_return && !w9_return_update) || size_known_return) ? 2'd2 : 2'd0;
 
   // table operation finish
   always_comb begin
diff -ruN a/rtl/sra_release.sv b/rtl/sra_release.sv
--- a/rtl/sra_release.sv	2026-12-23 15:10:53.511469088 +0000
+++ b/rtl/sra_release.sv	2026-12-23 15:10:53.695636280 +0000
@@ -24,6 +24,7 @@
   input  logic         unreserve_slow,
   input  logic         unreserve_event,
   input  logic [1:0]   unreserve_updates,
+  input  logic         size_known_return,
 
   input  logic         push_release,
   input  logic [127:0] push_release_descriptor,
@@ -94,7 +95,7 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
-    .reserve_count   (reserve_updates),
+    .reserve_count   ({reserve_updates[1], reserve_updates[0] || size_known_return}),
     .unreserve_count (unreserve_updates),
     .push_count      (push_update_count),
     .push_data0      (push_update_data0),
diff -ruN a/rtl/stepping/sra_stepping_c.sv b/rtl/stepping/sra_stepping_c.sv
--- a/rtl/stepping/sra_stepping_c.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/stepping/sra_stepping_c.sv	2026-12-23 15:10:53.518931953 +0000
@@ -0,0 +1,7 @@
+package sra_stepping_pkg;
+
+  // stepping C, version 3: a return on a context whose final size is known sends only the connection's
+  // window update; a metal-only change of stepping B
+  localparam logic [31:0] IDENTITY = 32'h5352_4103;
+
+endpackage
diff -ruN a/rtl/tomato_sra.sv b/rtl/tomato_sra.sv
--- a/rtl/tomato_sra.sv	2026-12-23 15:10:53.512699833 +0000
+++ b/rtl/tomato_sra.sv	2026-12-23 15:18:51.087222737 +0000
@@ -409,6 +409,7 @@
   logic         unreserve_slow;
   logic         unreserve_event;
   logic [1:0]   unreserve_updates;
+  logic         size_known_return;
 
   sra_merge #(
     .RANGES (RANGES)
@@ -461,6 +462,7 @@
     .unreserve_slow          (unreserve_slow),
     .unreserve_event         (unreserve_event),
     .unreserve_updates       (unreserve_updates),
+    .size_known_return       (size_known_return),
     .table_done              (table_done),
     .table_done_status       (table_done_status),
     .table_done_load         (table_done_load),
@@ -493,6 +495,7 @@
     .unreserve_slow          (unreserve_slow),
     .unreserve_event         (unreserve_event),
     .unreserve_updates       (unreserve_updates),
+    .size_known_return       (size_known_return),
     .push_release            (push_release),
     .push_release_descriptor (push_release_descriptor),
     .push_slow               (push_slow),
@@ -512,4 +515,12 @@
     .update_sent             (update_sent)
   );
 
+  // The update queue's credit counter takes a size-known return's give-back of one entry as two given back
+  // and one reserved, which holds only while no reservation falls in a cycle in which the last merge stage
+  // writes.
+  assert property (@(posedge clk) disable iff (!core_reset_n)
+                   reserve_updates != 2'd0 |-> !(w9_write_state || w9_write_ranges || w9_write_connection
+                                                 || push_update_count != 2'd0 || unreserve_updates != 2'd0))
+    else $error("an update reservation falls in a write cycle of the last merge stage");
+
 endmodule
