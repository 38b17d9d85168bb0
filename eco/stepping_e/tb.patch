diff -ruN a/tb/sra_cases_pkg.sv b/tb/sra_cases_pkg.sv
--- a/tb/sra_cases_pkg.sv	2026-12-25 05:38:37.477937680 +0000
+++ b/tb/sra_cases_pkg.sv	2026-12-25 05:42:40.866911070 +0000
@@ -25,6 +25,8 @@
       endcase
       if (size_known_connection_only(model.stepping))
         run_size_known_cases();
+      if (wide_connection(model.stepping))
+        run_wide_connection_cases();
     endtask
 
     // protocol errors, classification order and host return checks
@@ -1885,6 +1887,36 @@
         $display("case %s: %0d checks failed", name, errors - errors_before);
     endfunction
 
+    // A connection's limit and total past 2^48 - 1, in the frame and inject checks, host returns and connection
+    // adds, on slots from 100 up in the errors run.
+    task run_wide_connection_cases();
+      int errors_before;
+      if (test != "errors")
+        return;
+      errors_before = errors;
+      frame_past_48_bit_limit();
+      case_done("frame_past_48_bit_limit", errors_before);
+      errors_before = errors;
+      add_past_48_bit_limit();
+      case_done("add_past_48_bit_limit", errors_before);
+      errors_before = errors;
+      limit_at_48_bit_top();
+      case_done("limit_at_48_bit_top", errors_before);
+      errors_before = errors;
+      total_above_in_high_bits();
+      case_done("total_above_in_high_bits", errors_before);
+      errors_before = errors;
+      raise_across_2_48();
+      case_done("raise_across_2_48", errors_before);
+      errors_before = errors;
+      add_over_62_bit_limit();
+      case_done("add_over_62_bit_limit", errors_before);
+      errors_before = errors;
+      high_parts_apart();
+      case_done("high_parts_apart", errors_before);
+      check_counters();
+    endtask
+
     // Tag compare: every bit of the stream ID and the slot, in each of the four ways, has to match at 0 and at
     // 1. Four streams fill one set, and the four whose stream IDs and slots are their complements fill another.
     task every_way_bit();
@@ -1995,6 +2027,199 @@
       check_counters();
     endtask
 
+    // A host return takes the limit from 2^48 - 4096 to 2^48 + 3904, and the frame after it must pass. The
+    // outcomes are taken from the ports and the ring, not from the model.
+    task frame_past_48_bit_limit();
+      int k;
+      int id[2];
+      bit [63:0] updates[$];
+      bit [31:0] no_events[$];
+      install_connection(100, (64'd1 << 48) - 4096, (64'd1 << 48) - 8192);
+      install_stream(100, 960, 0, 100000, k);
+      wait_quiet();
+      watch();
+      send_frame(k, 0, 1000, 0, id[0]);
+      wait_quiet();
+      expect_frame_words("first frame", id[0], 1, 1000);
+
+      watch();
+      send_return(k, 8000);
+      wait_quiet();
+      updates = '{make_update(0, 9'(k), 108000), make_update(1, 100, 3904)};
+      expect_updates("host return of 8000 bytes", updates);
+      expect_frame_words("host return of 8000 bytes", -1, 0, 0);
+
+      watch();
+      send_frame(k, 1000, 1000, 0, id[1]);
+      wait_quiet();
+      watching = 0;
+      expect_frame_words("frame after the host return", id[1], 1, 2000);
+      expect_events("frame after the host return", no_events);
+      expect_connection_word(100, (64'd1 << 48) + 3904, (64'd1 << 48) - 6192);
+    endtask
+
+    // a connection add whose new limit passes 2^48 - 1 while its new total stays below it
+    task add_past_48_bit_limit();
+      install_connection(101, (64'd1 << 48) - 100, (64'd1 << 48) - 200);
+      checked_add(101, 50, 1000, (64'd1 << 48) + 900, (64'd1 << 48) - 150, 0);
+    endtask
+
+    // the largest 48-bit limit, with a total of 0 and with one that reaches it exactly
+    task limit_at_48_bit_top();
+      headroom_frame(102, (64'd1 << 48) - 1, 0, 1000, 1);
+      headroom_frame(103, (64'd1 << 48) - 1, (64'd1 << 48) - 1001, 1000, 1);
+      headroom_frame(104, (64'd1 << 48) - 1, (64'd1 << 48) - 1001, 1001, 0);
+    endtask
+
+    // The total's high part is above the limit's, but its low 48 bits are below the limit's. Every frame is
+    // refused, also one that adds nothing and one given by inject.
+    task total_above_in_high_bits();
+      headroom_frame(105, (64'd1 << 48) + 10000, (64'd2 << 48) + 1000, 0, 0);
+      headroom_frame(106, (64'd1 << 48) + 10000, (64'd2 << 48) + 1000, 500, 0);
+      headroom_frame(107, (64'd1 << 48) + 10000, (64'd2 << 48) + 1000, 500, 0, 1);
+      headroom_frame(108, (64'h1fff << 48) + (64'd1 << 47), 64'h2000 << 48, 0, 0);
+      headroom_frame(109, (64'd1 << 48) + 100, (64'd2 << 48) + 200, 0, 0);
+    endtask
+
+    // a raise that carries the total past 2^48 to exactly the limit, and one byte more
+    task raise_across_2_48();
+      headroom_frame(110, (64'd1 << 48) + 500, (64'd1 << 48) - 500, 1000, 1);
+      headroom_frame(111, (64'd1 << 48) + 500, (64'd1 << 48) - 500, 1001, 0);
+    endtask
+
+    // Connection adds compare the 62-bit total with the 62-bit limit. Sums wrap at 2^62, so a limit 10 below it
+    // raised by 20 becomes 10.
+    task add_over_62_bit_limit();
+      install_connection(112, (64'd2 << 48) - 100, (64'd2 << 48) - 200);
+      checked_add(112, 300, 0, (64'd2 << 48) - 100, (64'd2 << 48) + 100, 1);
+
+      install_connection(113, (64'd2 << 48) + 100, (64'd2 << 48) - 200);
+      checked_add(113, 300, 0, (64'd2 << 48) + 100, (64'd2 << 48) + 100, 0);
+      checked_add(113, 1, 0, (64'd2 << 48) + 100, (64'd2 << 48) + 101, 1);
+
+      install_connection(114, (64'd1 << 62) - 10, 5);
+      checked_add(114, 0, 20, 10, 5, 0);
+      checked_add(114, 10, 0, 10, 15, 1);
+    endtask
+
+    // High parts equal, one apart and two apart, with and without a borrow from the low 48 bits. Where the true
+    // headroom is small, the frame of exactly the headroom passes and one byte more is refused.
+    task high_parts_apart();
+      // one apart, borrow
+      headroom_frame(115, (64'h2000 << 48) + 100, (64'h2000 << 48) - 900, 1000, 1);
+      headroom_frame(116, (64'h2000 << 48) + 100, (64'h2000 << 48) - 900, 1001, 0, 1);
+
+      // one apart, no borrow
+      headroom_frame(117, (64'd1 << 48) + 1000, 500, 1000, 1);
+      headroom_frame(118, (64'h2000 << 48) + 1000, (64'h1fff << 48) + 500, 1000, 1, 1);
+
+      // equal, no borrow
+      headroom_frame(119, (64'd1 << 48) + 5000, (64'd1 << 48) + 4000, 1000, 1);
+      headroom_frame(120, (64'd1 << 48) + 5000, (64'd1 << 48) + 4000, 1001, 0);
+
+      // equal, borrow
+      headroom_frame(121, (64'd1 << 48) + 100, (64'd1 << 48) + 200, 0, 0);
+
+      // two apart, borrow
+      headroom_frame(122, (64'd2 << 48) + 100, (64'd1 << 48) - 900, 2000, 1);
+    endtask
+
+    // One frame from offset 0 on a new stream of a new connection, then the connection word read back. A
+    // refused frame gives one CONNECTION_FLOW_CONTROL_ERROR event and leaves the total as it was.
+    task headroom_frame(bit [8:0] slot, longint limit, longint total, int length, bit passes, bit by_inject = 0);
+      int k;
+      int handle;
+      int stream_id;
+      string text;
+      bit [127:0] desc;
+      bit [31:0] events[$];
+      bit [63:0] no_updates[$];
+      stream_id = 800 + slot;
+      while (ways_used[tag_set(30'(stream_id), slot)] >= 4)
+        stream_id += 512;
+      install_connection(slot, limit, total);
+      install_stream(slot, 30'(stream_id), 0, 1 << 20, k);
+      wait_quiet();
+
+      watch();
+      desc = frame_of(k, 0, length, 0, handle);
+      if (by_inject)
+        inject(desc);
+      else
+        send(desc);
+      wait_quiet();
+      watching = 0;
+      text = $sformatf("frame of %0d bytes on slot %0d, limit %h, total %h", length, slot, limit, total);
+      expect_frame_words(text, handle, passes, length);
+      if (!passes)
+        events.push_back(make_event(CONNECTION_FLOW_CONTROL_ERROR, slot, 9'(k), 10'(handle)));
+      expect_events(text, events);
+      expect_updates(text, no_updates);
+      expect_connection_word(slot, limit, passes ? total + length : total);
+    endtask
+
+    // one connection add, its update and its event, then the connection word read back
+    task checked_add(bit [8:0] slot, bit [31:0] added_total, bit [31:0] added_limit, longint limit, longint total,
+                     bit over);
+      string text;
+      bit [63:0] updates[$];
+      bit [31:0] events[$];
+      settle_tables();
+      wait_quiet();
+      watch();
+      connection_add(slot, added_total, added_limit);
+      wait_quiet();
+      watching = 0;
+      text = $sformatf("connection add of %0d and %0d on slot %0d", added_total, added_limit, slot);
+      updates.push_back(make_update(1, slot, limit));
+      if (over)
+        events.push_back(make_event(CONNECTION_FLOW_CONTROL_ERROR, slot, 0, 0));
+      expect_updates(text, updates);
+      expect_events(text, events);
+      expect_connection_word(slot, limit, total);
+    endtask
+
+    // The descriptors seen at the ports since the watch began: the release of the frame with the given handle, or
+    // its slow path descriptor with PROTOCOL_ERROR, or none for a handle below 0.
+    task expect_frame_words(string text, int handle, bit released, longint delivered);
+      bit same;
+      if (handle < 0)
+        same = rel_words.size() == 0 && slow_words.size() == 0;
+      else if (released)
+        same = rel_words.size() == 1 && slow_words.size() == 0 && int'(rel_words[0][20:0]) == handle &&
+               longint'(rel_words[0][124:77]) == delivered && !rel_words[0][126];
+      else
+        same = slow_words.size() == 1 && rel_words.size() == 0 && int'(slow_words[0][124:104]) == handle &&
+               int'(slow_words[0][127:125]) == PROTOCOL_ERROR;
+      if (!same) begin
+        if (handle < 0)
+          fail($sformatf("%s: frame descriptors sent, none expected", text));
+        else if (released)
+          fail($sformatf("%s: frame %0d not released with delivered point %0d", text, handle, delivered));
+        else
+          fail($sformatf("%s: frame %0d not sent to the slow path as a protocol error", text, handle));
+        foreach (rel_words[i])
+          $display("    released %h", rel_words[i]);
+        foreach (slow_words[i])
+          $display("    slow path %h", slow_words[i]);
+      end
+    endtask
+
+    // The connection word as read over the ring, field by field, without the model's copy.
+    task expect_connection_word(bit [8:0] slot, longint limit, longint total);
+      bit [127:0] word;
+      longint seen_limit;
+      longint seen_total;
+      table_read(TABLE_CONNECTION, slot, 4);
+      word = staging[127:0];
+      seen_limit = longint'({word[110:97], word[48:1]});
+      seen_total = longint'({word[124:111], word[96:49]});
+      if (last_table_status != STATUS_OK || word[0] !== 1'b1 || seen_limit != limit || seen_total != total ||
+          word[127:125] != 0)
+        fail($sformatf("connection %0d reads %h (status %0d): limit %h total %h, expected limit %h total %h", slot,
+                       word, last_table_status, seen_limit, seen_total, limit, total));
+    endtask
+
     // Counters past bit 10: 1100 stale host returns give 1100 events, then every counter is read exactly.
     task event_count_past_1024();
       int k;
@@ -2028,16 +2253,22 @@
     longint hret_cycles[$];
     bit [63:0] wup_words[$];
     bit [31:0] evt_words[$];
+    bit [127:0] rel_words[$];
+    bit [127:0] slow_words[$];
 
     task watch_ports();
       forever begin
         @(posedge vif.clk);
         watch_cycle++;
         if (watching && vif.rst_n === 1'b1) begin
-          if (vif.rel_valid === 1'b1 && vif.rel_ready === 1'b1)
+          if (vif.rel_valid === 1'b1 && vif.rel_ready === 1'b1) begin
             rel_cycles.push_back(watch_cycle);
-          if (vif.slow_valid === 1'b1 && vif.slow_ready === 1'b1)
+            rel_words.push_back(vif.rel_desc);
+          end
+          if (vif.slow_valid === 1'b1 && vif.slow_ready === 1'b1) begin
             slow_cycles.push_back(watch_cycle);
+            slow_words.push_back(vif.slow_desc);
+          end
           if (vif.wup_valid === 1'b1 && vif.wup_ready === 1'b1) begin
             wup_cycles.push_back(watch_cycle);
             wup_words.push_back(vif.wup_data);
@@ -2063,6 +2294,8 @@
       hret_cycles.delete();
       wup_words.delete();
       evt_words.delete();
+      rel_words.delete();
+      slow_words.delete();
       watching = 1;
     endtask
 
