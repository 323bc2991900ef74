--- a/rtl/slice_merge_decision.sv
+++ b/rtl/slice_merge_decision.sv
@@ -10,9 +10,7 @@
   input  logic any_merge,
   input  logic free_entry,
   input  logic match_only_no_fill,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic no_fill_written,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic allocate,
   output logic retry,
   output retry_cause_t retry_cause
@@ -20,9 +18,12 @@
 
-  logic allocate_blocked_by_no_fill;
+  // The block term is kept as a net of its own, so that the metal change can
+  // take it from the A1 netlist at this module's input.
+  (* keep *) logic allocate_blocked_by_no_fill;
 
-  // A miss whose page is held only by a no-fill entry is retried. Revision A1
-  // allocates instead, unless that entry has already written the lookup array.
-  assign allocate_blocked_by_no_fill = match_only_no_fill;
+  // A miss whose page is held only by no-fill entries allocates a new entry.
+  // It is retried if one of them has written the lookup array, because a second
+  // entry would fill the page into a second way.
+  assign allocate_blocked_by_no_fill = match_only_no_fill & no_fill_written;
 
   assign allocate = m_valid & ~any_merge_match & ~allocate_blocked_by_no_fill & free_entry;
   assign retry = m_valid & ~any_merge & ~allocate;
--- a/rtl/unit_config_decoder.sv
+++ b/rtl/unit_config_decoder.sv
@@ -85,12 +85,14 @@
   // address decode
   logic select_unit_id;
   logic select_control;
+  logic select_bounce_status;
   logic select_home_map;
   logic select_table_base;
   logic write_enable;
 
   assign select_unit_id = command_address == REG_UNIT_ID;
   assign select_control = command_address == REG_CONTROL;
+  assign select_bounce_status = command_address == REG_BOUNCE_STATUS;
   assign select_home_map = command_address[7:2] == REG_HOME_MAP_0[7:2];
   assign select_table_base = command_address[7:4] == REG_TABLE_BASE_0[7:4];
   assign write_enable = command_valid & command_write;
@@ -183,13 +185,24 @@
     assign home[p] = home_entries[bucket[p]];
   end
 
-  // Any-bounce strobe for the sticky bounce flag of revision A1 at address 0x02. Nothing
-  // reads it in A0, so synthesis removes it and the metal change rebuilds it from spares.
-  /* verilator lint_off UNUSEDSIGNAL */
+  // sticky bounce flag
   logic any_bounce;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic bounce_status_read;
+  logic bounce_flag;
 
   assign any_bounce = |bounce;
+  assign bounce_status_read = command_valid & ~command_write & select_bounce_status;
+
+  // A bounce in the cycle of the clearing read keeps the flag set, since the
+  // read returns the value from before that bounce. No bounce can arrive while
+  // the flag is held in reset, because the home map and unit number are then zero.
+  always_ff @(posedge clk_mem) begin
+    if (!rst_core_n) begin
+      bounce_flag <= 1'b0;
+    end else begin
+      bounce_flag <= any_bounce | (bounce_flag & ~bounce_status_read);
+    end
+  end
 
   // read data and reply
   logic [47:0] read_data;
@@ -202,6 +215,9 @@
     if (select_control) begin
       read_data[0] = control_pwc_enable;
     end
+    if (select_bounce_status) begin
+      read_data[0] = bounce_flag;
+    end
     if (select_home_map) begin
       read_data = home_map[command_address[1:0]];
     end
