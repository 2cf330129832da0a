--- a/rtl/iotlb_regs.sv
+++ b/rtl/iotlb_regs.sv
@@ -62,9 +62,11 @@
   logic [31:0]           invalidations;
 
   logic                  fault_seen;
+  logic                  fault_several;
   logic [PORT_W-1:0]     fault_port;
   logic [TAG_W-1:0]      fault_tag;
   logic                  log_valid;
+  logic                  log_more;
   logic [PORT_W-1:0]     log_port;
   logic [TAG_W-1:0]      log_tag;
 
@@ -182,13 +184,15 @@
     end
   end
 
-  // pick the highest port that delivered a fault
+  // pick the highest port that delivered a fault, and note a second one
   always_comb begin
     fault_seen = 1'b0;
+    fault_several = 1'b0;
     fault_port = '0;
     fault_tag = '0;
     for (int port = 0; port < PORTS; port++) begin
       if (logged_fire[port] && delivered_status[port*STATUS_W +: STATUS_W] == STATUS_FAULT) begin
+        fault_several = fault_seen;
         fault_seen = 1'b1;
         fault_port = PORT_W'(port);
         fault_tag = delivered_tag[port*TAG_W +: TAG_W];
@@ -196,16 +200,21 @@
     end
   end
 
-  // fault log
+  // Keep the first fault since the log was cleared. More marks every fault
+  // after it, and a second one at the edge that fills the log.
   always_ff @(posedge clk) begin
     if (!rst_n || log_clear) begin
       log_valid <= 1'b0;
+      log_more <= 1'b0;
       log_port <= '0;
       log_tag <= '0;
     end else if (fault_seen) begin
       log_valid <= 1'b1;
-      log_port <= fault_port;
-      log_tag <= fault_tag;
+      log_more <= log_more || log_valid || fault_several;
+      if (!log_valid) begin
+        log_port <= fault_port;
+        log_tag <= fault_tag;
+      end
     end
   end
 
@@ -219,7 +228,7 @@
     if (read_select[READ_MISSES]) reg_rdata = reg_rdata | misses;
     if (read_select[READ_FAULTS]) reg_rdata = reg_rdata | faults;
     if (read_select[READ_INVALIDATIONS]) reg_rdata = reg_rdata | invalidations;
-    if (read_select[READ_FAULT_LOG]) reg_rdata = reg_rdata | {log_valid, 1'b0, log_port, 16'd0, log_tag};
+    if (read_select[READ_FAULT_LOG]) reg_rdata = reg_rdata | {log_valid, log_more, log_port, 16'd0, log_tag};
   end
 
 endmodule
