diff -ru a/model/epi_model.sv b/model/epi_model.sv
--- a/model/epi_model.sv
+++ b/model/epi_model.sv
@@ -6,7 +6,7 @@
   localparam int WIDTH = 512;
   localparam int WORDS = 128;
   localparam int SLOPES = 16;
-  localparam logic [3:0] ID_VERSION = 4'd2;
+  localparam logic [3:0] ID_VERSION = 4'd3;
 
   typedef struct packed {
     logic [9:0] frame_rows;
