Release 1.1 register change: STATUS bit 9 bist_fail and ID revision 0x02.
Applied by make to a copy of rtl/ (patch -p1); the frozen rtl/ stays release 1.0.

diff --git a/rtl/oit_registers.sv b/rtl/oit_registers.sv
index dc6ed7e..67a650f 100644
--- a/rtl/oit_registers.sv
+++ b/rtl/oit_registers.sv
@@ -41,7 +41,7 @@ module oit_registers
   output logic                  reverse_depth
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4F49, 8'h01, 8'(SORT_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h4F49, 8'h02, 8'(SORT_DEPTH)};
 
   logic                         request_sync;
   logic                         reg_reset_sync;
@@ -59,6 +59,7 @@ module oit_registers
 
   logic                         begin_access;
   logic                         write_access;
+  logic                         bist_fail;
   logic [31:0]                  read_value;
 
   // ==========================================================================
@@ -112,12 +113,14 @@ module oit_registers
   // Read data
   // ==========================================================================
 
+  assign bist_fail = |{head_fail, node_fail};
+
   always_comb begin
     read_value = '0;
     case (address)
       REG_ID:          read_value = ID_VALUE;
       REG_CONFIG:      read_value[0] = reverse_depth_q;
-      REG_STATUS:      read_value = {23'd0, command_error_q, 2'd0, tiles_busy, held, clear, bist, pass_running, append};
+      REG_STATUS:      read_value = {22'd0, bist_fail, command_error_q, 2'd0, tiles_busy, held, clear, bist, pass_running, append};
       REG_BIST_RESULT: read_value = {15'd0, bist_done_q, head_fail, node_fail};
       REG_HOLD_COUNT:  read_value[15:0] = hold_count_q;
       default: begin
