diff --git a/rtl/top/results_copy.v b/rtl/top/results_copy.v
--- a/rtl/top/results_copy.v
+++ b/rtl/top/results_copy.v
@@ -150,7 +150,10 @@ module results_copy (
             sram_men <= host_req;
             sram_wen <= host_req && host_write;
             sram_ren <= host_req && !host_write;
-            sram_addr <= host_addr;
+            // The address moves only with a request, so that it holds around the BIST select.
+            if (host_req) begin
+                sram_addr <= host_addr;
+            end
             sram_din <= host_wdata;
         end
     end
diff --git a/rtl/top/sequencer.v b/rtl/top/sequencer.v
--- a/rtl/top/sequencer.v
+++ b/rtl/top/sequencer.v
@@ -171,7 +171,10 @@ module sequencer (
             sram_men <= host_req;
             sram_wen <= host_req && host_write;
             sram_ren <= host_req && !host_write;
-            sram_addr <= host_addr[9:1];
+            // The address moves only with a request, so that it holds around the BIST select.
+            if (host_req) begin
+                sram_addr <= host_addr[9:1];
+            end
             sram_wdata <= host_wdata;
             sram_bm_high <= host_addr[0];
             sram_bm_low <= !host_addr[0];
