diff -ru a/rtl/asansol_epi.sv b/rtl/asansol_epi.sv
--- a/rtl/asansol_epi.sv
+++ b/rtl/asansol_epi.sv
@@ -45,6 +45,7 @@
   logic        order_error;
   logic [15:0] rows_done;
   logic [15:0] sets_dropped;
+  logic        word_zeroed;
 
   // input to sequencer and windows
   logic        issue_release;
@@ -124,7 +125,8 @@
     .applied_confidence_floor (applied_confidence_floor),
     .order_error             (order_error),
     .rows_done               (rows_done),
-    .sets_dropped            (sets_dropped)
+    .sets_dropped            (sets_dropped),
+    .word_zeroed             (word_zeroed)
   );
 
   epi_input #(
@@ -273,7 +275,8 @@
     .out_last      (out_last),
     .out_ready     (out_ready),
     .credit_return (credit_return),
-    .confidence_floor (applied_confidence_floor)
+    .confidence_floor (applied_confidence_floor),
+    .word_zeroed   (word_zeroed)
   );
 
 endmodule
diff -ru a/rtl/epi_regs.sv b/rtl/epi_regs.sv
--- a/rtl/epi_regs.sv
+++ b/rtl/epi_regs.sv
@@ -28,7 +28,8 @@
   input  logic [7:0]  applied_confidence_floor,
   input  logic        order_error,
   input  logic [15:0] rows_done,
-  input  logic [15:0] sets_dropped
+  input  logic [15:0] sets_dropped,
+  input  logic        word_zeroed
 );
 
   localparam logic [5:0] WORD_ID = 6'h00;
@@ -40,10 +41,11 @@
   localparam logic [5:0] WORD_APPLIED_TUNING = 6'h06;
   localparam logic [5:0] WORD_COUNTS = 6'h07;
 
-  localparam logic [31:0] ID_VALUE = {24'h455049, 4'd2, 4'(SHEAR)};
+  localparam logic [31:0] ID_VALUE = {24'h455049, 4'd3, 4'(SHEAR)};
 
   // reg_clk side
   logic        access;
+  logic        status_read;
   logic        request_blocked;
   logic [5:0]  word;
   logic [31:0] read_data;
@@ -85,6 +87,7 @@
   logic [7:0]  copy_confidence_floor;
   logic [15:0] copy_rows_done;
   logic [15:0] copy_sets_dropped;
+  logic        copy_floor_hit;
 
   // clk side
   logic        config_request_seen;
@@ -94,6 +97,9 @@
 
   logic        status_request;
   logic        status_acknowledge_seen;
+  logic        status_acknowledge_synced;
+  logic [3:0]  wait_count;
+  logic        wait_done;
   logic        status_load;
   logic        status_bus_order_error;
   logic [9:0]  status_bus_frame_rows;
@@ -102,6 +108,8 @@
   logic [7:0]  status_bus_confidence_floor;
   logic [15:0] status_bus_rows_done;
   logic [15:0] status_bus_sets_dropped;
+  logic        status_bus_floor_hit;
+  logic        floor_hit;
 
   // Request decode
   assign word = reg_addr[7:2];
@@ -110,6 +118,7 @@
   assign write_tuning = access && reg_write && (word == WORD_TUNING);
   assign write_command = access && reg_write && (word == WORD_COMMAND);
   assign config_write = write_frame_rows || write_tuning || write_command;
+  assign status_read = access && !reg_write && (word == WORD_STATUS);
 
   // Read data
   always_comb begin
@@ -129,6 +138,7 @@
       WORD_STATUS: begin
         read_data[0] = copy_order_error;
         read_data[1] = config_busy;
+        read_data[2] = copy_floor_hit;
       end
       WORD_APPLIED_FRAME_ROWS: begin
         read_data[9:0] = copy_frame_rows;
@@ -308,9 +318,30 @@
     .clk      (clk),
     .rst_n    (rst_n),
     .data_in  (status_acknowledge),
-    .data_out (status_acknowledge_seen)
+    .data_out (status_acknowledge_synced)
   );
 
+  // Wait after a core reset
+  // A core reset shorter than a reg_clk cycle can leave a request edge in flight on the register
+  // side, so after every core reset we hold the synchronized acknowledge at its reset value for 16
+  // clk cycles. By then the register side has seen the request low and its acknowledge has crossed
+  // back, and the sender starts a clean transfer. The counter loads zero synchronously because the
+  // spare flops of the metal change have no reset pin; epi_reset_sync holds rst_n low on at least
+  // one clk edge, so the load always lands. The low bits keep counting after the wait, so nothing
+  // runs back from the last bit to the first.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wait_count <= '0;
+      wait_done <= 1'b0;
+    end else begin
+      wait_count <= wait_count + 4'd1;
+      if (wait_count == 4'd15)
+        wait_done <= 1'b1;
+    end
+  end
+
+  assign status_acknowledge_seen = status_acknowledge_synced || !wait_done;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       status_request <= 1'b0;
@@ -329,9 +360,25 @@
       status_bus_confidence_floor <= applied_confidence_floor;
       status_bus_rows_done <= rows_done;
       status_bus_sets_dropped <= sets_dropped;
+      status_bus_floor_hit <= floor_hit;
     end
   end
 
+  // Floor hits
+  // The hit bit and the register side's copy of it clear synchronously, because the spare flops
+  // that hold them in the metal-only change have no reset pin. The reset synchronizers hold their
+  // output low for two edges after the pin is released, so the clear always lands. A hit in the
+  // cycle of a status load stays for the next load, and a bit taken in the cycle of a STATUS read
+  // stays for the next read.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      floor_hit <= 1'b0;
+    else if (word_zeroed)
+      floor_hit <= 1'b1;
+    else if (status_load)
+      floor_hit <= 1'b0;
+  end
+
   // Status receiver
   epi_sync u_status_request_sync (
     .clk      (reg_clk),
@@ -366,4 +413,13 @@
     end
   end
 
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_n)
+      copy_floor_hit <= 1'b0;
+    else if (status_take && status_bus_floor_hit)
+      copy_floor_hit <= 1'b1;
+    else if (status_read)
+      copy_floor_hit <= 1'b0;
+  end
+
 endmodule
diff -ru a/rtl/epi_select.sv b/rtl/epi_select.sv
--- a/rtl/epi_select.sv
+++ b/rtl/epi_select.sv
@@ -16,7 +16,8 @@
   output logic           out_last,
   input  logic           out_ready,
   output logic           credit_return,
-  input  logic [7:0]     confidence_floor
+  input  logic [7:0]     confidence_floor,
+  output logic           word_zeroed
 );
 
   localparam logic [10:0] NONE = 11'h7FF;
@@ -388,6 +389,7 @@
   assign word_below  = early_below || (early_equal && low_below);
   assign kept_word   = word_below ? {next_word[16], 16'd0} : next_word;
   assign out_load   = out_free && next_valid;
+  assign word_zeroed = out_load && word_below;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
