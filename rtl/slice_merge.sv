// Miss merge table. A registered miss is compared with every entry and merges,
// allocates or is retried in the same cycle, with each entry's match qualified
// by its TLB no-fill flag. Waiting entries are handed to free walks, finished
// entries drain their waiters one per cycle, and an entry is released once it
// has no waiters and no lookup that read its set before the fill can still
// reach this stage.
module slice_merge
  import tlb_pkg::*;
#(
  parameter int MERGE_ENTRIES = 12
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // misses from S3
  input  logic miss_valid,
  input  slice_request_t miss_request,

  // retries and drained waiters
  output logic retry_valid,
  output slice_response_t retry_response,
  output logic absorb,
  input  logic drain_allowed,
  output logic drain_candidate,
  output logic drain_select,
  output logic drain_valid,
  output slice_response_t drain_response,

  // walks
  input  logic walks_blocked,
  input  logic [WALKS-1:0] walk_idle,
  input  logic [WALKS-1:0] result_fault,
  input  logic [WALKS-1:0][1:0] result_level,
  input  logic [WALKS-1:0][PPN_BITS-1:0] result_ppn,
  input  logic [WALKS-1:0][PERM_BITS-1:0] result_permissions,
  input  logic fault_valid,
  input  logic [$clog2(MERGE_ENTRIES)-1:0] fault_entry,
  output logic start,
  output logic [WALK_BITS-1:0] start_walk,
  output logic [$clog2(MERGE_ENTRIES)-1:0] start_entry,
  output logic [VPN_BITS-1:0] start_vpn,
  output logic [VMID_BITS-1:0] start_vmid,
  output logic [WALKS-1:0] release_walk,
  output logic [MERGE_ENTRIES-1:0][ASID_BITS-1:0] entry_asid,

  // lookup array fill
  input  logic [$clog2(MERGE_ENTRIES)-1:0] fill_entry,
  input  logic fill_issue,
  input  logic fill_written,
  output logic fill_no_fill,

  // shootdown marking
  input  logic mark,
  input  shootdown_kind_t mark_kind,
  input  logic [VMID_BITS-1:0] mark_vmid,
  input  logic [VPN_BITS-1:0] mark_vpn
);

  localparam int ENTRIES = MERGE_ENTRIES;
  localparam int ENTRY_BITS = $clog2(MERGE_ENTRIES);

  // merge stage register
  logic m_valid;
  slice_request_t m_request;

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] done;
  logic [ENTRIES-1:0] key_equal;
  logic [ENTRIES-1:0] tlb_no_fill;
  logic [ENTRIES-1:0] tlb_written;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0][WALK_BITS-1:0] walk;
  logic [ENTRIES-1:0][VPN_BITS-1:0] vpn;
  logic [ENTRIES-1:0][VMID_BITS-1:0] vmid;
  logic [ENTRIES-1:0][7:0] waiter_valid;
  logic [ENTRIES-1:0][7:0] waiter_first;
  logic [ENTRIES-1:0][7:0][2:0] waiter_port;
  logic [ENTRIES-1:0][7:0][ID_BITS-1:0] waiter_id;

  // merge decision
  logic [ENTRIES-1:0] raw_match;
  logic [ENTRIES-1:0] merge_match;
  logic [ENTRIES-1:0] no_fill_match;
  logic [ENTRIES-1:0] has_free_slot;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] allocate_entry;
  logic any_merge_match;
  logic any_merge;
  (* keep *) logic match_only_no_fill;
  (* keep *) logic no_fill_written;
  logic free_entry;
  logic allocate;
  logic retry;
  retry_cause_t retry_cause;

  // retry register
  logic r_valid;
  logic r_retry;
  logic [2:0] r_port;
  logic [ID_BITS-1:0] r_id;
  retry_cause_t r_cause;

  // walk start
  logic [ENTRIES-1:0] start_grant;
  logic [WALKS-1:0] free_walk;
  logic [ENTRIES-1:0] start_entry_select;

  // completion
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] fill_select;

  // drain
  logic [ENTRIES-1:0] drain_request;
  logic [ENTRIES-1:0] drain_grant;
  logic [7:0] drain_slot;
  logic [WALK_BITS-1:0] drain_walk;
  logic [ENTRIES-1:0] d_entry;
  logic [7:0] d_slot;
  logic [WALK_BITS-1:0] d_walk;
  logic [ENTRIES-1:0][2:0] entry_port;
  logic [ENTRIES-1:0][ID_BITS-1:0] entry_id;
  logic [2:0] d_port;
  logic [ID_BITS-1:0] d_id;

  // merge stage register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_request <= miss_request;
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    slice_merge_entry u_entry (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .miss_valid(m_valid),
      .miss_request(m_request),
      .first_free(first_free[i]),
      .allocate(allocate_entry[i]),
      .merge(merge[i]),
      .key_equal(key_equal[i]),
      .mark(mark),
      .mark_kind(mark_kind),
      .mark_vmid(mark_vmid),
      .mark_vpn(mark_vpn),
      .start(start_entry_select[i]),
      .start_walk(start_walk),
      .complete(complete[i]),
      .written(written[i]),
      .waiter_clear(waiter_first[i] & {8{drain_select & drain_grant[i]}}),
      .valid(valid[i]),
      .waiting(waiting[i]),
      .done(done[i]),
      .tlb_no_fill(tlb_no_fill[i]),
      .tlb_written(tlb_written[i]),
      .release_entry(release_entry[i]),
      .walk(walk[i]),
      .vpn(vpn[i]),
      .vmid(vmid[i]),
      .asid(entry_asid[i]),
      .waiter_valid(waiter_valid[i]),
      .waiter_first(waiter_first[i]),
      .waiter_port(waiter_port[i]),
      .waiter_id(waiter_id[i])
    );

    assign has_free_slot[i] = ~&waiter_valid[i];
  end

  // merge, allocate or retry
  assign raw_match = valid & key_equal;
  assign merge_match = raw_match & ~tlb_no_fill;
  assign no_fill_match = raw_match & tlb_no_fill;
  assign merge = merge_match & has_free_slot & {ENTRIES{m_valid}};
  assign any_merge_match = |merge_match;
  assign any_merge = |merge;

  // Both no-fill terms carry keep attributes, because revision A1's decision
  // reads them.
  assign match_only_no_fill = |no_fill_match & ~any_merge_match;
  assign no_fill_written = |(no_fill_match & tlb_written);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_free[i] = ~valid[i] & ~seen;
      seen = seen | ~valid[i];
    end
    free_entry = seen;
  end

  slice_merge_decision u_decision (
    .m_valid(m_valid),
    .any_merge_match(any_merge_match),
    .any_merge(any_merge),
    .free_entry(free_entry),
    .match_only_no_fill(match_only_no_fill),
    .no_fill_written(no_fill_written),
    .allocate(allocate),
    .retry(retry),
    .retry_cause(retry_cause)
  );

  assign allocate_entry = first_free & {ENTRIES{allocate}};

  // The outcome is registered before it reaches the response queue, which
  // keeps the merge decision off the queue's write path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      r_retry <= 1'b0;
    end else begin
      r_valid <= m_valid;
      r_retry <= retry;
    end
  end

  always_ff @(posedge clk) begin
    r_port <= m_request.port;
    r_id <= m_request.id;
    r_cause <= retry_cause;
  end

  assign retry_valid = r_valid & r_retry;
  assign absorb = r_valid & ~r_retry;
  assign retry_response.port = r_port;
  assign retry_response.status = ST_RETRY;
  assign retry_response.id = r_id;
  assign retry_response.payload = {{(PPN_BITS + PERM_BITS - 2){1'b0}}, r_cause};

  // walk start, one per cycle
  slice_round_robin #(
    .N(ENTRIES)
  ) u_start_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(waiting),
    .advance(start),
    .grant(start_grant)
  );

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WALKS; w++) begin
      free_walk[w] = walk_idle[w] & ~seen;
      seen = seen | walk_idle[w];
    end
  end

  assign start = |waiting & |walk_idle & ~walks_blocked;
  assign start_entry_select = start_grant & {ENTRIES{start}};

  always_comb begin
    start_walk = '0;
    start_entry = '0;
    start_vpn = '0;
    start_vmid = '0;
    for (int w = 0; w < WALKS; w++) begin
      if (free_walk[w]) begin
        start_walk = start_walk | WALK_BITS'(w);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (start_grant[i]) begin
        start_entry = start_entry | ENTRY_BITS'(i);
      end
      start_vpn = start_vpn | (vpn[i] & {VPN_BITS{start_grant[i]}});
      start_vmid = start_vmid | (vmid[i] & {VMID_BITS{start_grant[i]}});
    end
  end

  // completion by a fill or a fault
  for (genvar i = 0; i < ENTRIES; i++) begin : g_complete
    assign fill_select[i] = (fill_entry == ENTRY_BITS'(i));
    assign complete[i] = (fill_issue & fill_select[i]) | (fault_valid & (fault_entry == ENTRY_BITS'(i)));
    assign written[i] = fill_issue & fill_select[i] & fill_written;
  end

  // The no-fill flag is read in the cycle of the tag write, so a marking one
  // cycle earlier already stops the fill.
  assign fill_no_fill = |(tlb_no_fill & fill_select);

  // release
  always_comb begin
    release_walk = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int w = 0; w < WALKS; w++) begin
        release_walk[w] = release_walk[w] | (release_entry[i] & (walk[i] == WALK_BITS'(w)));
      end
    end
  end

  // drain selection
  for (genvar i = 0; i < ENTRIES; i++) begin : g_drain
    assign drain_request[i] = done[i] & |waiter_valid[i];
  end

  assign drain_candidate = |drain_request;
  assign drain_select = drain_candidate & drain_allowed;

  slice_round_robin #(
    .N(ENTRIES)
  ) u_drain_arbiter (
    .clk(clk),
    .reset_n(reset_n),
    .request(drain_request),
    .advance(drain_select),
    .grant(drain_grant)
  );

  always_comb begin
    drain_slot = '0;
    drain_walk = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_slot = drain_slot | (waiter_first[i] & {8{drain_grant[i]}});
      drain_walk = drain_walk | (walk[i] & {WALK_BITS{drain_grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_select;
    end
  end

  always_ff @(posedge clk) begin
    d_entry <= drain_grant;
    d_slot <= drain_slot;
    d_walk <= drain_walk;
  end

  // drained response; the waiter data and walk result stay until the release
  for (genvar i = 0; i < ENTRIES; i++) begin : g_drain_data
    logic [2:0] port;
    logic [ID_BITS-1:0] id;

    always_comb begin
      port = '0;
      id = '0;
      for (int j = 0; j < 8; j++) begin
        port = port | (waiter_port[i][j] & {3{d_slot[j]}});
        id = id | (waiter_id[i][j] & {ID_BITS{d_slot[j]}});
      end
    end

    assign entry_port[i] = port & {3{d_entry[i]}};
    assign entry_id[i] = id & {ID_BITS{d_entry[i]}};
  end

  always_comb begin
    d_port = '0;
    d_id = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      d_port = d_port | entry_port[i];
      d_id = d_id | entry_id[i];
    end
  end

  assign drain_response.port = d_port;
  assign drain_response.id = d_id;
  assign drain_response.status = result_fault[d_walk] ? ST_FAULT : ST_TRANSLATED;
  assign drain_response.payload = result_fault[d_walk] ? {{(PPN_BITS + PERM_BITS - 2){1'b0}}, result_level[d_walk]} : {result_ppn[d_walk], result_permissions[d_walk]};

endmodule
