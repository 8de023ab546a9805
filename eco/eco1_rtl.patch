--- a/rtl/lpd_regs.sv
+++ b/rtl/lpd_regs.sv
@@ -171,6 +171,8 @@
       write_resp = RESP_SLVERR;
   end
 
+  // An unmapped word answers OKAY but stays refused, here and on the read
+  // side, so that an unmapped tree word starts no tree access.
   assign write_refused = write_resp != RESP_OKAY;
 
   // The ready outputs are high while the port is idle and come straight from
@@ -217,7 +219,7 @@
           end else begin
             write_state <= PORT_RESP;
             axil_bvalid <= 1'b1;
-            axil_bresp <= write_resp;
+            axil_bresp <= write_resp == RESP_DECERR ? RESP_OKAY : write_resp;
           end
         end
         PORT_TREE: begin
@@ -378,7 +380,7 @@
           end else begin
             read_state <= PORT_RESP;
             axil_rvalid <= 1'b1;
-            axil_rresp <= read_resp;
+            axil_rresp <= read_resp == RESP_DECERR ? RESP_OKAY : read_resp;
             axil_rdata <= read_resp == RESP_OKAY ? read_value : '0;
           end
         end
