diff -ruN a/tb/sra_cases_pkg.sv b/tb/sra_cases_pkg.sv
--- a/tb/sra_cases_pkg.sv	2026-12-24 17:02:20.764650082 +0000
+++ b/tb/sra_cases_pkg.sv	2026-12-24 17:05:17.443695394 +0000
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
@@ -1820,31 +1820,65 @@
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
@@ -2262,8 +2296,8 @@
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
@@ -2685,7 +2719,7 @@
       end
       if (busy == 0)
         fail("no read of 0x000 fell in the sweep");
-      $display("stepping C: %0d reads of 0x000 answered BUSY during the sweep", busy);
+      $display("stepping %s: %0d reads of 0x000 answered BUSY during the sweep", model.stepping, busy);
       wait_ready();
       wait_quiet();
       identity_read("after the sweep");
