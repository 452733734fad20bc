Revision 2: IDENT of station 0 reads 0x44430002 and IDENT of lane k reads
0x444C0200 + k.

--- a/rtl/digest_pkg.sv
+++ b/rtl/digest_pkg.sv
@@ -61,7 +61,7 @@
   localparam logic [5:0] REG_LANE_CUT        = 6'h06;
   localparam logic [5:0] REG_LANE_LEVEL      = 6'h07;
 
-  localparam logic [31:0] IDENT_TOP  = 32'h4443_0001;
-  localparam logic [31:0] IDENT_LANE = 32'h444C_0100;
+  localparam logic [31:0] IDENT_TOP  = 32'h4443_0002;
+  localparam logic [31:0] IDENT_LANE = 32'h444C_0200;
 
 endpackage
