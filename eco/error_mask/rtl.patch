diff --git a/rtl/isu_error_report.sv b/rtl/isu_error_report.sv
index b77fd3f..093861a 100644
--- a/rtl/isu_error_report.sv
+++ b/rtl/isu_error_report.sv
@@ -24,12 +24,15 @@ module isu_error_report #(
   // packets in slot order, so a later one wins
   logic [3:0][5:0] watermark_next;
   logic [5:0]      limit_next;
+  logic [7:0]      mask;
+  logic [7:0]      mask_next;
   logic            clear;
   logic            illegal;
 
   always_comb begin
     watermark_next = watermark;
     limit_next = limit;
+    mask_next = mask;
     clear = 1'b0;
     illegal = 1'b0;
     map_flip = '0;
@@ -83,6 +86,9 @@ module isu_error_report #(
             4'd6: begin
               signature_flip = ~signature_flip;
             end
+            4'd7: begin
+              mask_next = value;
+            end
             default: begin
               illegal = 1'b1;
             end
@@ -92,7 +98,7 @@ module isu_error_report #(
     end
   end
 
-  // sticky classes, an event beats a clear
+  // sticky classes, an unmasked event beats a clear
   logic [7:0] event_now;
 
   assign event_now = {resolution_error, mispredict_error, illegal, |payload_error,
@@ -103,10 +109,12 @@ module isu_error_report #(
       err_report <= '0;
       watermark <= {4{6'(ENTRIES)}};
       limit <= 6'd32;
+      mask <= '0;
     end else begin
-      err_report <= (clear ? 8'd0 : err_report) | event_now;
+      err_report <= (clear ? 8'd0 : err_report) | (event_now & ~mask);
       watermark <= watermark_next;
       limit <= limit_next;
+      mask <= mask_next;
     end
   end
 
