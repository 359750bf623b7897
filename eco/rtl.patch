diff -ruN a/rtl/asansol_epi.sv b/rtl/asansol_epi.sv
--- a/rtl/asansol_epi.sv
+++ b/rtl/asansol_epi.sv
@@ -35,11 +35,13 @@
   logic [9:0]  pending_frame_rows;
   logic [2:0]  pending_recursion_shift;
   logic [3:0]  pending_cost_shift;
+  logic [7:0]  pending_confidence_floor;
   logic        restart_pulse;
   logic        clear_error_pulse;
   logic [9:0]  applied_frame_rows;
   logic [2:0]  applied_recursion_shift;
   logic [3:0]  applied_cost_shift;
+  logic [7:0]  applied_confidence_floor;
   logic        order_error;
   logic [15:0] rows_done;
   logic [15:0] sets_dropped;
@@ -113,11 +115,13 @@
     .pending_frame_rows      (pending_frame_rows),
     .pending_recursion_shift (pending_recursion_shift),
     .pending_cost_shift      (pending_cost_shift),
+    .pending_confidence_floor (pending_confidence_floor),
     .restart_pulse           (restart_pulse),
     .clear_error_pulse       (clear_error_pulse),
     .applied_frame_rows      (applied_frame_rows),
     .applied_recursion_shift (applied_recursion_shift),
     .applied_cost_shift      (applied_cost_shift),
+    .applied_confidence_floor (applied_confidence_floor),
     .order_error             (order_error),
     .rows_done               (rows_done),
     .sets_dropped            (sets_dropped)
@@ -166,10 +170,12 @@
     .pending_frame_rows      (pending_frame_rows),
     .pending_recursion_shift (pending_recursion_shift),
     .pending_cost_shift      (pending_cost_shift),
+    .pending_confidence_floor (pending_confidence_floor),
     .restart_pulse           (restart_pulse),
     .applied_frame_rows      (applied_frame_rows),
     .applied_recursion_shift (applied_recursion_shift),
     .applied_cost_shift      (applied_cost_shift),
+    .applied_confidence_floor (applied_confidence_floor),
     .rows_done               (rows_done)
   );
 
@@ -266,7 +272,8 @@
     .out_data      (out_data),
     .out_last      (out_last),
     .out_ready     (out_ready),
-    .credit_return (credit_return)
+    .credit_return (credit_return),
+    .confidence_floor (applied_confidence_floor)
   );
 
 endmodule
diff -ruN a/rtl/epi_pkg.sv b/rtl/epi_pkg.sv
--- a/rtl/epi_pkg.sv
+++ b/rtl/epi_pkg.sv
@@ -12,6 +12,7 @@
   localparam logic [9:0] FRAME_ROWS_RESET = 10'd384;
   localparam logic [2:0] RECURSION_SHIFT_RESET = 3'd2;
   localparam logic [3:0] COST_SHIFT_RESET = 4'd4;
+  localparam logic [7:0] CONFIDENCE_FLOOR_RESET = 8'd0;
 
   // control that travels with each phase of an issue slot
   typedef struct packed {
diff -ruN a/rtl/epi_regs.sv b/rtl/epi_regs.sv
--- a/rtl/epi_regs.sv
+++ b/rtl/epi_regs.sv
@@ -19,11 +19,13 @@
   output logic [9:0]  pending_frame_rows,
   output logic [2:0]  pending_recursion_shift,
   output logic [3:0]  pending_cost_shift,
+  output logic [7:0]  pending_confidence_floor,
   output logic        restart_pulse,
   output logic        clear_error_pulse,
   input  logic [9:0]  applied_frame_rows,
   input  logic [2:0]  applied_recursion_shift,
   input  logic [3:0]  applied_cost_shift,
+  input  logic [7:0]  applied_confidence_floor,
   input  logic        order_error,
   input  logic [15:0] rows_done,
   input  logic [15:0] sets_dropped
@@ -38,7 +40,7 @@
   localparam logic [5:0] WORD_APPLIED_TUNING = 6'h06;
   localparam logic [5:0] WORD_COUNTS = 6'h07;
 
-  localparam logic [31:0] ID_VALUE = {24'h455049, 4'd1, 4'(SHEAR)};
+  localparam logic [31:0] ID_VALUE = {24'h455049, 4'd2, 4'(SHEAR)};
 
   // reg_clk side
   logic        access;
@@ -53,6 +55,7 @@
   logic [9:0]  frame_rows;
   logic [2:0]  recursion_shift;
   logic [3:0]  cost_shift;
+  logic [7:0]  confidence_floor;
   logic        command_restart;
   logic        command_clear_error;
 
@@ -68,6 +71,7 @@
   logic [9:0]  config_bus_frame_rows;
   logic [2:0]  config_bus_recursion_shift;
   logic [3:0]  config_bus_cost_shift;
+  logic [7:0]  config_bus_confidence_floor;
   logic        config_bus_restart;
   logic        config_bus_clear_error;
 
@@ -78,6 +82,7 @@
   logic [9:0]  copy_frame_rows;
   logic [2:0]  copy_recursion_shift;
   logic [3:0]  copy_cost_shift;
+  logic [7:0]  copy_confidence_floor;
   logic [15:0] copy_rows_done;
   logic [15:0] copy_sets_dropped;
 
@@ -94,6 +99,7 @@
   logic [9:0]  status_bus_frame_rows;
   logic [2:0]  status_bus_recursion_shift;
   logic [3:0]  status_bus_cost_shift;
+  logic [7:0]  status_bus_confidence_floor;
   logic [15:0] status_bus_rows_done;
   logic [15:0] status_bus_sets_dropped;
 
@@ -118,6 +124,7 @@
       WORD_TUNING: begin
         read_data[2:0] = recursion_shift;
         read_data[11:8] = cost_shift;
+        read_data[23:16] = confidence_floor;
       end
       WORD_STATUS: begin
         read_data[0] = copy_order_error;
@@ -129,6 +136,7 @@
       WORD_APPLIED_TUNING: begin
         read_data[2:0] = copy_recursion_shift;
         read_data[11:8] = copy_cost_shift;
+        read_data[23:16] = copy_confidence_floor;
       end
       WORD_COUNTS: begin
         read_data[15:0] = copy_rows_done;
@@ -165,12 +173,14 @@
       frame_rows <= epi_pkg::FRAME_ROWS_RESET;
       recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
       cost_shift <= epi_pkg::COST_SHIFT_RESET;
+      confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
     end else begin
       if (write_frame_rows)
         frame_rows <= reg_wdata[9:0];
       if (write_tuning) begin
         recursion_shift <= reg_wdata[2:0];
         cost_shift <= reg_wdata[11:8];
+        confidence_floor <= reg_wdata[23:16];
       end
     end
   end
@@ -231,6 +241,7 @@
       config_bus_frame_rows <= frame_rows;
       config_bus_recursion_shift <= recursion_shift;
       config_bus_cost_shift <= cost_shift;
+      config_bus_confidence_floor <= confidence_floor;
       config_bus_restart <= command_restart;
       config_bus_clear_error <= command_clear_error;
     end
@@ -269,6 +280,7 @@
       pending_frame_rows <= epi_pkg::FRAME_ROWS_RESET;
       pending_recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
       pending_cost_shift <= epi_pkg::COST_SHIFT_RESET;
+      pending_confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
       restart_pulse <= 1'b0;
       clear_error_pulse <= 1'b0;
     end else begin
@@ -278,6 +290,7 @@
         pending_frame_rows <= config_bus_frame_rows;
         pending_recursion_shift <= config_bus_recursion_shift;
         pending_cost_shift <= config_bus_cost_shift;
+        pending_confidence_floor <= config_bus_confidence_floor;
       end
       restart_pulse <= config_take && config_bus_restart;
       clear_error_pulse <= config_take && config_bus_clear_error;
@@ -313,6 +326,7 @@
       status_bus_frame_rows <= applied_frame_rows;
       status_bus_recursion_shift <= applied_recursion_shift;
       status_bus_cost_shift <= applied_cost_shift;
+      status_bus_confidence_floor <= applied_confidence_floor;
       status_bus_rows_done <= rows_done;
       status_bus_sets_dropped <= sets_dropped;
     end
@@ -335,6 +349,7 @@
       copy_frame_rows <= epi_pkg::FRAME_ROWS_RESET;
       copy_recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
       copy_cost_shift <= epi_pkg::COST_SHIFT_RESET;
+      copy_confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
       copy_rows_done <= '0;
       copy_sets_dropped <= '0;
     end else begin
@@ -344,6 +359,7 @@
         copy_frame_rows <= status_bus_frame_rows;
         copy_recursion_shift <= status_bus_recursion_shift;
         copy_cost_shift <= status_bus_cost_shift;
+        copy_confidence_floor <= status_bus_confidence_floor;
         copy_rows_done <= status_bus_rows_done;
         copy_sets_dropped <= status_bus_sets_dropped;
       end
diff -ruN a/rtl/epi_select.sv b/rtl/epi_select.sv
--- a/rtl/epi_select.sv
+++ b/rtl/epi_select.sv
@@ -2,7 +2,7 @@
 // delivers its four slopes in order, one a cycle, and we fold them into a summary of that block,
 // after which two merge stages give the whole range. The sub-step fit and the confidence then share
 // a four-step division, and the word goes through the output FIFO, which holds OUT_FIFO_DEPTH words
-// counting the output register.
+// counting the output register. A word whose confidence is below its row's floor leaves as zero.
 module epi_select (
   input  logic           clk,
   input  logic           rst_n,
@@ -15,7 +15,8 @@
   output logic [15:0]    out_data,
   output logic           out_last,
   input  logic           out_ready,
-  output logic           credit_return
+  output logic           credit_return,
+  input  logic [7:0]     confidence_floor
 );
 
   localparam logic [10:0] NONE = 11'h7FF;
@@ -346,6 +347,57 @@
     end
   end
 
+  // confidence floor
+  // A row keeps the floor that applies when it starts. The applied floor changes only when a row
+  // starts, and the first word of a row reaches the output register before the next row can start,
+  // so the first word takes the applied floor and the rest of the row keeps it in row_floor. The
+  // last two words of a row leave after the next row has started.
+  logic [16:0] next_word;
+  logic        next_valid;
+  logic [7:0]  word_floor;
+  logic        low_below;
+  logic        early_below;
+  logic        early_equal;
+  logic        word_below;
+  logic [16:0] kept_word;
+  logic        out_load;
+  logic        row_starts;
+  logic [7:0]  row_floor;
+
+  assign next_word  = (fifo_count != 4'd0) ? fifo_head : result_word;
+  assign next_valid = (fifo_count != 4'd0) || result_valid;
+  assign word_floor = row_starts ? confidence_floor : row_floor;
+
+  // A division result's confidence is the registered quotient bits and the two bits of the last
+  // step, and those are below a floor's low bits exactly when the matching trial subtraction went
+  // negative. So everything but those signs is compared early, and the signs only pass a mux and
+  // one gate.
+  always_comb begin
+    case (word_floor[1:0])
+      2'd0: low_below = 1'b0;
+      2'd1: low_below = confidence_less_1[13];
+      2'd2: low_below = confidence_less_2[13];
+      default: low_below = confidence_less_3[13];
+    endcase
+  end
+
+  assign early_below = (fifo_count != 4'd0) ? (fifo_head[7:0] < word_floor)
+                                            : (confidence_quotient < word_floor[7:2]);
+  assign early_equal = (fifo_count == 4'd0) && (confidence_quotient == word_floor[7:2]);
+  assign word_below  = early_below || (early_equal && low_below);
+  assign kept_word   = word_below ? {next_word[16], 16'd0} : next_word;
+  assign out_load   = out_free && next_valid;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_starts <= 1'b1;
+      row_floor  <= epi_pkg::CONFIDENCE_FLOOR_RESET;
+    end else if (out_load) begin
+      row_starts <= next_word[16];
+      row_floor  <= word_floor;
+    end
+  end
+
   // east port
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -355,16 +407,11 @@
       credit_return <= 1'b0;
     end else begin
       credit_return <= out_valid && out_ready;
+      // out_ready comes late, so it only decides whether the register loads.
       if (out_free) begin
-        if (from_fifo) begin
-          out_valid <= 1'b1;
-          {out_last, out_data} <= fifo_head;
-        end else if (result_valid) begin
-          out_valid <= 1'b1;
-          {out_last, out_data} <= result_word;
-        end else begin
-          out_valid <= 1'b0;
-        end
+        out_valid <= next_valid;
+        if (next_valid)
+          {out_last, out_data} <= kept_word;
       end
     end
   end
diff -ruN a/rtl/epi_sequencer.sv b/rtl/epi_sequencer.sv
--- a/rtl/epi_sequencer.sv
+++ b/rtl/epi_sequencer.sv
@@ -22,10 +22,12 @@
   input  logic [9:0]        pending_frame_rows,
   input  logic [2:0]        pending_recursion_shift,
   input  logic [3:0]        pending_cost_shift,
+  input  logic [7:0]        pending_confidence_floor,
   input  logic              restart_pulse,
   output logic [9:0]        applied_frame_rows,
   output logic [2:0]        applied_recursion_shift,
   output logic [3:0]        applied_cost_shift,
+  output logic [7:0]        applied_confidence_floor,
   output logic [15:0]       rows_done
 );
 
@@ -136,6 +138,7 @@
       applied_frame_rows <= epi_pkg::FRAME_ROWS_RESET;
       applied_recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
       applied_cost_shift <= epi_pkg::COST_SHIFT_RESET;
+      applied_confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
       rows_done <= 16'd0;
     end else begin
       windows_ready <= &window_ready;
@@ -198,6 +201,7 @@
           applied_frame_rows <= pending_frame_rows;
           applied_recursion_shift <= pending_recursion_shift;
           applied_cost_shift <= pending_cost_shift;
+          applied_confidence_floor <= pending_confidence_floor;
         end else begin
           next_row_index <= index_after;
         end
