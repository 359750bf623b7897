diff -ru a/tests/fourstate/fourstate_tb.sv b/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -6,7 +6,7 @@
   localparam real CLK_HALF = 6.06;
   localparam real REG_CLK_HALF = 20.0;
   localparam int  ARM_EDGES = 2;
-  localparam logic [31:0] ID_VALUE = 32'h4550_492A;
+  localparam logic [31:0] ID_VALUE = 32'h4550_493A;
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
