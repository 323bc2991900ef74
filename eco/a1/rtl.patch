--- a/rtl/slice_merge_decision.sv
+++ b/rtl/slice_merge_decision.sv
@@ -10,19 +10,20 @@
   input  logic any_merge,
   input  logic free_entry,
   input  logic match_only_no_fill,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic no_fill_written,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic allocate,
   output logic retry,
   output retry_cause_t retry_cause
 );
 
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
--- a/rtl/tlb_unit.sv
+++ b/rtl/tlb_unit.sv
@@ -172,7 +172,9 @@
   logic [PORTS-1:0][BUCKET_BITS-1:0] bucket;
   logic [PORTS-1:0][UNIT_BITS-1:0] home;
   logic [UNIT_BITS-1:0] unit_id;
+  /* verilator lint_off UNUSEDSIGNAL */
   logic [PORTS-1:0] bounce;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [PORTS-1:0][61:0] head_body;
   logic [PORTS-1:0] lookup_valid;
   logic [PORTS-1:0][1:0] lookup_slice;
@@ -214,6 +216,16 @@
     );
   end
 
+  // The bounce flag is set from the response pin registers, because the P1
+  // bounce terms arrive too late to reach the decoder through spare gates. A
+  // pin register loads zero in a cycle without a flit, so its status field
+  // alone marks a bounce sent.
+  logic [PORTS-1:0] bounce_sent;
+
+  for (genvar p = 0; p < PORTS; p++) begin : gen_bounce_sent
+    assign bounce_sent[p] = rsp_data[p][63:61] == ST_BOUNCE;
+  end
+
   // configuration decoder and home map
   logic [VMID_BITS-1:0] table_vmid;
   logic [PPN_BITS-1:0] table_base;
@@ -233,7 +245,7 @@
     .bucket(bucket),
     .home(home),
     .unit_id(unit_id),
-    .bounce(bounce),
+    .bounce_sent(bounce_sent),
     .table_vmid(table_vmid),
     .table_base(table_base),
     .pwc_enable(pwc_enable),
--- a/rtl/unit_config_decoder.sv
+++ b/rtl/unit_config_decoder.sv
@@ -23,7 +23,9 @@
   input  logic [PORTS-1:0][BUCKET_BITS-1:0] bucket,
   output logic [PORTS-1:0][UNIT_BITS-1:0] home,
   output logic [UNIT_BITS-1:0] unit_id,
-  input  logic [PORTS-1:0] bounce,
+
+  // bounces sent at the response pins
+  input  logic [PORTS-1:0] bounce_sent,
 
   // page-walk cache
   input  logic [VMID_BITS-1:0] table_vmid,
@@ -85,12 +87,14 @@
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
@@ -183,13 +187,24 @@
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
+
+  assign any_bounce = |bounce_sent;
+  assign bounce_status_read = command_valid & ~command_write & select_bounce_status;
 
-  assign any_bounce = |bounce;
+  // A bounce sets the flag at the edge after its response is registered at the
+  // pins. A read in that cycle returns the value from before the bounce, so the
+  // flag stays set for the next read.
+  always_ff @(posedge clk_mem) begin
+    if (!rst_core_n) begin
+      bounce_flag <= 1'b0;
+    end else begin
+      bounce_flag <= any_bounce | (bounce_flag & ~bounce_status_read);
+    end
+  end
 
   // read data and reply
   logic [47:0] read_data;
@@ -202,6 +217,9 @@
     if (select_control) begin
       read_data[0] = control_pwc_enable;
     end
+    if (select_bounce_status) begin
+      read_data[0] = bounce_flag;
+    end
     if (select_home_map) begin
       read_data = home_map[command_address[1:0]];
     end
