diff -ruN a/model/sra_ref_pkg.sv b/model/sra_ref_pkg.sv
--- a/model/sra_ref_pkg.sv	2026-12-23 15:30:52.111090757 +0000
+++ b/model/sra_ref_pkg.sv	2026-12-23 15:31:18.478668068 +0000
@@ -58,6 +58,7 @@
     case (stepping)
       "A":     return 32'h5352_4101;
       "B":     return 32'h5352_4102;
+      "C":     return 32'h5352_4103;
       default: return 32'h0;
     endcase
   endfunction
@@ -559,7 +560,9 @@
       connection_limit = longint'(conn[48:1]) + consumed;
       conn[48:1] = connection_limit[47:0];
       put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);
-      result.wup.push_back(128'(make_update(0, context_index, longint'(c[47:0]) + limit)));
+      // stepping C sends no stream update once the final size is known
+      if (stepping != "C" || !c[69])
+        result.wup.push_back(128'(make_update(0, context_index, longint'(c[47:0]) + limit)));
       result.wup.push_back(128'(make_update(1, slot, longint'(conn[48:1]))));
     endfunction
 
diff -ruN a/model/stream_rules.m b/model/stream_rules.m
--- a/model/stream_rules.m	2026-12-23 20:28:06.636308324 +0000
+++ b/model/stream_rules.m	2026-12-24 01:29:52.395701922 +0000
@@ -194,8 +194,10 @@
   closed := true;
 end;
 
+-- no MAX_STREAM_DATA once the stream is in Size Known (RFC 9000, section 13.3)
 procedure push_update(is_connection: boolean; s: stream_t; limit: credit_t);
 begin
+  assert is_connection | !context[s].final_known "stream update after the final size is known";
   update_count := update_count + 1;
   updates[update_count].connection := is_connection;
   updates[update_count].stream := s;
@@ -368,7 +370,13 @@
   c.limit := limit;
   connection_limit := connection_limit + r.consumed;
   cover connection_total = connection_limit - r.consumed "connection window reopened";
-  push_update(false, r.stream, c.delivered + c.limit);
+  cover !c.final_known "host return before the final size is known";
+  cover c.final_known "host return after the final size is known";
+
+  -- stepping C raises the stream limit but sends no stream update once the final size is known
+  if !c.final_known then
+    push_update(false, r.stream, c.delivered + c.limit);
+  endif;
   push_update(true, r.stream, connection_limit);
   endalias;
 end;
@@ -480,6 +488,7 @@
   end;
 endruleset;
 
+-- the block reserves room for two records even for a return that will send one
 rule "block takes a host return"
   return_waiting & update_count <= UPDATES-2 & !closed
 ==>
