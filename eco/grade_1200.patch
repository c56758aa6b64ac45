Bridge acknowledge for the 1.2 GHz grade

--- a/rtl/bus_bridge_fabric.sv
+++ b/rtl/bus_bridge_fabric.sv
@@ -28,9 +28,11 @@
   input  logic        bridge_error
 );
 
-  logic launch;
-  logic refuse;
-  logic finish;
+  logic       launch;
+  logic       refuse;
+  logic       finish;
+  logic [1:0] held_cycles;
+  logic       held_enough;
 
   // Start only from idle, which needs the acknowledge low
   // After a fabric reset this also waits out an acknowledge left high by the core.
@@ -40,7 +42,20 @@
   assign refuse = !bridge_req & request & core_in_reset;
 
   // End on the acknowledge, or drop the request when the core goes into reset
-  assign finish = bridge_req & (bridge_ack | core_in_reset);
+  // The acknowledge counts only once the request has been up for three cycles. Below a period of
+  // about 0.83 ns it can return a cycle sooner at some clock phases, and a core-domain access must
+  // keep its 5 wait states at every phase.
+  assign held_enough = held_cycles == 2'd3;
+  assign finish = bridge_req & ((bridge_ack & held_enough) | core_in_reset);
+
+  // Count the request's cycles
+  always_ff @(posedge clk) begin
+    if (!rst_n || launch) begin
+      held_cycles <= 2'd0;
+    end else if (bridge_req && !held_enough) begin
+      held_cycles <= held_cycles + 2'd1;
+    end
+  end
 
   assign done = refuse | finish;
   assign error = core_in_reset | bridge_error;
