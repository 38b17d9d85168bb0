diff -ruN a/tb/sra_cases_pkg.sv b/tb/sra_cases_pkg.sv
--- a/tb/sra_cases_pkg.sv	2026-12-24 19:09:36.898156737 +0000
+++ b/tb/sra_cases_pkg.sv	2026-12-24 19:13:42.678214580 +0000
@@ -23,8 +23,8 @@
         "collide":         run_collide();
         default:           super.run_test();
       endcase
-      if (model.stepping == "C")
-        run_stepping_c();
+      if (size_known_connection_only(model.stepping))
+        run_size_known_cases();
     endtask
 
     // protocol errors, classification order and host return checks
@@ -222,7 +222,7 @@
       expect_event(STALE_RETURN, f, 0);
       expect_event(STALE_RETURN, 509, 0);
       expect_event(RETURN_CLAMPED, a, 0);
-      if (model.stepping == "C") begin
+      if (size_known_connection_only(model.stepping)) begin
         expect_update(1, 3, (64'd1 << 40) + (1 << 21) - 1);
         expect_no_update(0, a);
       end else begin
@@ -1820,31 +1820,71 @@
       cycles(200);
     endtask
 
-    // stepping C: a host return on a context whose final size is known sends the connection's update alone;
-    // the errors run adds checks of rules that the released runs leave open (tag compare, a connection over
-    // its limit, counters past 1024)
-    task run_stepping_c();
+    // A host return on a context whose final size is known sends the connection's update alone. The errors run
+    // also checks rules that the released runs leave open (tag compare, a connection over its limit, counters
+    // past 1024).
+    task run_size_known_cases();
+      int errors_before;
       case (test)
         "fin":        begin
+          errors_before = errors;
           known_size_returns();
+          case_done("known_size_returns", errors_before);
+          errors_before = errors;
           known_return_fields();
+          case_done("known_return_fields", errors_before);
+        end
+        "overflow":   begin
+          errors_before = errors;
+          fin_beside_return(1);
+          case_done("fin_beside_return(1)", errors_before);
         end
-        "overflow":   fin_beside_return(1);
         "collide":    begin
+          errors_before = errors;
           fin_beside_return(0);
+          case_done("fin_beside_return(0)", errors_before);
+          errors_before = errors;
           known_return_burst();
+          case_done("known_return_burst", errors_before);
+          errors_before = errors;
+          update_queue_wrap();
+          case_done("update_queue_wrap", errors_before);
+          errors_before = errors;
+          add_without_update_credit();
+          case_done("add_without_update_credit", errors_before);
+        end
+        "core_reset": begin
+          errors_before = errors;
+          known_returns_reset();
+          case_done("known_returns_reset", errors_before);
+        end
+        "ring":       begin
+          errors_before = errors;
+          identity_reads();
+          case_done("identity_reads", errors_before);
         end
-        "core_reset": known_returns_reset();
-        "ring":       identity_reads();
         "errors":     begin
+          errors_before = errors;
           every_way_bit();
+          case_done("every_way_bit", errors_before);
+          errors_before = errors;
           connection_over_limit();
+          case_done("connection_over_limit", errors_before);
+          errors_before = errors;
           event_count_past_1024();
+          case_done("event_count_past_1024", errors_before);
         end
         default:      ;
       endcase
     endtask
 
+    function void case_done(string name, int errors_before);
+      if (errors == errors_before)
+        $display("case %s: passed", name);
+      else
+        $display("case %s: %0d checks failed", name, errors - errors_before);
+    endfunction
+
     // Tag compare: every bit of the stream ID and the slot, in each of the four ways, has to match at 0 and at
     // 1. Four streams fill one set, and the four whose stream IDs and slots are their complements fill another.
     task every_way_bit();
@@ -2262,8 +2302,8 @@
         expect_updates($sformatf("host return %0d cycles from a %s, its update %0d cycles after the frame", offset,
                                  frame_text, wup_cycles[0] - frame_cycle), expected);
       end
-      $display("stepping C: %0d of 16 host returns took the slot right after the %s, %0d went first", adjacent,
-               frame_text, first);
+      $display("stepping %s: %0d of 16 host returns took the slot right after the %s, %0d went first",
+               model.stepping, adjacent, frame_text, first);
       if (adjacent == 0 || first == 0)
         fail("host returns did not meet the fin frame in both orders and in the next slot");
       check_counters();
@@ -2470,6 +2510,103 @@
       end
     endtask
 
+    // The update queue is held one entry short of full while its tail goes round three times. wup_ready is
+    // raised for one cycle at a time, so each size-known return pushes one update in place of the one sent and
+    // an entry beside the tail always holds an update that has not been sent.
+    task update_queue_wrap();
+      int k;
+      longint limit;
+      longint sent_before;
+      bit [63:0] expected[$];
+      limit = 64'd1 << 40;
+      install_connection(56, limit);
+      install_known(56, 950, 3000, 1 << 19, 0, k);
+      wait_quiet();
+      ready_mode[PORT_WUP] = READY_HELD;
+      watch();
+      for (int i = 0; i < 72; i++) begin
+        send_return(k, 1 + i);
+        limit += 1 + i;
+        expected.push_back(make_update(1, 56, limit));
+      end
+      cycles(200);
+
+      // one update out, one return in
+      for (int step = 0; step < 48; step++) begin
+        sent_before = wup_count;
+        @(negedge vif.clk);
+        ready_mode[PORT_WUP] = READY_ALWAYS;
+        @(negedge vif.clk);
+        ready_mode[PORT_WUP] = READY_HELD;
+        cycles(30);
+        if (wup_count != sent_before + 1 || vif.wup_valid !== 1'b1 || return_list.size() == 0)
+          fail($sformatf("update queue step %0d: %0d updates sent for one cycle of wup_ready, %0d returns left",
+                         step, wup_count - sent_before, return_list.size()));
+      end
+
+      ready_mode[PORT_WUP] = READY_ALWAYS;
+      wait_quiet();
+      watching = 0;
+      expect_updates("72 size-known host returns through an update queue held one entry short of full", expected);
+      check_counters();
+    endtask
+
+    // 16 size-known returns and one connection add take every update credit with wup_ready held. A second
+    // add must then wait in the command until an update is sent.
+    task add_without_update_credit();
+      int k;
+      longint limit;
+      longint ring_cycles;
+      bit [31:0] status;
+      bit [63:0] expected[$];
+      sra_op op;
+      limit = 64'd1 << 40;
+      install_connection(57, limit);
+      install_known(57, 951, 3000, 1 << 19, 0, k);
+      wait_quiet();
+      ready_mode[PORT_WUP] = READY_HELD;
+      watch();
+      for (int i = 0; i < 16; i++) begin
+        send_return(k, 1 + i);
+        limit += 1 + i;
+        expected.push_back(make_update(1, 57, limit));
+      end
+      for (int waited = 0; waited < 2000 && (return_list.size() > 0 || return_offered); waited++)
+        cycles(1);
+      cycles(40);
+
+      // the last credit
+      connection_add(57, 0, 100);
+      limit += 100;
+      expected.push_back(make_update(1, 57, limit));
+
+      // no credit left
+      stage({192'd0, 32'd200, 32'd0}, 2);
+      op = new(KIND_TABLE);
+      op.operation = OP_CONNECTION_ADD;
+      op.table_id = TABLE_CONNECTION;
+      op.index = 57;
+      op.staging = staging;
+      confirm_table();
+      scoreboard.add(op);
+      write_command(OP_CONNECTION_ADD, TABLE_CONNECTION, 57);
+      cycles(300);
+      reg_read(REG_STATUS, status);
+      if (!status[0])
+        fail("a connection add finished with no update credit left and wup_ready held");
+      if (wup_words.size() != 0)
+        fail($sformatf("%0d window updates sent with wup_ready held", wup_words.size()));
+      limit += 200;
+      expected.push_back(make_update(1, 57, limit));
+
+      ready_mode[PORT_WUP] = READY_ALWAYS;
+      wait_table(op, ring_cycles);
+      wait_quiet();
+      watching = 0;
+      expect_updates("16 size-known host returns and two connection adds with wup_ready held", expected);
+      check_counters();
+    endtask
+
     // the events seen at the port since the watch began, word for word
     task expect_events(string text, bit [31:0] expected[$]);
       bit same;
@@ -2685,7 +2822,7 @@
       end
       if (busy == 0)
         fail("no read of 0x000 fell in the sweep");
-      $display("stepping C: %0d reads of 0x000 answered BUSY during the sweep", busy);
+      $display("stepping %s: %0d reads of 0x000 answered BUSY during the sweep", model.stepping, busy);
       wait_ready();
       wait_quiet();
       identity_read("after the sweep");
