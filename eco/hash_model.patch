--- a/model/svc_ref_pkg.sv
+++ b/model/svc_ref_pkg.sv
@@ -44,6 +44,30 @@
     logic [7:0]   index;
   } outcome_t;
 
+  // ---------------------------------------------------------------- hash, release 2.1
+  // The model keeps its own copy of the hash instead of the one in svc_pkg,
+  // so that an error in the design's package is not followed by the bench.
+  function automatic logic [28:0] tag_of(logic [39:0] address);
+    return address[39:11];
+  endfunction
+
+  function automatic logic [7:0] index_of(logic [39:0] address);
+    return address[10:3] ^ address[18:11];
+  endfunction
+
+  function automatic logic [2:0] bank_of(logic [39:0] address);
+    return address[2:0] ^ address[21:19] ^ address[24:22] ^ address[27:25];
+  endfunction
+
+  function automatic logic [39:0] rebuilt_address(logic [28:0] tag, logic [7:0] index,
+                                                  logic [2:0] bank);
+    logic [39:0] address;
+    address[39:11] = tag;
+    address[10:3]  = index ^ tag[7:0];
+    address[2:0]   = bank ^ tag[10:8] ^ tag[13:11] ^ tag[16:14];
+    return address;
+  endfunction
+
   // ---------------------------------------------------------------- word packing
   function automatic logic [127:0] request_word(request_t request);
     logic [127:0] word;
@@ -182,15 +206,17 @@
       logic [31:0]  old_value;
       logic [31:0]  new_value;
       logic [127:0] bitmap;
+      logic [39:0]  row_address;
       bit           hit;
       bit           waits;
 
-      bank      = addr_bank(request.address);
-      index     = addr_index(request.address);
-      tag       = addr_tag(request.address);
-      hit       = row_valid[bank][index] && (row_tag[bank][index] == tag);
-      old_value = row_value[bank][index];
-      bitmap    = row_bitmap[bank][index];
+      bank        = bank_of(request.address);
+      index       = index_of(request.address);
+      tag         = tag_of(request.address);
+      row_address = rebuilt_address(tag, index, bank);
+      hit         = row_valid[bank][index] && (row_tag[bank][index] == tag);
+      old_value   = row_value[bank][index];
+      bitmap      = row_bitmap[bank][index];
 
       outcome            = '{default: '0};
       outcome.bank       = bank;
@@ -206,7 +232,7 @@
         outcome.status   = ST_DONE;
         outcome.new_row  = 1'b1;
         outcome.needs_wt = 1'b1;
-        outcome.wt_word  = wt_word(request.address, request.operand, request.opcode);
+        outcome.wt_word  = wt_word(row_address, request.operand, request.opcode);
         return outcome;
       end
 
@@ -239,11 +265,11 @@
 
       if (new_value != old_value && bitmap != '0) begin
         outcome.needs_wake = 1'b1;
-        outcome.wake_word  = wake_word(request.address, new_value, bitmap);
+        outcome.wake_word  = wake_word(row_address, new_value, bitmap);
       end
       if (new_value != old_value || request.opcode == OP_INSTALL) begin
         outcome.needs_wt = 1'b1;
-        outcome.wt_word  = wt_word(request.address, new_value, request.opcode);
+        outcome.wt_word  = wt_word(row_address, new_value, request.opcode);
       end
       return outcome;
     endfunction
@@ -263,7 +289,7 @@
 
       if (outcome.new_row) begin
         row_valid[bank][index]  = 1'b1;
-        row_tag[bank][index]    = addr_tag(request.address);
+        row_tag[bank][index]    = tag_of(request.address);
         row_value[bank][index]  = request.operand;
         row_bitmap[bank][index] = '0;
         return;
@@ -281,7 +307,7 @@
 
     function void refuse(request_t request);
       int bank;
-      bank = addr_bank(request.address);
+      bank = bank_of(request.address);
       busy_answers[bank] = count(busy_answers[bank], bank);
     endfunction
 
@@ -296,17 +322,17 @@
     function bit resident(logic [39:0] address);
       int bank;
       int index;
-      bank  = addr_bank(address);
-      index = addr_index(address);
-      return row_valid[bank][index] && row_tag[bank][index] == addr_tag(address);
+      bank  = bank_of(address);
+      index = index_of(address);
+      return row_valid[bank][index] && row_tag[bank][index] == tag_of(address);
     endfunction
 
     function logic [31:0] value_of(logic [39:0] address);
-      return row_value[addr_bank(address)][addr_index(address)];
+      return row_value[bank_of(address)][index_of(address)];
     endfunction
 
     function logic [127:0] waiters_of(logic [39:0] address);
-      return row_bitmap[addr_bank(address)][addr_index(address)];
+      return row_bitmap[bank_of(address)][index_of(address)];
     endfunction
 
   endclass
