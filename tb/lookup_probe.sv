// Fill and lookup slots of each slice, for make bench only
//
// The sign-off bench may not reach inside the unit, so its builds leave this
// file out. Here it is bound into the testbench and fills the testbench's
// probe records, which the fill_pairs run reads when +lookup_probe is given.

module lookup_probe_slice
  import tb_types::*;
#(
  parameter int SLICE = 0
) (
  input logic clk,
  input logic fill_valid,
  input logic fill_ready,
  input logic fill_wait,
  input logic fill_go,
  input logic fill_no_fill,
  input logic [7:0] fill_set,
  input logic lookup_go
);

  bit asking;
  bit waited_last;
  bit no_fill_last;
  fill_grant_t grant;

  // Sampled at the falling edge, when the slot owner of the cycle has settled.
  always @(negedge clk) begin
    if (tlb_unit_tb.rst_mem_n !== 1'b1) begin
      asking = 0;
      waited_last = 0;
      no_fill_last = 0;
    end else begin
      if (lookup_go === 1'b1) tlb_unit_tb.probe_lookups[SLICE]++;

      if (fill_valid === 1'b1 && !asking) begin
        asking = 1;
        grant.asked = tlb_unit_tb.now;
        grant.set = int'(fill_set);
        grant.waits = 0;
      end

      if (fill_ready === 1'b1 && fill_wait === 1'b1) begin
        tlb_unit_tb.probe_waited[SLICE]++;
        grant.waits++;
      end

      if (fill_go === 1'b1) begin
        grant.granted = tlb_unit_tb.now;
        grant.no_fill_at_grant = fill_no_fill === 1'b1;
        grant.waited_last = waited_last;
        grant.no_fill_last = no_fill_last;
        tlb_unit_tb.probe_fills[SLICE]++;
        tlb_unit_tb.probe_grants[SLICE].push_back(grant);
        asking = 0;
      end

      waited_last = fill_ready === 1'b1 && fill_wait === 1'b1;
      no_fill_last = fill_no_fill === 1'b1;
    end
  end

endmodule

module lookup_probe;

  initial tlb_unit_tb.probe_present = 1;

  lookup_probe_slice #(.SLICE(0)) u_slice0 (
    .clk(tlb_unit_tb.clk_mem),
    .fill_valid(tlb_unit_tb.dut.u_slice0.u_lookup.fill_valid),
    .fill_ready(tlb_unit_tb.dut.u_slice0.u_lookup.fill_ready),
    .fill_wait(tlb_unit_tb.dut.u_slice0.u_lookup.fill_wait),
    .fill_go(tlb_unit_tb.dut.u_slice0.u_lookup.fill_go),
    .fill_no_fill(tlb_unit_tb.dut.u_slice0.u_lookup.fill_no_fill),
    .fill_set(tlb_unit_tb.dut.u_slice0.u_lookup.fill_set),
    .lookup_go(tlb_unit_tb.dut.u_slice0.u_lookup.lookup_go)
  );

  lookup_probe_slice #(.SLICE(1)) u_slice1 (
    .clk(tlb_unit_tb.clk_mem),
    .fill_valid(tlb_unit_tb.dut.u_slice1.u_lookup.fill_valid),
    .fill_ready(tlb_unit_tb.dut.u_slice1.u_lookup.fill_ready),
    .fill_wait(tlb_unit_tb.dut.u_slice1.u_lookup.fill_wait),
    .fill_go(tlb_unit_tb.dut.u_slice1.u_lookup.fill_go),
    .fill_no_fill(tlb_unit_tb.dut.u_slice1.u_lookup.fill_no_fill),
    .fill_set(tlb_unit_tb.dut.u_slice1.u_lookup.fill_set),
    .lookup_go(tlb_unit_tb.dut.u_slice1.u_lookup.lookup_go)
  );

  lookup_probe_slice #(.SLICE(2)) u_slice2 (
    .clk(tlb_unit_tb.clk_mem),
    .fill_valid(tlb_unit_tb.dut.u_slice2.u_lookup.fill_valid),
    .fill_ready(tlb_unit_tb.dut.u_slice2.u_lookup.fill_ready),
    .fill_wait(tlb_unit_tb.dut.u_slice2.u_lookup.fill_wait),
    .fill_go(tlb_unit_tb.dut.u_slice2.u_lookup.fill_go),
    .fill_no_fill(tlb_unit_tb.dut.u_slice2.u_lookup.fill_no_fill),
    .fill_set(tlb_unit_tb.dut.u_slice2.u_lookup.fill_set),
    .lookup_go(tlb_unit_tb.dut.u_slice2.u_lookup.lookup_go)
  );

  lookup_probe_slice #(.SLICE(3)) u_slice3 (
    .clk(tlb_unit_tb.clk_mem),
    .fill_valid(tlb_unit_tb.dut.u_slice3.u_lookup.fill_valid),
    .fill_ready(tlb_unit_tb.dut.u_slice3.u_lookup.fill_ready),
    .fill_wait(tlb_unit_tb.dut.u_slice3.u_lookup.fill_wait),
    .fill_go(tlb_unit_tb.dut.u_slice3.u_lookup.fill_go),
    .fill_no_fill(tlb_unit_tb.dut.u_slice3.u_lookup.fill_no_fill),
    .fill_set(tlb_unit_tb.dut.u_slice3.u_lookup.fill_set),
    .lookup_go(tlb_unit_tb.dut.u_slice3.u_lookup.lookup_go)
  );

endmodule

bind tlb_unit_tb lookup_probe u_lookup_probe ();
