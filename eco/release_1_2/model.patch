diff -ruN a/model/kwango_ref_pkg.sv b/model/kwango_ref_pkg.sv
--- a/model/kwango_ref_pkg.sv
+++ b/model/kwango_ref_pkg.sv
@@ -10,7 +10,7 @@
   localparam int BRANCH_LIMIT = 256;
   localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
   localparam logic [31:0] CRC_RESIDUE = 32'hC704DD7B;
-  localparam logic [31:0] CHIP_ID = 32'h4B530002;
+  localparam logic [31:0] CHIP_ID = 32'h4B530003;
 
   // register map
   localparam logic [6:0] REG_ID = 7'h00;
