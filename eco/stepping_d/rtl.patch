diff -ruN a/rtl/sra_merge.sv b/rtl/sra_merge.sv
--- a/rtl/sra_merge.sv	2026-12-24 17:27:56.119716862 +0000
+++ b/rtl/sra_merge.sv	2026-12-24 17:27:58.915891493 +0000
@@ -637,6 +637,9 @@
   logic w9_return;
   logic w9_return_update;
   logic w9_add;
+  logic w9_connection_only;
+  logic w9_stream_update;
+  logic w9_give_back;
   logic w9_read;
   logic w9_table_finish;
   logic w9_event;
@@ -651,6 +654,9 @@
       w9_return <= 1'b0;
       w9_return_update <= 1'b0;
       w9_add <= 1'b0;
+      w9_connection_only <= 1'b0;
+      w9_stream_update <= 1'b0;
+      w9_give_back <= 1'b0;
       w9_read <= 1'b0;
       w9_table_finish <= 1'b0;
       w9_event <= 1'b0;
@@ -664,6 +670,13 @@
       w9_return <= issue_cycle && m8_return;
       w9_return_update <= issue_cycle && return_update;
       w9_add <= issue_cycle && m8_add;
+      // The update queue's push is decided here, from the record that M7 chose (the forwarded one included),
+      // so that its loads take it from registers of their own: a connection add or a return on a context whose
+      // final size is known pushes the connection's update alone (RFC 9000, section 13.3), and any other
+      // return that updates its context pushes both.
+      w9_connection_only <= issue_cycle && (m8_add || (return_update && m8_final_known));
+      w9_stream_update <= issue_cycle && return_update && !m8_final_known;
+      w9_give_back <= issue_cycle && return_update && m8_final_known;
       w9_read <= issue_cycle && m8_read;
       w9_table_finish <= issue_cycle && (m8_read || m8_write || m8_inject || m8_add);
       w9_event <= issue_cycle && (protocol_error || return_event);
@@ -679,7 +692,6 @@
   logic [47:0] stream_window;
   logic [63:0] stream_update;
   logic [63:0] connection_update;
-  logic        connection_only;
   logic [255:0] table_word;
 
   assign add_over_limit = w9_add && (w9_connection[96:49] > w9_connection[48:1]);
@@ -707,15 +719,15 @@
   assign stream_window = w9_state[47:0] + {27'd0, w9_state[90:70]};
   assign stream_update = {6'd0, stream_window, m8_context, 1'b0};
   assign connection_update = {6'd0, w9_connection[48:1], m8_slot, 1'b1};
-  // A return that updates a context whose final size is known pushes the connection's update alone, as a
-  // connection add does (RFC 9000, section 13.3). It reserved two entries at issue, so it gives two back and
-  // reserves one again in this cycle, in which no reservation falls.
-  assign size_known_return = w9_return_update && w9_state[69];
-  assign connection_only = w9_add || size_known_return;
-  assign push_update_count = (w9_return_update && !w9_state[69]) ? 2'd2 : (connection_only ? 2'd1 : 2'd0);
-  assign push_update_data0 = connection_only ? connection_update : stream_update;
+  // The push count and the first record come from the registers above, which are never both set. A stale
+  // return gives back both entries it reserved. A size-known return gives back two and reserves one again in
+  // this cycle, in which no reservation falls: a direct give-back of one would lengthen the credit counter's
+  // adder behind the late window update ready.
+  assign push_update_count = {w9_stream_update, w9_connection_only};
+  assign push_update_data0 = w9_connection_only ? connection_update : stream_update;
   assign push_update_data1 = connection_update;
-  assign unreserve_updates = ((w9_return && !w9_return_update) || size_known_return) ? 2'd2 : 2'd0;
+  assign size_known_return = w9_give_back;
+  assign unreserve_updates = ((w9_return && !w9_return_update) || w9_give_back) ? 2'd2 : 2'd0;
 
   // table operation finish
   always_comb begin
diff -ruN a/rtl/stepping/sra_stepping_c.sv b/rtl/stepping/sra_stepping_c.sv
--- a/rtl/stepping/sra_stepping_c.sv	2026-12-24 17:27:56.121924723 +0000
+++ b/rtl/stepping/sra_stepping_c.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,7 +0,0 @@
-package sra_stepping_pkg;
-
-  // stepping C, version 3: a return on a context whose final size is known sends only the connection's
-  // window update; a metal-only change of stepping B
-  localparam logic [31:0] IDENTITY = 32'h5352_4103;
-
-endpackage
diff -ruN a/rtl/stepping/sra_stepping_d.sv b/rtl/stepping/sra_stepping_d.sv
--- a/rtl/stepping/sra_stepping_d.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/stepping/sra_stepping_d.sv	2026-12-24 17:27:56.128506600 +0000
@@ -0,0 +1,7 @@
+package sra_stepping_pkg;
+
+  // stepping D, version 4: stepping C's window updates in new base layers of the 1 GHz grade, with the update
+  // queue's push decided by registers of its own in the last merge stage
+  localparam logic [31:0] IDENTITY = 32'h5352_4104;
+
+endpackage
