// Allocate or retry decision for the registered miss. It is a module of its
// own, kept through synthesis, so that the entries read one allocate net and
// revision A1's metal change to this decision stays inside it.
(* keep_hierarchy *)
module slice_merge_decision
  import tlb_pkg::*;
(
  input  logic m_valid,
  input  logic any_merge_match,
  input  logic any_merge,
  input  logic free_entry,
  input  logic match_only_no_fill,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic no_fill_written,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic allocate,
  output logic retry,
  output retry_cause_t retry_cause
);

  logic allocate_blocked_by_no_fill;

  // A miss whose page is held only by a no-fill entry is retried. Revision A1
  // allocates instead, unless that entry has already written the lookup array.
  assign allocate_blocked_by_no_fill = match_only_no_fill;

  assign allocate = m_valid & ~any_merge_match & ~allocate_blocked_by_no_fill & free_entry;
  assign retry = m_valid & ~any_merge & ~allocate;

  always_comb begin
    if (allocate_blocked_by_no_fill) begin
      retry_cause = RETRY_NO_FILL;
    end else if (any_merge_match) begin
      retry_cause = RETRY_WAITERS_FULL;
    end else begin
      retry_cause = RETRY_TABLE_FULL;
    end
  end

endmodule
