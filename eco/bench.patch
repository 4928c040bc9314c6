Release 1.1 bench: the reference model, STATUS bist_fail and the ID revision
0x02, with the run +test=bist_status, and the delayed BIST bench's ID and
STATUS after BIST. Applied by make to a copy of tb/ (patch -p1); the frozen
tb/ stays release 1.0.

diff --git a/tb/gate/oit_bist_sdf_tb.sv b/tb/gate/oit_bist_sdf_tb.sv
index 78d31a6..65cdc3c 100644
--- a/tb/gate/oit_bist_sdf_tb.sv
+++ b/tb/gate/oit_bist_sdf_tb.sv
@@ -26,7 +26,7 @@ module oit_bist_sdf_tb;
   localparam logic [7:0]  REG_STATUS      = 8'h02;
   localparam logic [7:0]  REG_COMMAND     = 8'h03;
   localparam logic [7:0]  REG_BIST_RESULT = 8'h04;
-  localparam logic [31:0] ID_VALUE        = {16'h4F49, 8'h01, 8'(oit_pkg::SORT_DEPTH)};
+  localparam logic [31:0] ID_VALUE        = {16'h4F49, 8'h02, 8'(oit_pkg::SORT_DEPTH)};
   localparam logic [31:0] DONE            = 32'h0001_0000;
 
   logic              clk_core   = 1'b0;
@@ -286,8 +286,10 @@ module oit_bist_sdf_tb;
 
     // Head clear and return to append
     wait_ready("after BIST");
+    // Append state, with bist_fail (bit 9) set while a fail bit of
+    // BIST_RESULT is
     reg_load(REG_STATUS, data);
-    if (data !== 32'h1) begin
+    if (data !== (32'h1 | (32'(|expected[15:0]) << 9))) begin
       fail($sformatf("STATUS %h after BIST", data));
     end
 
diff --git a/tb/oit_ref_pkg.sv b/tb/oit_ref_pkg.sv
index 5504451..fd5f788 100644
--- a/tb/oit_ref_pkg.sv
+++ b/tb/oit_ref_pkg.sv
@@ -27,7 +27,8 @@ package oit_ref_pkg;
   localparam logic [7:0]  REG_HOLD_COUNT  = 8'h05;
   localparam logic [7:0]  REG_MERGE_COUNT = 8'h08;
 
-  localparam logic [31:0] ID_VALUE        = {16'h4F49, 8'h01, 8'(SORT_DEPTH)};
+  localparam logic [7:0]  ID_REVISION     = 8'h02;
+  localparam logic [31:0] ID_VALUE        = {16'h4F49, ID_REVISION, 8'(SORT_DEPTH)};
 
   localparam int          STATUS_APPEND   = 0;
   localparam int          STATUS_PASS     = 1;
@@ -36,10 +37,14 @@ package oit_ref_pkg;
   localparam int          STATUS_HOLD     = 4;
   localparam int          STATUS_BUSY     = 5;
   localparam int          STATUS_ERROR    = 8;
+  localparam int          STATUS_FAIL     = 9;
 
   localparam logic [31:0] COMMAND_RESOLVE = 32'h1;
   localparam logic [31:0] COMMAND_BIST    = 32'h2;
 
+  localparam int          BIST_NODE_FAIL  = 0;
+  localparam int          BIST_HEAD_FAIL  = 8;
+  localparam logic [31:0] BIST_FAILURES   = 32'h0000_FFFF;
   localparam int          BIST_DONE       = 16;
 
   localparam int          BANK_LIMIT      = BANK_WORDS;
@@ -51,6 +56,11 @@ package oit_ref_pkg;
            (int'(address) >= int'(REG_MERGE_COUNT) && int'(address) < int'(REG_MERGE_COUNT) + LANES);
   endfunction
 
+  // STATUS bist_fail from a BIST_RESULT value of the same cycle
+  function automatic bit bist_fail_of(logic [31:0] result);
+    return (result & BIST_FAILURES) != '0;
+  endfunction
+
   // ==========================================================================
   // Data formats
   // ==========================================================================
diff --git a/tb/oit_top_tb.sv b/tb/oit_top_tb.sv
index 8fe51b3..6bda41f 100644
--- a/tb/oit_top_tb.sv
+++ b/tb/oit_top_tb.sv
@@ -1106,11 +1106,9 @@ module oit_top_tb;
     oit_memory_fault_pkg::fault_generation++;
   endtask
 
-  task automatic test_bist_fault();
+  task automatic run_fault_cases();
     fragment_t fragments [$];
 
-    start_unit();
-
     // One macro each, faults on the last word of the march
     inject_fault("node_bank", 3, 255, 17, 1'b1);
     run_bist(32'(1) << BIST_DONE | 32'(1) << 3);
@@ -1137,6 +1135,115 @@ module oit_top_tb;
     wait_drained(2000);
   endtask
 
+  task automatic test_bist_fault();
+    start_unit();
+    run_fault_cases();
+  endtask
+
+  // ==========================================================================
+  // Test: BIST status
+  // ==========================================================================
+
+  function automatic void remove_fault();
+    oit_memory_fault_pkg::fault_enable = 1'b0;
+    oit_memory_fault_pkg::fault_generation++;
+  endfunction
+
+  // Reads of STATUS and BIST_RESULT alternate through one run. Fail bits are
+  // only set during a run, so a STATUS read after a BIST_RESULT read with a
+  // failure must show bist_fail, and one before a BIST_RESULT read with none
+  // must not.
+  task automatic watch_bist(logic [31:0] failures, output int low_reads, output int high_reads);
+    logic [31:0] status;
+    logic [31:0] result;
+    bit          found;
+    int          polls;
+
+    reg_command(COMMAND_BIST, 1'b1);
+    found      = 1'b0;
+    low_reads  = 0;
+    high_reads = 0;
+    polls      = 0;
+    do begin
+      reg_load(REG_STATUS, status);
+      reg_load(REG_BIST_RESULT, result);
+      if (found && !status[STATUS_FAIL]) begin
+        fail($sformatf("STATUS %h without bist_fail after BIST_RESULT showed a failure", status));
+      end
+      if (!bist_fail_of(result) && status[STATUS_FAIL]) begin
+        fail($sformatf("STATUS %h with bist_fail before BIST_RESULT %h", status, result));
+      end
+      if ((result & BIST_FAILURES & ~failures) != '0) begin
+        fail($sformatf("BIST_RESULT %h during a run, failures expected %h", result, failures));
+      end
+      low_reads  += int'(!status[STATUS_FAIL]);
+      high_reads += int'(status[STATUS_FAIL] && !result[BIST_DONE]);
+      found      |= bist_fail_of(result);
+      polls++;
+      if (polls > 100) begin
+        fail("BIST did not finish");
+        finish_run();
+      end
+    end while (!result[BIST_DONE]);
+    expect_equal(result, 32'(1) << BIST_DONE | failures, "BIST_RESULT");
+  endtask
+
+  task automatic test_bist_status();
+    logic [31:0] idle;
+    logic [31:0] failed;
+    int          low_reads;
+    int          high_reads;
+
+    idle   = 32'(1) << STATUS_APPEND;
+    failed = idle | 32'(1) << STATUS_FAIL;
+
+    start_unit();
+    reg_check(REG_ID, ID_VALUE);
+    reg_check(REG_STATUS, idle);
+
+    // Node bank stuck bit on the last word, found a third into the march
+    inject_fault("node_bank", 3, 255, 17, 1'b1);
+    watch_bist(32'(1) << (BIST_NODE_FAIL + 3), low_reads, high_reads);
+    if (low_reads == 0 || high_reads == 0) begin
+      fail($sformatf("bist_fail not seen low and then high during the run (%0d low, %0d high reads)",
+                     low_reads, high_reads));
+    end
+    wait_ready(400);
+    reg_check(REG_STATUS, failed);
+
+    // Writes to STATUS and a register reset leave it set
+    reg_store(REG_STATUS, 32'(1) << STATUS_FAIL);
+    reg_check(REG_STATUS, failed);
+    reg_store(REG_STATUS, 32'hFFFF_FFFF);
+    reg_check(REG_STATUS, failed);
+    reg_store(REG_STATUS, 32'h0);
+    reg_check(REG_STATUS, failed);
+    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
+    reg_check(REG_STATUS, failed);
+
+    // Clean run clears it from its start
+    remove_fault();
+    watch_bist('0, low_reads, high_reads);
+    expect_equal(32'(high_reads), 32'd0, "STATUS reads with bist_fail during a clean run");
+    wait_ready(400);
+    reg_check(REG_STATUS, idle);
+
+    // Head table alone, then a core reset
+    inject_fault("head_table", 5, 31, 7, 1'b0);
+    watch_bist(32'(1) << (BIST_HEAD_FAIL + 5), low_reads, high_reads);
+    wait_ready(400);
+    reg_check(REG_STATUS, failed);
+    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
+    wait_ready(400);
+    reg_check(REG_STATUS, idle);
+    reg_check(REG_BIST_RESULT, 32'h0);
+    remove_fault();
+
+    // The bench list holds at most twelve runs, so this run also makes the
+    // fault cases of the bist_fault run, which stays for the netlist runs.
+    run_fault_cases();
+  endtask
+
   // ==========================================================================
   // Test: resets
   // ==========================================================================
@@ -1733,6 +1840,7 @@ module oit_top_tb;
     register_reset_at(start, MARCH_CYCLES / 2, RESET_MIN_NS);
     reg_check_bits(REG_STATUS, 32'h13F, 32'(1) << STATUS_BIST, "STATUS after the register reset");
     reg_check(REG_BIST_RESULT, lane_fail);
+    reg_check_bits(REG_STATUS, 32'(1) << STATUS_FAIL, 32'(1) << STATUS_FAIL, "bist_fail after the register reset");
     reg_check(REG_CONFIG, 32'h1);
     wait_rise(start, 2 * MARCH_CYCLES);
     expect_equal(32'(ready_rise_cycle - start), 32'(bist_cycles), "cycles of BIST and head clear, reset in mid march");
@@ -1745,7 +1853,7 @@ module oit_top_tb;
     wait_rise(start, 2 * MARCH_CYCLES);
     expect_equal(32'(ready_rise_cycle - start), 32'(bist_cycles), "cycles of BIST and head clear, reset at the march end");
     reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE | lane_fail);
-    reg_check(REG_STATUS, 32'h1);
+    reg_check(REG_STATUS, 32'(1) << STATUS_APPEND | 32'(1) << STATUS_FAIL);
 
     oit_memory_fault_pkg::fault_enable = 1'b0;
     oit_memory_fault_pkg::fault_generation++;
@@ -1764,7 +1872,7 @@ module oit_top_tb;
     reg_wait_ack(1'b1, REG_LIMIT, "BIST start made again");
     reg_lower();
     reg_wait_ack(1'b0, REG_LIMIT, "BIST start made again");
-    reg_check_bits(REG_STATUS, 32'h13F, 32'(1) << STATUS_BIST | 32'(1) << STATUS_ERROR,
+    reg_check_bits(REG_STATUS, 32'h33F, 32'(1) << STATUS_BIST | 32'(1) << STATUS_ERROR,
                    "STATUS after the BIST start was made again");
     reg_store(REG_STATUS, 32'(1) << STATUS_ERROR);
     reg_check(REG_BIST_RESULT, 32'h0);
@@ -2090,34 +2198,36 @@ module oit_top_tb;
     end
     reg_start_ns = 0.25 + 0.17 * real'((name_sum + seed) % 20);
     case (test_name)
-      "virus":      watchdog_ns = 4000.0;
-      "random":     watchdog_ns = 40000.0;
-      "fullbank":   watchdog_ns = 60000.0;
-      "registers":  watchdog_ns = 20000.0;
-      "bist":       watchdog_ns = 20000.0;
-      "bist_fault": watchdog_ns = 20000.0;
-      "resets":     watchdog_ns = 30000.0;
-      "ties":       watchdog_ns = 12000.0;
-      "merges":     watchdog_ns = 100000.0;
-      "refusals":   watchdog_ns = 30000.0;
-      "races":      watchdog_ns = 80000.0;
-      default:      watchdog_ns = 1000.0;
+      "virus":       watchdog_ns = 4000.0;
+      "random":      watchdog_ns = 40000.0;
+      "fullbank":    watchdog_ns = 60000.0;
+      "registers":   watchdog_ns = 20000.0;
+      "bist":        watchdog_ns = 20000.0;
+      "bist_fault":  watchdog_ns = 20000.0;
+      "bist_status": watchdog_ns = 40000.0;
+      "resets":      watchdog_ns = 30000.0;
+      "ties":        watchdog_ns = 12000.0;
+      "merges":      watchdog_ns = 100000.0;
+      "refusals":    watchdog_ns = 30000.0;
+      "races":       watchdog_ns = 80000.0;
+      default:       watchdog_ns = 1000.0;
     endcase
     run_configured = 1'b1;
 
     case (test_name)
-      "virus":      test_virus();
-      "random":     test_random();
-      "fullbank":   test_full_bank();
-      "registers":  test_registers();
-      "bist":       test_bist();
-      "bist_fault": test_bist_fault();
-      "resets":     test_resets();
-      "ties":       test_ties();
-      "merges":     test_merges();
-      "refusals":   test_refusals();
-      "races":      test_races();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "virus":       test_virus();
+      "random":      test_random();
+      "fullbank":    test_full_bank();
+      "registers":   test_registers();
+      "bist":        test_bist();
+      "bist_fault":  test_bist_fault();
+      "bist_status": test_bist_status();
+      "resets":      test_resets();
+      "ties":        test_ties();
+      "merges":      test_merges();
+      "refusals":    test_refusals();
+      "races":       test_races();
+      default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
     $display("run %s seed %0d: %0d beats, %0d pixels, %0d passes, %0d clk_core cycles",
