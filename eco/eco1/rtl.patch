Release 1.1 change to the RTL, applied by flow/eco1.mk to a copy under build/eco1:
CLOSE_THRESHOLD resets to 8 (register file and the core's copy of the settings), ID reads 0x43464D02.

--- a/rtl/cfm_apb_regs.sv
+++ b/rtl/cfm_apb_regs.sv
@@ -19,7 +19,7 @@
 
   import cfm_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h43464D01;
+  localparam logic [31:0] ID_VALUE = 32'h43464D02;
   localparam logic [6:0] BUF_THRESHOLD_LIMIT = 7'd120;
 
   // word addresses
--- a/rtl/cfm_pkg.sv
+++ b/rtl/cfm_pkg.sv
@@ -48,7 +48,7 @@
   localparam logic [15:0] HIGH_RESET = 16'h0400;
   localparam logic [15:0] LOW_RESET = 16'h0100;
   localparam logic [6:0] BUF_THRESHOLD_RESET = 7'd96;
-  localparam logic [11:0] CLOSE_THRESHOLD_RESET = 12'd32;
+  localparam logic [11:0] CLOSE_THRESHOLD_RESET = 12'd8;
   localparam int POP_LIMIT = 2048;
 
   typedef struct packed {
