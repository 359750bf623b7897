diff -ru a/rtl/epi_regs.sv b/rtl/epi_regs.sv
--- a/rtl/epi_regs.sv
+++ b/rtl/epi_regs.sv
@@ -422,4 +422,30 @@
       copy_floor_hit <= 1'b0;
   end
 
+  // Loads and takes of the held buses
+  // A bus is loaded only while the other side holds neither a sampled request nor its acknowledge,
+  // and every take copies a bus that has stood for at least two cycles of the taking clock, so that
+  // its request was sampled after the load. The qualified crossings of both buses rest on these.
+  config_load_idle: assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
+    config_load |-> !config_request_seen && !config_acknowledge);
+
+  status_load_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    status_load |-> !status_request_seen && !status_acknowledge);
+
+  config_bus_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    config_take |->
+      $stable({config_bus_frame_rows, config_bus_recursion_shift, config_bus_cost_shift,
+               config_bus_confidence_floor, config_bus_restart, config_bus_clear_error}) &&
+      $past($stable({config_bus_frame_rows, config_bus_recursion_shift, config_bus_cost_shift,
+                     config_bus_confidence_floor, config_bus_restart, config_bus_clear_error})));
+
+  status_bus_held: assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
+    status_take |->
+      $stable({status_bus_order_error, status_bus_frame_rows, status_bus_recursion_shift,
+               status_bus_cost_shift, status_bus_confidence_floor, status_bus_rows_done,
+               status_bus_sets_dropped, status_bus_floor_hit}) &&
+      $past($stable({status_bus_order_error, status_bus_frame_rows, status_bus_recursion_shift,
+                     status_bus_cost_shift, status_bus_confidence_floor, status_bus_rows_done,
+                     status_bus_sets_dropped, status_bus_floor_hit})));
+
 endmodule
