diff -ruN a/model/sra_ref_pkg.sv b/model/sra_ref_pkg.sv
--- a/model/sra_ref_pkg.sv	2026-12-24 17:02:20.765045093 +0000
+++ b/model/sra_ref_pkg.sv	2026-12-24 17:02:24.240267542 +0000
@@ -59,10 +59,17 @@
       "A":     return 32'h5352_4101;
       "B":     return 32'h5352_4102;
       "C":     return 32'h5352_4103;
+      "D":     return 32'h5352_4104;
       default: return 32'h0;
     endcase
   endfunction
 
+  // From stepping C on, a host return on a context whose final size is known sends the connection's update
+  // alone (RFC 9000, section 13.3). Steppings are ordered by their identity.
+  function automatic bit size_known_connection_only(string stepping);
+    return stepping_identity(stepping) >= 32'h5352_4103;
+  endfunction
+
   // record packing
   function automatic bit [127:0] make_frame(bit [8:0] slot, bit [29:0] stream_id, longint offset, int length,
                                             bit fin, bit [20:0] handle);
@@ -560,8 +567,7 @@
       connection_limit = longint'(conn[48:1]) + consumed;
       conn[48:1] = connection_limit[47:0];
       put(TABLE_CONNECTION, slot, 256'(conn), known[TABLE_CONNECTION][slot]);
-      // stepping C sends no stream update once the final size is known
-      if (stepping != "C" || !c[69])
+      if (!size_known_connection_only(stepping) || !c[69])
         result.wup.push_back(128'(make_update(0, context_index, longint'(c[47:0]) + limit)));
       result.wup.push_back(128'(make_update(1, slot, longint'(conn[48:1]))));
     endfunction
