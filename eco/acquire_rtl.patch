--- a/rtl/bank/svc_atomic.sv
+++ b/rtl/bank/svc_atomic.sv
@@ -83,10 +83,12 @@
   logic is_install;
   logic is_wait_eq;
   logic is_wait_ne;
+  logic is_acquire;
 
   assign is_install = (row_opcode == OP_INSTALL);
   assign is_wait_eq = (row_opcode == OP_WAIT_EQ);
   assign is_wait_ne = (row_opcode == OP_WAIT_NE);
+  assign is_acquire = (row_opcode == OP_ACQUIRE);
 
   // ==========================================================================
   // Arithmetic
@@ -138,6 +140,12 @@
       OP_CAS: begin
         changes = equal_expected & ~equal_operand;
       end
+      // Its operand is all ones and its expected value 0 (row stage), so
+      // it is an ADD unless it sleeps.
+      OP_ACQUIRE: begin
+        candidate = sum;
+        changes   = |row_operand & ~equal_expected;
+      end
       default: begin
         changes = 1'b0;
       end
@@ -163,7 +171,7 @@
   logic wt_new;
   logic wt_coalesce;
 
-  assign sleeps      = (is_wait_eq & ~equal_expected) | (is_wait_ne & equal_expected);
+  assign sleeps      = (is_wait_eq & ~equal_expected) | ((is_wait_ne | is_acquire) & equal_expected);
   assign need_wake   = changes & has_waiters;
   assign need_wt     = changes | is_install;
   assign need_new_wt = need_wt & ~wt_coalesce_ok;
--- a/rtl/bank/svc_bank_pipe.sv
+++ b/rtl/bank/svc_bank_pipe.sv
@@ -97,10 +97,16 @@
   // before that op wrote the row. Distance 3 is the array's same-row read.
   logic follows;
   logic forward;
+  logic acquire;
 
   assign follows = row_valid & (read_index == row_index);
   assign forward = result_valid & (read_index == result_index);
 
+  // An ACQUIRE decrements by adding all ones and sleeps on an expected value
+  // of 0, so both fields are forced here and the atomic stage reuses the
+  // adder and the expected-value compare.
+  assign acquire = (read_opcode == OP_ACQUIRE);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       row_valid   <= 1'b0;
@@ -120,8 +126,8 @@
     row_id       <= read_id;
     row_index    <= read_index;
     row_tag      <= read_tag;
-    row_operand  <= read_operand;
-    row_expected <= read_expected;
+    row_operand  <= acquire ? '1 : read_operand;
+    row_expected <= acquire ? '0 : read_expected;
     row_data     <= forward ? result_row : rd_data;
   end
 
--- a/rtl/common/svc_pkg.sv
+++ b/rtl/common/svc_pkg.sv
@@ -61,7 +61,8 @@
     OP_CAS     = 4'd8,
     OP_WAIT_EQ = 4'd9,
     OP_WAIT_NE = 4'd10,
-    OP_INSTALL = 4'd11
+    OP_INSTALL = 4'd11,
+    OP_ACQUIRE = 4'd12
   } opcode_t;
 
   // ---------------------------------------------------------------- status
