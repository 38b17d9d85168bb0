diff -ruN a/model/sra_ref_pkg.sv b/model/sra_ref_pkg.sv
--- a/model/sra_ref_pkg.sv	2026-12-25 05:38:37.384850803 +0000
+++ b/model/sra_ref_pkg.sv	2026-12-25 05:40:46.300248806 +0000
@@ -60,6 +60,7 @@
       "B":     return 32'h5352_4102;
       "C":     return 32'h5352_4103;
       "D":     return 32'h5352_4104;
+      "E":     return 32'h5352_4105;
       default: return 32'h0;
     endcase
   endfunction
@@ -70,6 +71,12 @@
     return stepping_identity(stepping) >= 32'h5352_4103;
   endfunction
 
+  // From stepping E on, the connection's limit and total are 62 bits (RFC 9000, section 4.1), with their high
+  // parts in bits 124:97 of the connection word, which are reserved before it.
+  function automatic bit wide_connection(string stepping);
+    return stepping_identity(stepping) >= 32'h5352_4105;
+  endfunction
+
   // record packing
   function automatic bit [127:0] make_frame(bit [8:0] slot, bit [29:0] stream_id, longint offset, int length,
                                             bit fin, bit [20:0] handle);
@@ -133,11 +140,14 @@
     return {slot, stream_id, valid};
   endfunction
 
+  // bits 124:97 take the high parts of limit and total, so a value below 2^48 gives the word of every stepping
   function automatic bit [127:0] make_connection(bit valid, longint limit, longint total);
     bit [127:0] w;
-    w[0]     = valid;
-    w[48:1]  = limit[47:0];
-    w[96:49] = total[47:0];
+    w[0]       = valid;
+    w[48:1]    = limit[47:0];
+    w[96:49]   = total[47:0];
+    w[110:97]  = limit[61:48];
+    w[124:111] = total[61:48];
     return w;
   endfunction
 
@@ -375,6 +385,29 @@
       return -1;
     endfunction
 
+    // connection fields at the width of the stepping under test; sums wrap at that width
+    function longint connection_limit_of(bit [127:0] w);
+      if (wide_connection(stepping))
+        return longint'({w[110:97], w[48:1]});
+      return longint'(w[48:1]);
+    endfunction
+
+    function longint connection_total_of(bit [127:0] w);
+      if (wide_connection(stepping))
+        return longint'({w[124:111], w[96:49]});
+      return longint'(w[96:49]);
+    endfunction
+
+    function bit [127:0] with_connection(bit [127:0] w, longint limit, longint total);
+      w[48:1]  = limit[47:0];
+      w[96:49] = total[47:0];
+      if (wide_connection(stepping)) begin
+        w[110:97]  = limit[61:48];
+        w[124:111] = total[61:48];
+      end
+      return w;
+    endfunction
+
     function void frame(bit [127:0] desc, sra_result result);
       bit [8:0] slot;
       bit [29:0] stream_id;
@@ -432,8 +465,8 @@
       final_size       = delivered + longint'(c[68:48]);
       limit            = delivered + longint'(c[90:70]);
       highest          = delivered + longint'(c[111:91]);
-      connection_limit = longint'(conn[48:1]);
-      total            = longint'(conn[96:49]);
+      connection_limit = connection_limit_of(conn);
+      total            = connection_total_of(conn);
 
       // protocol checks
       code = 0;
@@ -462,7 +495,7 @@
         final_known = 1;
         final_size = finish;
       end
-      conn[96:49] = total[47:0];
+      conn = with_connection(conn, connection_limit, total);
       put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);
 
       if (length == 0 || finish <= delivered) begin
@@ -564,12 +597,12 @@
       end
       c[90:70] = limit[20:0];
       put(TABLE_CONTEXT, context_index, 256'(c), known[TABLE_CONTEXT][context_index]);
-      connection_limit = longint'(conn[48:1]) + consumed;
-      conn[48:1] = connection_limit[47:0];
+      connection_limit = connection_limit_of(conn) + consumed;
+      conn = with_connection(conn, connection_limit, connection_total_of(conn));
       put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);
       if (!size_known_connection_only(stepping) || !c[69])
         result.wup.push_back(128'(make_update(0, context_index, longint'(c[47:0]) + limit)));
-      result.wup.push_back(128'(make_update(1, slot, longint'(conn[48:1]))));
+      result.wup.push_back(128'(make_update(1, slot, connection_limit_of(conn))));
     endfunction
 
     function void connection_add(int slot, bit [31:0] added_total, bit [31:0] added_limit, sra_result result);
@@ -577,13 +610,12 @@
       longint total;
       longint limit;
       conn = connection_word[slot];
-      total = longint'(conn[96:49]) + longint'(added_total);
-      limit = longint'(conn[48:1]) + longint'(added_limit);
-      conn[96:49] = total[47:0];
-      conn[48:1] = limit[47:0];
+      total = connection_total_of(conn) + longint'(added_total);
+      limit = connection_limit_of(conn) + longint'(added_limit);
+      conn = with_connection(conn, limit, total);
       put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);
-      result.wup.push_back(128'(make_update(1, slot[8:0], longint'(conn[48:1]))));
-      if (conn[96:49] > conn[48:1])
+      result.wup.push_back(128'(make_update(1, slot[8:0], connection_limit_of(conn))));
+      if (connection_total_of(conn) > connection_limit_of(conn))
         raise_event(result, CONNECTION_FLOW_CONTROL_ERROR, slot[8:0], 0, 0);
     endfunction
 
