diff -ruN a/model/epi_model.sv b/model/epi_model.sv
--- a/model/epi_model.sv
+++ b/model/epi_model.sv
@@ -6,17 +6,24 @@
   localparam int WIDTH = 512;
   localparam int WORDS = 128;
   localparam int SLOPES = 16;
+  localparam logic [3:0] ID_VERSION = 4'd2;
 
   typedef struct packed {
     logic [9:0] frame_rows;
     logic [2:0] recursion_shift;
     logic [3:0] cost_shift;
+    logic [7:0] confidence_floor;
   } epi_config_t;
 
-  localparam epi_config_t CONFIG_RESET = '{frame_rows: 10'd384, recursion_shift: 3'd2, cost_shift: 4'd4};
+  localparam epi_config_t CONFIG_RESET = '{frame_rows: 10'd384, recursion_shift: 3'd2, cost_shift: 4'd4,
+                                           confidence_floor: 8'd0};
 
   function automatic logic [31:0] tuning_word(epi_config_t config_value);
-    return {20'd0, config_value.cost_shift, 5'd0, config_value.recursion_shift};
+    return {8'd0, config_value.confidence_floor, 4'd0, config_value.cost_shift, 5'd0, config_value.recursion_shift};
+  endfunction
+
+  function automatic logic [31:0] id_word(int shear);
+    return {24'h455049, ID_VERSION, 4'(shear)};
   endfunction
 
   // Shear in quarter pixels, n / 8 with halves away from zero
@@ -102,6 +109,11 @@
     return {8'(depth), 8'(confidence(best, second))};
   endfunction
 
+  // A word whose confidence is below its row's floor leaves as 0
+  function automatic logic [15:0] floor_word(logic [15:0] word, int floor);
+    return (int'(word[7:0]) < floor) ? 16'd0 : word;
+  endfunction
+
   // Nine view rows of one set
   class epi_row_set;
     byte unsigned pixel [VIEWS][WIDTH];
@@ -240,8 +252,8 @@
           cost[s][x] = compress(raw_cost(set, s, x), cost_shift);
     endfunction
 
-    // Recursion, box and selection of one row from its costs
-    function void finish_row(epi_core_state state, bit first_row, int k);
+    // Recursion, box, selection and confidence floor of one row from its costs
+    function void finish_row(epi_core_state state, bit first_row, int k, int floor = 0);
       int box [SLOPES];
       for (int s = 0; s < SLOPES; s++)
         for (int x = 0; x < WIDTH; x++)
@@ -255,13 +267,13 @@
           for (int d = -2; d <= 2; d++)
             box[s] += int'(state.smoothed[s][clamp_column(x + d)]);
         end
-        words[x] = select_word(box);
+        words[x] = floor_word(select_word(box), floor);
       end
     endfunction
 
     function void compute_row(epi_row_set set, epi_core_state state, bit first_row);
       compute_costs(set, int'(state.applied.cost_shift));
-      finish_row(state, first_row, int'(state.applied.recursion_shift));
+      finish_row(state, first_row, int'(state.applied.recursion_shift), int'(state.applied.confidence_floor));
     endfunction
   endclass
 
