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
 
