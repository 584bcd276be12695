--- a/rtl/common/svc_pkg.sv
+++ b/rtl/common/svc_pkg.sv
@@ -83,7 +83,7 @@
   endfunction
 
   function automatic logic [BANK_W-1:0] addr_bank(input logic [ADDR_W-1:0] addr);
-    return addr[2:0] ^ addr[21:19] ^ addr[24:22];
+    return addr[2:0] ^ addr[21:19] ^ addr[24:22] ^ addr[27:25];
   endfunction
 
   // Rebuilds the word address of a row from its tag, index and bank.
@@ -93,7 +93,7 @@
     logic [ADDR_W-1:0] addr;
     addr[39:11] = tag;
     addr[10:3]  = index ^ tag[7:0];
-    addr[2:0]   = bank ^ tag[10:8] ^ tag[13:11];
+    addr[2:0]   = bank ^ tag[10:8] ^ tag[13:11] ^ tag[16:14];
     return addr;
   endfunction
 
