diff -ruN a/rtl/sra_merge.sv b/rtl/sra_merge.sv
--- a/rtl/sra_merge.sv	2026-12-25 05:36:01.576448725 +0000
+++ b/rtl/sra_merge.sv	2026-12-25 05:36:33.746724638 +0000
@@ -130,6 +130,8 @@
   logic        m7_connection_valid;
   logic [47:0] m7_connection_limit;
   logic [47:0] m7_connection_total;
+  logic [13:0] m7_connection_limit_high;
+  logic [13:0] m7_connection_total_high;
   logic [47:0] start_offset;
   logic [47:0] end_offset;
   logic [20:0] consumed;
@@ -143,6 +145,8 @@
   assign m7_connection_valid = m7_connection[0];
   assign m7_connection_limit = m7_connection[48:1];
   assign m7_connection_total = m7_connection[96:49];
+  assign m7_connection_limit_high = m7_connection[110:97];
+  assign m7_connection_total_high = m7_connection[124:111];
   assign start_offset = r6_descriptor[86:39];
   assign end_offset = r6_end;
   assign consumed = r6_descriptor[38:18];
@@ -226,12 +230,20 @@
   assign clamped = limit_sum > 22'h100000;
   assign return_limit = clamped ? 21'h100000 : limit_sum[20:0];
 
-  // owner and connection headroom
+  // Owner and connection headroom. The connection's limit and total are 62 bits, each split into its low 48
+  // bits and its high 14. The low bits' difference keeps its borrow in bit 48, and the high parts are compared
+  // beside it, so the true headroom is (high difference - borrow) * 2^48 + the low 48 bits of the difference.
   logic        owner_match;
   logic [48:0] headroom;
+  logic        high_below;
+  logic        high_equal;
+  logic        high_one_above;
 
   assign owner_match = m7_context_valid && (m7_context_slot == r6_slot) && m7_connection_valid;
   assign headroom = {1'b0, m7_connection_limit} - {1'b0, m7_connection_total};
+  assign high_below = m7_connection_limit_high < m7_connection_total_high;
+  assign high_equal = m7_connection_limit_high == m7_connection_total_high;
+  assign high_one_above = {1'b0, m7_connection_limit_high} == {1'b0, m7_connection_total_high} + 15'd1;
 
   // m8 register
   logic         record_clock;
@@ -276,6 +288,9 @@
   logic [20:0]  m8_return_limit;
   logic         m8_clamped;
   logic [48:0]  m8_headroom;
+  logic         m8_high_below;
+  logic         m8_high_equal;
+  logic         m8_high_one_above;
 
   assign r6_valid = r6_frame || r6_return || r6_read || r6_write || r6_add || r6_sweep;
   assign record_load = !issue_cycle && r6_valid;
@@ -341,6 +356,9 @@
     m8_return_limit <= return_limit;
     m8_clamped <= clamped;
     m8_headroom <= headroom;
+    m8_high_below <= high_below;
+    m8_high_equal <= high_equal;
+    m8_high_one_above <= high_one_above;
   end
 
   // m8 record fields
@@ -349,8 +367,8 @@
   logic        m8_final_known;
   logic [20:0] m8_stream_limit;
   logic [20:0] m8_highest;
-  logic [47:0] m8_connection_limit;
-  logic [47:0] m8_connection_total;
+  logic [61:0] m8_connection_limit;
+  logic [61:0] m8_connection_total;
   logic [RANGES-1:0] m8_range_valid;
   logic [19:0] m8_first [RANGES];
   logic [19:0] m8_last [RANGES];
@@ -361,8 +379,8 @@
   assign m8_final_known = m8_state[69];
   assign m8_stream_limit = m8_state[90:70];
   assign m8_highest = m8_state[111:91];
-  assign m8_connection_limit = m8_connection[48:1];
-  assign m8_connection_total = m8_connection[96:49];
+  assign m8_connection_limit = {m8_connection[110:97], m8_connection[48:1]};
+  assign m8_connection_total = {m8_connection[124:111], m8_connection[96:49]};
   assign m8_range_valid = m8_ranges[240 +: RANGES];
   assign fin = m8_descriptor[103];
 
@@ -384,6 +402,8 @@
   logic raises_highest;
   logic final_size_error;
   logic stream_flow_error;
+  logic headroom_negative;
+  logic headroom_high_zero;
   logic connection_flow_error;
   logic check_failed;
 
@@ -394,8 +414,11 @@
   assign raises_highest = m8_end_inside && m8_above_highest;
   assign final_size_error = m8_final_known ? (past_final || (fin && short_of_final)) : (fin && short_of_highest);
   assign stream_flow_error = end_beyond || (m8_end_inside && m8_above_limit);
-  assign connection_flow_error = m8_headroom[48] ||
-                                 (raises_highest && !(|m8_headroom[47:21]) && (m8_increase_less >= m8_headroom[20:0]));
+  // the connection is over its limit already, or the frame's increase passes the headroom
+  assign headroom_negative = m8_high_below || (m8_high_equal && m8_headroom[48]);
+  assign headroom_high_zero = (m8_headroom[48] ? m8_high_one_above : m8_high_equal) && !(|m8_headroom[47:21]);
+  assign connection_flow_error = headroom_negative ||
+                                 (raises_highest && headroom_high_zero && (m8_increase_less >= m8_headroom[20:0]));
   assign check_failed = final_size_error || stream_flow_error || connection_flow_error;
 
   // frame outcome
@@ -573,20 +596,20 @@
   end
 
   // connection total and limit
-  logic [47:0] total_addend;
+  logic [61:0] total_addend;
   logic        total_carry;
-  logic [47:0] total_sum;
+  logic [61:0] total_sum;
   logic        total_unused_carry;
-  logic [47:0] total_next;
-  logic [47:0] limit_addend;
-  logic [47:0] connection_limit_next;
+  logic [61:0] total_next;
+  logic [61:0] limit_addend;
+  logic [61:0] connection_limit_next;
 
-  assign total_addend = m8_add ? {16'd0, table_data[31:0]} : {27'd0, m8_increase_less};
+  assign total_addend = m8_add ? {30'd0, table_data[31:0]} : {41'd0, m8_increase_less};
   assign total_carry = !m8_add;
   // the carry in rides on an extra low bit
   assign {total_sum, total_unused_carry} = {m8_connection_total, total_carry} + {total_addend, total_carry};
   assign total_next = (m8_add || highest_take) ? total_sum : m8_connection_total;
-  assign limit_addend = m8_add ? {16'd0, table_data[63:32]} : {27'd0, m8_descriptor[38:18]};
+  assign limit_addend = m8_add ? {30'd0, table_data[63:32]} : {41'd0, m8_descriptor[38:18]};
   assign connection_limit_next = (m8_add || return_update) ? m8_connection_limit + limit_addend : m8_connection_limit;
 
   // w9 record
@@ -607,7 +630,8 @@
                       {m8_state[127:112], highest_next, limit_next, m8_final_known || fin_take, final_next, delivered_next};
   assign ranges_next = table_ranges ? table_data : ranges_merged;
   assign connection_next = table_connection ? table_data[127:0] :
-                           {m8_connection[127:97], total_next, connection_limit_next, m8_connection[0]};
+                           {m8_connection[127:125], total_next[61:48], connection_limit_next[61:48], total_next[47:0],
+                            connection_limit_next[47:0], m8_connection[0]};
 
   sra_clock_gate u_result_gate (
     .clk         (clk),
@@ -694,7 +718,8 @@
   logic [63:0] connection_update;
   logic [255:0] table_word;
 
-  assign add_over_limit = w9_add && (w9_connection[96:49] > w9_connection[48:1]);
+  assign add_over_limit = w9_add && ({w9_connection[124:111], w9_connection[96:49]} >
+                                     {w9_connection[110:97], w9_connection[48:1]});
   assign event_now = w9_event || add_over_limit;
   assign event_code_now = w9_add ? 4'd3 : w9_event_code;
   assign event_raised = event_now;
diff -ruN a/rtl/stepping/sra_stepping_d.sv b/rtl/stepping/sra_stepping_d.sv
--- a/rtl/stepping/sra_stepping_d.sv	2026-12-25 05:36:01.576946673 +0000
+++ b/rtl/stepping/sra_stepping_d.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,7 +0,0 @@
-package sra_stepping_pkg;
-
-  // stepping D, version 4: stepping C's window updates in new base layers of the 1 GHz grade, with the update
-  // queue's push decided by registers of its own in the last merge stage
-  localparam logic [31:0] IDENTITY = 32'h5352_4104;
-
-endpackage
diff -ruN a/rtl/stepping/sra_stepping_e.sv b/rtl/stepping/sra_stepping_e.sv
--- a/rtl/stepping/sra_stepping_e.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/stepping/sra_stepping_e.sv	2026-12-25 05:36:27.312815312 +0000
@@ -0,0 +1,8 @@
+package sra_stepping_pkg;
+
+  // stepping E, version 5: stepping D's function with the connection's limit and total held in 62 bits, so
+  // that the connection flow-control checks compare their true values past 2^48 - 1; new base layers of both
+  // grades
+  localparam logic [31:0] IDENTITY = 32'h5352_4105;
+
+endpackage
