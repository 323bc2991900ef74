--- a/rtl/slice_merge.sv
+++ b/rtl/slice_merge.sv
@@ -91,9 +91,7 @@
   logic any_merge_match;
   logic any_merge;
   (* keep *) logic match_only_no_fill;
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic no_fill_written;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic allocate_blocked_by_no_fill;
   logic free_entry;
   logic allocate;
@@ -191,12 +189,12 @@
   assign any_merge_match = |merge_match;
   assign any_merge = |merge;
 
-  // A miss whose page is held only by a no-fill entry is retried. Both terms
-  // carry keep attributes so that revision A1 can turn this retry into an
-  // allocation unless that entry has already written the lookup array.
+  // A miss whose page is held only by no-fill entries allocates a new entry.
+  // It is retried if one of them has written the lookup array, because a second
+  // entry would fill the page into a second way.
   assign match_only_no_fill = |no_fill_match & ~any_merge_match;
   assign no_fill_written = |(no_fill_match & tlb_written);
-  assign allocate_blocked_by_no_fill = match_only_no_fill;
+  assign allocate_blocked_by_no_fill = match_only_no_fill & no_fill_written;
 
   always_comb begin
     logic seen;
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
