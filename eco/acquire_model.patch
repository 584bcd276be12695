--- a/model/svc_ref_pkg.sv
+++ b/model/svc_ref_pkg.sv
@@ -107,6 +107,7 @@
       4'd9:    return "WAIT_EQ";
       4'd10:   return "WAIT_NE";
       4'd11:   return "INSTALL";
+      4'd12:   return "ACQUIRE";
       default: return $sformatf("RSV%0d", opcode);
     endcase
   endfunction
@@ -224,6 +225,12 @@
         OP_CAS:     new_value = (old_value == request.expected) ? request.operand : old_value;
         OP_WAIT_EQ: waits     = (old_value != request.expected);
         OP_WAIT_NE: waits     = (old_value == request.expected);
+        OP_ACQUIRE: begin
+          if (old_value == 32'h0)
+            waits = 1'b1;
+          else
+            new_value = old_value - 32'd1;
+        end
         default:    new_value = old_value;
       endcase
 
