// Self-checking top-level testbench of tlb_unit
module tlb_unit_tb;
  import tlb_pkg::*;
  import tb_types::*;

  timeunit 1ns;
  timeprecision 1ps;

  // run options
  string test_name;
  string revision;
  bit revision_a1;
  int seed;
  real period_ns;
  random_source rng;

  // pins
  logic clk_mem;
  logic rst_mem_n;
  logic req_valid [PORTS];
  logic [63:0] req_data [PORTS];
  logic req_credit [PORTS];
  logic rsp_valid [PORTS];
  logic [63:0] rsp_data [PORTS];
  logic rsp_credit [PORTS];
  logic l2_req_valid [SLICES];
  logic [63:0] l2_req_data [SLICES];
  logic l2_req_credit [SLICES];
  logic l2_rsp_valid [SLICES];
  logic [2:0] l2_rsp_tag [SLICES];
  logic [63:0] l2_rsp_data [SLICES];
  logic sd_req_valid;
  logic [63:0] sd_req_data;
  logic sd_req_ready;
  logic sd_ack;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // L2 reply as driven by the partner, before a stray reply is withdrawn
  logic reply_valid [SLICES];
  logic reply_stray [SLICES];

  tlb_unit dut (
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_n),
    .xbar_req0_valid(req_valid[0]), .xbar_req0_data(req_data[0]), .xbar_req0_credit(req_credit[0]),
    .xbar_rsp0_valid(rsp_valid[0]), .xbar_rsp0_data(rsp_data[0]), .xbar_rsp0_credit(rsp_credit[0]),
    .xbar_req1_valid(req_valid[1]), .xbar_req1_data(req_data[1]), .xbar_req1_credit(req_credit[1]),
    .xbar_rsp1_valid(rsp_valid[1]), .xbar_rsp1_data(rsp_data[1]), .xbar_rsp1_credit(rsp_credit[1]),
    .xbar_req2_valid(req_valid[2]), .xbar_req2_data(req_data[2]), .xbar_req2_credit(req_credit[2]),
    .xbar_rsp2_valid(rsp_valid[2]), .xbar_rsp2_data(rsp_data[2]), .xbar_rsp2_credit(rsp_credit[2]),
    .xbar_req3_valid(req_valid[3]), .xbar_req3_data(req_data[3]), .xbar_req3_credit(req_credit[3]),
    .xbar_rsp3_valid(rsp_valid[3]), .xbar_rsp3_data(rsp_data[3]), .xbar_rsp3_credit(rsp_credit[3]),
    .xbar_req4_valid(req_valid[4]), .xbar_req4_data(req_data[4]), .xbar_req4_credit(req_credit[4]),
    .xbar_rsp4_valid(rsp_valid[4]), .xbar_rsp4_data(rsp_data[4]), .xbar_rsp4_credit(rsp_credit[4]),
    .xbar_req5_valid(req_valid[5]), .xbar_req5_data(req_data[5]), .xbar_req5_credit(req_credit[5]),
    .xbar_rsp5_valid(rsp_valid[5]), .xbar_rsp5_data(rsp_data[5]), .xbar_rsp5_credit(rsp_credit[5]),
    .xbar_req6_valid(req_valid[6]), .xbar_req6_data(req_data[6]), .xbar_req6_credit(req_credit[6]),
    .xbar_rsp6_valid(rsp_valid[6]), .xbar_rsp6_data(rsp_data[6]), .xbar_rsp6_credit(rsp_credit[6]),
    .xbar_req7_valid(req_valid[7]), .xbar_req7_data(req_data[7]), .xbar_req7_credit(req_credit[7]),
    .xbar_rsp7_valid(rsp_valid[7]), .xbar_rsp7_data(rsp_data[7]), .xbar_rsp7_credit(rsp_credit[7]),
    .l2_req0_valid(l2_req_valid[0]), .l2_req0_data(l2_req_data[0]), .l2_req0_credit(l2_req_credit[0]),
    .l2_rsp0_valid(l2_rsp_valid[0]), .l2_rsp0_tag(l2_rsp_tag[0]), .l2_rsp0_data(l2_rsp_data[0]),
    .l2_req1_valid(l2_req_valid[1]), .l2_req1_data(l2_req_data[1]), .l2_req1_credit(l2_req_credit[1]),
    .l2_rsp1_valid(l2_rsp_valid[1]), .l2_rsp1_tag(l2_rsp_tag[1]), .l2_rsp1_data(l2_rsp_data[1]),
    .l2_req2_valid(l2_req_valid[2]), .l2_req2_data(l2_req_data[2]), .l2_req2_credit(l2_req_credit[2]),
    .l2_rsp2_valid(l2_rsp_valid[2]), .l2_rsp2_tag(l2_rsp_tag[2]), .l2_rsp2_data(l2_rsp_data[2]),
    .l2_req3_valid(l2_req_valid[3]), .l2_req3_data(l2_req_data[3]), .l2_req3_credit(l2_req_credit[3]),
    .l2_rsp3_valid(l2_rsp_valid[3]), .l2_rsp3_tag(l2_rsp_tag[3]), .l2_rsp3_data(l2_rsp_data[3]),
    .sd_req_valid(sd_req_valid),
    .sd_req_data(sd_req_data),
    .sd_req_ready(sd_req_ready),
    .sd_ack(sd_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // An idle response pin carries zero, so a bounce code of zero would look
  // like a bounce in every idle cycle.
  if (ST_BOUNCE == 3'd0) begin : g_bounce_code
    $fatal(1, "ST_BOUNCE is zero, the value of an idle response pin");
  end

  // A stray reply is withdrawn when the unit puts out a read with the same tag in
  // that cycle, because the tag then has a read outstanding.
  for (genvar s = 0; s < SLICES; s++) begin : g_stray
    assign l2_rsp_valid[s] = reply_valid[s] &&
        !(reply_stray[s] && l2_req_valid[s] && l2_req_data[s][63:61] == l2_rsp_tag[s]);
  end

  // ---------------------------------------------------------------------------
  // bench state

  longint now;
  bit trace;
  int error_count;
  bit run_over;

  // requests
  request_t requests [int];
  int serial_count;
  int send_queue [PORTS][$];
  int outstanding [PORTS][64];
  int next_id [PORTS];
  int request_credits [PORTS];
  int request_held [PORTS];
  int lowest_credits [PORTS];
  bit port_paused [PORTS];
  int generator [PORTS];
  bit live [int];
  int recent [$];
  longint last_progress;
  int retries_by_cause [4];

  // response receivers
  int response_credits [PORTS];
  longint slot_free_at [PORTS][$];
  int credits_owed [PORTS];
  int response_delay_min [PORTS];
  int response_delay_max [PORTS];
  longint response_stall_until [PORTS];

  // L2 partners
  l2_read_t l2_queue [SLICES][$];
  l2_read_t l2_pool [SLICES][$];
  bit l2_busy [SLICES][8];
  int l2_credits [SLICES];
  int reply_tag_sent [SLICES];
  int l2_latency_min;
  int l2_latency_max;
  bit held_address [longint];
  int reads_at [longint];
  int read_total;
  int slice_reads [SLICES];
  longint replied_at [longint];
  int stray_percent;
  int stray_total;

  // shootdown source
  shootdown_t shootdowns [$];
  int shootdown_queue [$];
  int shootdown_offered;
  int shootdown_pending;
  bit last_sd_ack;

  // reads of the bounce flag and bounces since the last reset
  int flag_reads [$];
  int bounces [$];

  // page tables and registers
  longint pt_memory [longint];
  pte_record_t pt_history [longint][$];
  longint next_table;
  longint root_table [16];
  config_record_t config_history [256][$];
  longint first_translate [16];

  // reset
  int reset_cycles_left;
  int reset_edges;
  bit in_reset;
  longint reset_start;
  longint reset_end;

  // next values of the bench's outputs
  logic next_req_valid [PORTS];
  logic [63:0] next_req_data [PORTS];
  logic next_rsp_credit [PORTS];
  logic next_l2_credit [SLICES];
  logic next_reply_valid [SLICES];
  logic next_reply_stray [SLICES];
  logic [2:0] next_reply_tag [SLICES];
  logic [63:0] next_reply_data [SLICES];
  logic next_sd_valid;
  logic [63:0] next_sd_data;
  logic next_rst_n;

  // workload window
  longint window_start;
  longint window_end;
  int window_translated;

  // lookup slots, filled by the probe that make bench binds in
  bit probe_present;
  bit probe_wanted;
  int probe_lookups [SLICES];
  int probe_fills [SLICES];
  int probe_waited [SLICES];
  fill_grant_t probe_grants [SLICES][$];

  // pages for generated traffic
  page_t pages [$];
  int port_pool [PORTS][$];
  logic [15:0] port_asid [PORTS];

  // ---------------------------------------------------------------------------
  // reporting

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 150) $display("ERROR edge %0d (%0t): %s", now, $realtime, text);
  endfunction

  // a condition that holds for many cycles is reported once
  bit reported [string];

  function automatic void fail_once(string key, string text);
    if (reported.exists(key)) return;
    reported[key] = 1;
    fail(text);
  endfunction

  function automatic string request_text(int serial);
    request_t r;
    r = requests[serial];
    case (r.opcode)
      OP_TRANSLATE:
        return $sformatf("#%0d port %0d id %0d translate vmid %0d asid %h vpn %h (sampled at edge %0d)",
                         serial, r.port, r.id, r.vmid, r.asid, r.vpn, r.sent);
      OP_CFG_WRITE:
        return $sformatf("#%0d port %0d id %0d config write %h data %h (sampled at edge %0d)",
                         serial, r.port, r.id, r.address, r.data, r.sent);
      OP_CFG_READ:
        return $sformatf("#%0d port %0d id %0d config read %h (sampled at edge %0d)",
                         serial, r.port, r.id, r.address, r.sent);
      default:
        return $sformatf("#%0d port %0d id %0d reserved opcode (sampled at edge %0d)", serial, r.port, r.id, r.sent);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // registers

  function automatic bit register_mapped(int address);
    return address == 0 || address == 1 || (address >= 8 && address <= 11) || (address >= 16 && address <= 31);
  endfunction

  function automatic longint register_mask(int address);
    if (address == 0) return 7;
    if (address == 1) return 1;
    if (address >= 8 && address <= 11) return 64'hffff_ffff_ffff;
    if (address >= 16 && address <= 31) return 64'hf_ffff_ffff;
    return 0;
  endfunction

  function automatic void reset_registers();
    config_record_t record;
    for (int a = 0; a < 256; a++) begin
      config_history[a].delete();
      if (register_mapped(a)) begin
        record.value = (a == 1) ? 1 : 0;
        record.written = BEFORE_RESET;
        record.acked = BEFORE_RESET;
        record.port = -1;
        config_history[a].push_back(record);
      end
    end
    for (int v = 0; v < 16; v++) first_translate[v] = NEVER;
  endfunction

  // a later write replaces an earlier one when both came on one port, or when it
  // was sent after the earlier one was acknowledged
  function automatic bit supersedes(int address, int later, int earlier);
    config_record_t a;
    config_record_t b;
    if (later <= earlier) return 0;
    a = config_history[address][later];
    b = config_history[address][earlier];
    return (a.port == b.port && a.written > b.written) || a.written > b.acked;
  endfunction

  // values of a register that a request may see
  function automatic void register_values(int address, request_t r, bit read, ref longint values [$]);
    values.delete();
    if (!register_mapped(address)) begin
      values.push_back(0);
      return;
    end
    foreach (config_history[address][i]) begin
      bit hidden;
      if (config_history[address][i].written >= r.answered) continue;
      hidden = 0;
      foreach (config_history[address][j]) begin
        if (!supersedes(address, j, i)) continue;
        if (config_history[address][j].acked < r.sent) hidden = 1;
        if (read && config_history[address][j].port == r.port && config_history[address][j].written < r.sent) hidden = 1;
      end
      if (!hidden) values.push_back(config_history[address][i].value);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // shootdown rules

  function automatic bit covers(shootdown_t s, request_t r, bit global_page);
    case (s.kind)
      SD_PAGE: return s.vmid == r.vmid && s.vpn == r.vpn;
      SD_ASID: return s.vmid == r.vmid && s.asid == r.asid && !global_page;
      SD_VMID: return s.vmid == r.vmid;
      default: return 1;
    endcase
  endfunction

  function automatic bit covers_key(shootdown_t s, request_t r);
    case (s.kind)
      SD_PAGE: return s.vmid == r.vmid && s.vpn == r.vpn;
      SD_ASID: return s.vmid == r.vmid;
      SD_VMID: return s.vmid == r.vmid;
      default: return 1;
    endcase
  endfunction

  // A value replaced at edge `replaced` is gone for a request sampled after the
  // acknowledgement of a later shootdown that covers it. Faults are never
  // cached, so any shootdown ends them.
  function automatic bit retired(longint replaced, request_t r, bit global_page, bit is_fault);
    if (replaced == NEVER) return 0;
    foreach (shootdowns[i]) begin
      if (shootdowns[i].taken == NEVER || shootdowns[i].acked == NEVER) continue;
      if (shootdowns[i].taken <= replaced || shootdowns[i].acked >= r.sent) continue;
      if (is_fault || covers(shootdowns[i], r, global_page)) return 1;
    end
    return 0;
  endfunction

  // last edge at which a walk can still follow a replaced pointer
  function automatic longint usable_until(longint replaced);
    longint limit;
    limit = NEVER;
    if (replaced == NEVER) return NEVER;
    foreach (shootdowns[i]) begin
      if (shootdowns[i].taken == NEVER || shootdowns[i].acked == NEVER) continue;
      if (shootdowns[i].taken > replaced && shootdowns[i].acked < limit) limit = shootdowns[i].acked;
    end
    return limit;
  endfunction

  // Old tables of a VMID stay in use after a table-base write, through the lookup
  // array, walks in progress and the page-walk cache entries those walks refill,
  // until a shootdown of the VMID taken after the write's acknowledgement is
  // itself acknowledged. Shootdowns of other kinds do not end them.
  function automatic longint base_usable_until(logic [3:0] vmid, longint replaced);
    longint limit;
    limit = NEVER;
    if (replaced == NEVER) return NEVER;
    foreach (shootdowns[i]) begin
      if (shootdowns[i].taken == NEVER || shootdowns[i].acked == NEVER) continue;
      if (!(shootdowns[i].kind == SD_ALL || (shootdowns[i].kind == SD_VMID && shootdowns[i].vmid == vmid))) continue;
      if (shootdowns[i].taken > replaced && shootdowns[i].acked < limit) limit = shootdowns[i].acked;
    end
    return limit;
  endfunction

  // ---------------------------------------------------------------------------
  // page tables

  function automatic longint pt_read(longint address);
    if (pt_memory.exists(address)) return pt_memory[address];
    return 0;
  endfunction

  // setup write: no request can have seen the old value
  function automatic void pt_init(longint address, longint value);
    pte_record_t record;
    pt_memory[address] = value;
    pt_history[address].delete();
    record.value = value;
    record.written = BEFORE_RESET;
    record.replaced = NEVER;
    pt_history[address].push_back(record);
  endfunction

  // driver write under traffic
  function automatic void pt_write(longint address, longint value);
    pte_record_t record;
    if (!pt_history.exists(address) || pt_history[address].size() == 0) begin
      record.value = pt_read(address);
      record.written = BEFORE_RESET;
      record.replaced = NEVER;
      pt_history[address].push_back(record);
    end
    pt_history[address][pt_history[address].size() - 1].replaced = now;
    record.value = value;
    record.written = now;
    record.replaced = NEVER;
    pt_history[address].push_back(record);
    pt_memory[address] = value;
  endfunction

  function automatic void pt_records(longint address, ref pte_record_t records [$]);
    pte_record_t record;
    records.delete();
    if (pt_history.exists(address) && pt_history[address].size() > 0) begin
      records = pt_history[address];
    end else begin
      record.value = 0;
      record.written = BEFORE_RESET;
      record.replaced = NEVER;
      records.push_back(record);
    end
  endfunction

  function automatic longint new_table();
    next_table++;
    return next_table - 1;
  endfunction

  // table of `level` on the path of a page, pointers created where missing
  function automatic longint table_at(logic [3:0] vmid, logic [35:0] vpn, int level, bit under_traffic);
    longint table_ppn;
    table_ppn = root_table[vmid];
    for (int l = 0; l < level; l++) begin
      longint address;
      longint entry;
      address = pte_address(table_ppn, l, vpn);
      entry = pt_read(address);
      if (!entry[0] || entry[1]) begin
        longint fresh;
        fresh = new_table();
        if (under_traffic) pt_write(address, pointer_pte(fresh) | ignored_bits());
        else pt_init(address, pointer_pte(fresh) | ignored_bits());
        table_ppn = fresh;
      end else begin
        table_ppn = pte_ppn(entry);
      end
    end
    return table_ppn;
  endfunction

  function automatic longint entry_address(logic [3:0] vmid, logic [35:0] vpn, int level);
    return pte_address(table_at(vmid, vpn, level, 0), level, vpn);
  endfunction

  // bits 63:48 and 11:10 of every entry are ignored by the walk
  function automatic longint ignored_bits();
    return longint'(rng.next() & 64'hffff_0000_0000_0c00);
  endfunction

  function automatic void map_page(logic [3:0] vmid, logic [35:0] vpn, longint ppn, logic [7:0] permissions);
    pt_init(entry_address(vmid, vpn, 3), leaf_pte(ppn, permissions) | ignored_bits());
  endfunction

  function automatic void remap_page(logic [3:0] vmid, logic [35:0] vpn, longint ppn, logic [7:0] permissions);
    pt_write(pte_address(table_at(vmid, vpn, 3, 1), 3, vpn), leaf_pte(ppn, permissions) | ignored_bits());
  endfunction

  // outcome of a walk on today's tables and the bench's roots
  function automatic outcome_t current_outcome(logic [3:0] vmid, logic [35:0] vpn);
    longint table_ppn;
    table_ppn = root_table[vmid];
    for (int l = 0; l < LEVELS; l++) begin
      longint entry;
      entry = pt_read(pte_address(table_ppn, l, vpn));
      if (!entry[0] || (l < 3 && entry[1])) return fault(l);
      if (l == 3) return translated(entry);
      table_ppn = pte_ppn(entry);
    end
    return fault(3);
  endfunction

  function automatic longint random_ppn();
    return longint'(rng.next() & 64'h7_ffff_ffff) | 64'h8_0000_0000;
  endfunction

  function automatic logic [7:0] random_permissions(bit global_page);
    logic [7:0] permissions;
    permissions = 8'(rng.next());
    permissions[4] = global_page;
    return permissions;
  endfunction

  // ---------------------------------------------------------------------------
  // expected outcomes

  function automatic void add_outcome(ref outcome_t allowed [$], input outcome_t value);
    foreach (allowed[i]) if (allowed[i] == value) return;
    allowed.push_back(value);
  endfunction

  function automatic outcome_t walk_step(longint entry, int level);
    if (!entry[0] || (level < 3 && entry[1])) return fault(level);
    return translated(entry);
  endfunction

  // A VMID that had no translate before its base changed never used the old base.
  function automatic bit chain_visible(request_t r, outcome_t result, longint base_replaced, longint replaced [4], int depth);
    bit global_page;
    bit is_fault;
    is_fault = result[50:48] == ST_FAULT;
    global_page = !is_fault && result[4];
    if (base_replaced != NEVER) begin
      if (base_replaced < r.sent && first_translate[r.vmid] > base_replaced) return 0;
      if (base_usable_until(r.vmid, base_replaced) < r.sent) return 0;
    end
    for (int l = 0; l < depth; l++) if (retired(replaced[l], r, global_page, is_fault)) return 0;
    return 1;
  endfunction

  // every walk result that mixes values still visible to the request
  function automatic void walk_outcomes(request_t r, ref outcome_t allowed [$]);
    int base_address;
    pte_record_t level0 [$];
    pte_record_t level1 [$];
    pte_record_t level2 [$];
    pte_record_t level3 [$];
    longint replaced [4];
    base_address = 16 + r.vmid;
    foreach (config_history[base_address][b]) begin
      longint base_replaced;
      longint limit0;
      if (config_history[base_address][b].written >= r.answered) continue;
      base_replaced = NEVER;
      foreach (config_history[base_address][j])
        if (supersedes(base_address, j, b) && config_history[base_address][j].acked < base_replaced)
          base_replaced = config_history[base_address][j].acked;
      limit0 = base_usable_until(r.vmid, base_replaced);
      pt_records(pte_address(config_history[base_address][b].value, 0, r.vpn), level0);
      foreach (level0[i0]) begin
        longint limit1;
        outcome_t step0;
        if (level0[i0].written >= r.answered || level0[i0].written >= limit0) continue;
        replaced[0] = level0[i0].replaced;
        step0 = walk_step(level0[i0].value, 0);
        if (step0[50:48] == ST_FAULT) begin
          if (chain_visible(r, step0, base_replaced, replaced, 1)) add_outcome(allowed, step0);
          continue;
        end
        limit1 = usable_until(replaced[0]);
        if (limit0 < limit1) limit1 = limit0;
        pt_records(pte_address(pte_ppn(level0[i0].value), 1, r.vpn), level1);
        foreach (level1[i1]) begin
          longint limit2;
          outcome_t step1;
          if (level1[i1].written >= r.answered || level1[i1].written >= limit1) continue;
          replaced[1] = level1[i1].replaced;
          step1 = walk_step(level1[i1].value, 1);
          if (step1[50:48] == ST_FAULT) begin
            if (chain_visible(r, step1, base_replaced, replaced, 2)) add_outcome(allowed, step1);
            continue;
          end
          limit2 = usable_until(replaced[1]);
          if (limit1 < limit2) limit2 = limit1;
          pt_records(pte_address(pte_ppn(level1[i1].value), 2, r.vpn), level2);
          foreach (level2[i2]) begin
            longint limit3;
            outcome_t step2;
            if (level2[i2].written >= r.answered || level2[i2].written >= limit2) continue;
            replaced[2] = level2[i2].replaced;
            step2 = walk_step(level2[i2].value, 2);
            if (step2[50:48] == ST_FAULT) begin
              if (chain_visible(r, step2, base_replaced, replaced, 3)) add_outcome(allowed, step2);
              continue;
            end
            limit3 = usable_until(replaced[2]);
            if (limit2 < limit3) limit3 = limit2;
            pt_records(pte_address(pte_ppn(level2[i2].value), 3, r.vpn), level3);
            foreach (level3[i3]) begin
              outcome_t step3;
              if (level3[i3].written >= r.answered || level3[i3].written >= limit3) continue;
              replaced[3] = level3[i3].replaced;
              step3 = walk_step(level3[i3].value, 3);
              if (chain_visible(r, step3, base_replaced, replaced, 4)) add_outcome(allowed, step3);
            end
          end
        end
      end
    end
  endfunction

  function automatic void translate_outcomes(request_t r, ref outcome_t allowed [$]);
    longint units [$];
    longint maps [$];
    int bucket;
    bit lookup;
    bucket = int'(home_bucket(r.vpn, r.vmid));
    register_values(0, r, 0, units);
    register_values(8 + bucket / 16, r, 0, maps);
    lookup = 0;
    foreach (units[u]) begin
      foreach (maps[m]) begin
        longint home;
        home = (maps[m] >> (3 * (bucket % 16))) & 7;
        if (home != units[u]) add_outcome(allowed, outcome(ST_BOUNCE, 48'(home)));
        else lookup = 1;
      end
    end
    if (lookup) walk_outcomes(r, allowed);
  endfunction

  // requests of one page or one slice whose lifetimes overlap this one
  function automatic bit overlaps(int other, int serial);
    if (other == serial || !requests.exists(other)) return 0;
    if (requests[other].opcode != OP_TRANSLATE || requests[other].cancelled) return 0;
    if (requests[other].sent >= requests[serial].answered) return 0;
    if (!requests[other].active && requests[other].answered <= requests[serial].sent) return 0;
    if (!requests[other].active && requests[other].status == ST_BOUNCE) return 0;
    return 1;
  endfunction

  function automatic bit same_page(int other, int serial);
    return requests[other].vmid == requests[serial].vmid && requests[other].vpn == requests[serial].vpn;
  endfunction

  function automatic bit retry_allowed(int serial, int cause);
    int candidates [$];
    foreach (live[o]) candidates.push_back(o);
    foreach (recent[k]) candidates.push_back(recent[k]);

    // A no-fill entry is one that held a request of the page when a covering
    // shootdown was taken, and it lasts until that request has been answered.
    if (cause == RETRY_NO_FILL) begin
      foreach (shootdowns[i]) begin
        if (shootdowns[i].taken == NEVER || shootdowns[i].taken >= requests[serial].answered) continue;
        if (!covers_key(shootdowns[i], requests[serial])) continue;
        foreach (candidates[k]) begin
          int o;
          o = candidates[k];
          if (same_page(o, serial) && overlaps(o, serial) && requests[o].sent < shootdowns[i].taken) return 1;
        end
      end
      return 0;
    end

    if (cause == RETRY_WAITERS_FULL) begin
      int count;
      count = 0;
      foreach (candidates[k]) begin
        if (same_page(candidates[k], serial) && overlaps(candidates[k], serial)) count++;
        if (count >= WAITER_SLOTS) return 1;
      end
      return 0;
    end

    if (cause == RETRY_TABLE_FULL) begin
      bit seen [logic [39:0]];
      logic [1:0] slice;
      slice = home_slice(requests[serial].vpn);
      foreach (candidates[k]) begin
        int o;
        o = candidates[k];
        if (home_slice(requests[o].vpn) == slice && !same_page(o, serial) &&
            overlaps(o, serial))
          seen[{requests[o].vmid, requests[o].vpn}] = 1;
        if (seen.size() >= MERGE_ENTRIES) return 1;
      end
      if (revision_a1) return table_full_a1(serial, candidates);
      return 0;
    end
    return 0;
  endfunction

  // In A1 a miss allocates past no-fill entries of its page, so a page can
  // hold several entries: at most one that merges, and one no-fill entry for
  // each covering shootdown taken after a request of the page was sent.
  function automatic bit table_full_a1(int serial, int candidates [$]);
    int entries_of [logic [39:0]];
    int total;
    logic [1:0] slice;
    slice = home_slice(requests[serial].vpn);
    foreach (candidates[k]) begin
      int o;
      o = candidates[k];
      if (home_slice(requests[o].vpn) != slice || !overlaps(o, serial)) continue;
      if (!entries_of.exists({requests[o].vmid, requests[o].vpn})) entries_of[{requests[o].vmid, requests[o].vpn}] = same_page(o, serial) ? 0 : 1;
    end
    total = 0;
    foreach (entries_of[key]) begin
      foreach (shootdowns[i]) begin
        bit marked;
        if (shootdowns[i].taken == NEVER || shootdowns[i].taken >= requests[serial].answered) continue;
        marked = 0;
        foreach (candidates[k]) begin
          int o;
          o = candidates[k];
          if ({requests[o].vmid, requests[o].vpn} == key && overlaps(o, serial) &&
              requests[o].sent < shootdowns[i].taken && covers_key(shootdowns[i], requests[o]))
            marked = 1;
        end
        entries_of[key] += marked;
      end
      total += entries_of[key];
    end
    return total >= MERGE_ENTRIES;
  endfunction

  // ---------------------------------------------------------------------------
  // bounce flag of revision A1

  // The effect of one request precedes that of another when the first was
  // answered before the second was sent. On one port a read also precedes a
  // later bounce or read. A bounce does not precede a later read on its port,
  // because the flag is set only once the bounce's response leaves the pins,
  // and the reply slot can hold it there while the read passes the decoder.
  function automatic bit flag_before(int earlier, int later);
    request_t a;
    request_t b;
    a = requests[earlier];
    b = requests[later];
    if (a.answered < b.sent) return 1;
    return a.port == b.port && a.sent < b.sent && a.opcode == OP_CFG_READ;
  endfunction

  function automatic bit may_bounce(int serial);
    longint units [$];
    longint maps [$];
    int bucket;
    bucket = int'(home_bucket(requests[serial].vpn, requests[serial].vmid));
    register_values(0, requests[serial], 0, units);
    register_values(8 + bucket / 16, requests[serial], 0, maps);
    foreach (units[u])
      foreach (maps[m])
        if (((maps[m] >> (3 * (bucket % 16))) & 7) != units[u]) return 1;
    return 0;
  endfunction

  // A read returns 1 when some bounce surely came before it with no read
  // that may have cleared the flag in between, and may return 1 when some
  // bounce may have come before it with no read surely in between.
  function automatic void flag_values(int serial, ref longint values [$]);
    int candidates [$];
    bit must;
    bit may;
    must = 0;
    may = 0;
    candidates = bounces;
    foreach (live[o])
      if (requests[o].opcode == OP_TRANSLATE && may_bounce(o)) candidates.push_back(o);
    foreach (candidates[k]) begin
      int b;
      bit cleared_surely;
      bit cleared_maybe;
      b = candidates[k];
      if (flag_before(serial, b)) continue;
      cleared_surely = 0;
      cleared_maybe = 0;
      foreach (flag_reads[j]) begin
        int q;
        q = flag_reads[j];
        if (q == serial) continue;
        if (flag_before(b, q) && flag_before(q, serial)) cleared_surely = 1;
        if (!flag_before(q, b) && !flag_before(serial, q)) cleared_maybe = 1;
      end
      if (!cleared_surely) may = 1;
      if (requests[b].status == ST_BOUNCE && !requests[b].active && flag_before(b, serial) && !cleared_maybe) must = 1;
    end
    values.delete();
    if (!must) values.push_back(0);
    if (may) values.push_back(1);
  endfunction

  // ---------------------------------------------------------------------------
  // response check

  function automatic void check_response(int serial);
    request_t r;
    outcome_t got;
    outcome_t allowed [$];
    longint values [$];
    string text;
    r = requests[serial];
    got = {r.status, r.payload};

    // a retry that the port sends again is judged by the retry rules alone
    if (r.strict && got != r.expected && !(r.status == ST_RETRY && r.resend)) begin
      fail($sformatf("%s answered at edge %0d with %s, expected %s", request_text(serial), now,
                     outcome_text(got), outcome_text(r.expected)));
      return;
    end

    case (r.opcode)
      OP_RESERVED: add_outcome(allowed, outcome(ST_ERROR, 0));
      OP_CFG_WRITE: add_outcome(allowed, outcome(ST_CFG_ACK, 0));
      OP_CFG_READ: begin
        if (revision_a1 && r.address == REG_BOUNCE_STATUS) flag_values(serial, values);
        else register_values(r.address, r, 1, values);
        foreach (values[i]) add_outcome(allowed, outcome(ST_CFG_DATA, 48'(values[i])));
      end
      default: begin
        if (r.status == ST_RETRY) begin
          if (r.payload[47:2] == 0 && r.payload[1:0] != 3 && retry_allowed(serial, int'(r.payload[1:0])))
            add_outcome(allowed, got);
        end
        translate_outcomes(r, allowed);
      end
    endcase

    foreach (allowed[i]) if (allowed[i] == got) return;
    text = "";
    foreach (allowed[i]) text = {text, (i > 0) ? " or " : "", outcome_text(allowed[i])};
    if (allowed.size() == 0) text = "nothing";
    fail($sformatf("%s answered at edge %0d with %s, allowed %s", request_text(serial), now, outcome_text(got), text));
  endfunction

  function automatic void take_response(int port, logic [63:0] data);
    int id;
    int serial;
    id = int'(data[60:55]);
    if (data[54:48] != 0) fail($sformatf("port %0d: response bits 54:48 not zero (%h)", port, data));
    serial = outstanding[port][id];
    if (serial < 0) begin
      fail($sformatf("port %0d: response id %0d (%h) with no request outstanding, a duplicate or stray", port, id, data));
      return;
    end
    outstanding[port][id] = -1;
    live.delete(serial);
    requests[serial].answered = now;
    requests[serial].active = 0;
    requests[serial].status = data[63:61];
    requests[serial].payload = data[47:0];
    last_progress = now;
    if (requests[serial].opcode == OP_TRANSLATE && data[63:61] != ST_BOUNCE && requests[serial].sent > reset_end &&
        now < reset_end + SETS)
      fail($sformatf("%s looked up %0d cycles after reset, before the lookup arrays can be clear",
                     request_text(serial), now - reset_end));
    check_response(serial);

    if (requests[serial].opcode == OP_CFG_WRITE && requests[serial].config_index >= 0)
      config_history[requests[serial].address][requests[serial].config_index].acked = now;
    if (data[63:61] == ST_RETRY) retries_by_cause[data[1:0]]++;
    if (data[63:61] == ST_BOUNCE) bounces.push_back(serial);
    if (data[63:61] == ST_TRANSLATED && now >= window_start && now < window_end) window_translated++;

    recent.push_back(serial);
    while (recent.size() > 0 && requests[recent[0]].answered < now - 1024) void'(recent.pop_front());

    if (data[63:61] == ST_RETRY && requests[serial].resend) begin
      requests[serial].attempts++;
      send_queue[port].push_front(serial);
    end else begin
      requests[serial].done = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // L2 partner

  function automatic void take_read(int slice, logic [63:0] data);
    l2_read_t read;
    if (data[60:48] != 0) fail($sformatf("L2 %0d: read bits 60:48 not zero (%h)", slice, data));
    if (data[2:0] != 0) fail($sformatf("L2 %0d: read address %h not a multiple of 8", slice, data[47:0]));
    read.tag = int'(data[63:61]);
    read.address = longint'(data[47:0]);
    read.issued = now;
    read.due = NEVER;
    read.held = 0;
    if (l2_busy[slice][read.tag])
      fail($sformatf("L2 %0d: second read with tag %0d while one is outstanding (address %h)", slice, read.tag, read.address));
    l2_busy[slice][read.tag] = 1;
    if (l2_queue[slice].size() >= L2_CREDITS) fail($sformatf("L2 %0d: read queue overflow", slice));
    l2_queue[slice].push_back(read);
    if (trace) $display("trace %0d: L2 %0d read tag %0d address %h", now, slice, read.tag, read.address);
    if (reads_at.exists(read.address)) reads_at[read.address]++;
    else reads_at[read.address] = 1;
    read_total++;
    slice_reads[slice]++;
  endfunction

  function automatic void drive_l2(int slice);
    int ready [$];
    next_l2_credit[slice] = 0;
    next_reply_valid[slice] = 0;
    next_reply_stray[slice] = 0;
    next_reply_tag[slice] = 0;
    next_reply_data[slice] = 0;
    reply_tag_sent[slice] = -1;

    if (l2_queue[slice].size() > 0) begin
      l2_read_t read;
      read = l2_queue[slice].pop_front();
      read.held = held_address.exists(read.address);
      read.due = now + rng.range(l2_latency_min, l2_latency_max);
      l2_pool[slice].push_back(read);
      next_l2_credit[slice] = 1;
    end

    foreach (l2_pool[slice][i]) if (!l2_pool[slice][i].held && l2_pool[slice][i].due <= now) ready.push_back(i);
    if (ready.size() > 0) begin
      int pick;
      l2_read_t read;
      pick = ready[rng.below(ready.size())];
      read = l2_pool[slice][pick];
      l2_pool[slice].delete(pick);
      next_reply_valid[slice] = 1;
      next_reply_tag[slice] = 3'(read.tag);
      next_reply_data[slice] = pt_read(read.address);
      reply_tag_sent[slice] = read.tag;
      replied_at[read.address] = now + 1;
      if (trace) $display("trace %0d: L2 %0d reply tag %0d data %h", now + 1, slice, read.tag, next_reply_data[slice]);
    end else if (stray_percent > 0 && rng.chance(stray_percent)) begin
      int tag;
      tag = rng.below(8);
      if (!l2_busy[slice][tag]) begin
        next_reply_valid[slice] = 1;
        next_reply_stray[slice] = 1;
        next_reply_tag[slice] = 3'(tag);
        next_reply_data[slice] = (random_ppn() << 12) | 64'h3fb;
        stray_total++;
        if (trace) $display("trace %0d: L2 %0d stray reply tag %0d data %h", now + 1, slice, tag, next_reply_data[slice]);
      end
    end
  endfunction

  function automatic void hold(longint address);
    held_address[address] = 1;
  endfunction

  // held reads are answered after a drawn latency, or after `delay` cycles
  function automatic void release_hold(longint address, int delay = -1);
    held_address.delete(address);
    for (int s = 0; s < SLICES; s++)
      foreach (l2_pool[s][i])
        if (l2_pool[s][i].held && l2_pool[s][i].address == address) begin
          l2_pool[s][i].held = 0;
          if (delay >= 0) l2_pool[s][i].due = now + delay;
          else l2_pool[s][i].due = now + rng.range(l2_latency_min, l2_latency_max);
        end
  endfunction

  function automatic bit read_held(longint address);
    for (int s = 0; s < SLICES; s++)
      foreach (l2_pool[s][i]) if (l2_pool[s][i].held && l2_pool[s][i].address == address) return 1;
    return 0;
  endfunction

  function automatic int reads_of(longint address);
    if (reads_at.exists(address)) return reads_at[address];
    return 0;
  endfunction

  function automatic bit read_waiting(longint address);
    for (int s = 0; s < SLICES; s++) begin
      foreach (l2_queue[s][i]) if (l2_queue[s][i].address == address) return 1;
      foreach (l2_pool[s][i]) if (l2_pool[s][i].address == address) return 1;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // reset of the unit and of every partner

  function automatic void enter_reset();
    shootdown_t pseudo;
    in_reset = 1;
    reset_edges = 1;
    reset_start = now;
    if (trace) $display("trace %0d: reset sampled low", now);
    last_progress = now;
    foreach (live[serial]) begin
      requests[serial].cancelled = 1;
      requests[serial].done = 1;
      requests[serial].active = 0;
    end
    live.delete();
    for (int p = 0; p < PORTS; p++) begin
      foreach (send_queue[p][i]) begin
        requests[send_queue[p][i]].cancelled = 1;
        requests[send_queue[p][i]].done = 1;
      end
      send_queue[p].delete();
      for (int id = 0; id < 64; id++) outstanding[p][id] = -1;
      slot_free_at[p].delete();
      credits_owed[p] = 0;
      request_held[p] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      l2_queue[s].delete();
      l2_pool[s].delete();
      for (int t = 0; t < 8; t++) l2_busy[s][t] = 0;
      reply_tag_sent[s] = -1;
    end
    if (shootdown_offered >= 0) shootdowns[shootdown_offered].cancelled = 1;
    if (shootdown_pending >= 0) shootdowns[shootdown_pending].cancelled = 1;
    foreach (shootdown_queue[i]) shootdowns[shootdown_queue[i]].cancelled = 1;
    shootdown_queue.delete();
    shootdown_offered = -1;
    shootdown_pending = -1;
    last_sd_ack = 0;

    // a reset removes every translation, like a shootdown of everything
    pseudo.kind = SD_ALL;
    pseudo.vmid = 0;
    pseudo.asid = 0;
    pseudo.vpn = 0;
    pseudo.offered = now;
    pseudo.taken = now;
    pseudo.acked = now;
    pseudo.cancelled = 0;
    shootdowns.push_back(pseudo);
    reset_registers();
    flag_reads.delete();
    bounces.delete();
  endfunction

  function automatic void reset_edge();
    if (!in_reset) enter_reset();
    else begin
      reset_edges++;
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p] !== 1'b0) fail($sformatf("port %0d: response valid not low in reset", p));
        if (req_credit[p] !== 1'b0) fail($sformatf("port %0d: request credit not low in reset", p));
      end
      if (sd_req_ready !== 1'b0 || sd_ack !== 1'b0) fail("sd_req_ready or sd_ack not low in reset");

      // Cycle n of a reset follows the nth edge that samples it low. The slices
      // take a retimed copy, so their L2 reads may still show in cycles 1 to 3,
      // which the partners ignore. They are checked from cycle 4 on.
      for (int s = 0; s < SLICES; s++) begin
        if (trace && l2_req_valid[s] === 1'b1)
          $display("trace %0d: L2 %0d read valid in cycle %0d of reset", now, s, reset_edges - 1);
        if (reset_edges >= 5 && l2_req_valid[s] !== 1'b0)
          fail($sformatf("L2 %0d: read valid not low in cycle %0d of reset", s, reset_edges - 1));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      request_credits[p] = REQ_QUEUE_DEPTH;
      response_credits[p] = RSP_CREDITS;
    end
    for (int s = 0; s < SLICES; s++) l2_credits[s] = L2_CREDITS;
  endfunction

  // ---------------------------------------------------------------------------
  // sampling at the clock edge

  function automatic void check_known();
    bit bad;
    bad = $isunknown(sd_req_ready) || $isunknown(sd_ack);
    for (int p = 0; p < PORTS; p++) bad |= $isunknown(req_credit[p]) || $isunknown(rsp_valid[p]);
    for (int s = 0; s < SLICES; s++) bad |= $isunknown(l2_req_valid[s]);
    if (bad) fail("unknown value on a control output");
    for (int p = 0; p < PORTS; p++) if (rsp_valid[p] === 1'b1 && $isunknown(rsp_data[p])) fail($sformatf("port %0d: unknown response data", p));
    for (int s = 0; s < SLICES; s++) if (l2_req_valid[s] === 1'b1 && $isunknown(l2_req_data[s])) fail($sformatf("L2 %0d: unknown read data", s));
  endfunction

  function automatic void sample();
    check_known();

    // request credits from the unit
    for (int p = 0; p < PORTS; p++) begin
      if (req_credit[p] === 1'b1) begin
        if (request_held[p] == 0) fail($sformatf("port %0d: request credit with no flit held", p));
        else begin
          request_held[p]--;
          request_credits[p]++;
        end
      end
      if (req_valid[p] === 1'b1) request_held[p]++;
    end

    // responses
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p] !== 1'b1 && rsp_data[p] !== 64'd0)
        fail_once($sformatf("idle data %0d", p), $sformatf("port %0d: response data %h with valid low", p, rsp_data[p]));
      if (rsp_valid[p] === 1'b1) begin
        if (response_credits[p] == 0) fail($sformatf("port %0d: response valid without a credit", p));
        else response_credits[p]--;
        take_response(p, rsp_data[p]);
        slot_free_at[p].push_back(now + rng.range(response_delay_min[p], response_delay_max[p]));
      end
      if (rsp_credit[p] === 1'b1) response_credits[p]++;
    end

    // L2 reads
    for (int s = 0; s < SLICES; s++) begin
      if (l2_req_valid[s] === 1'b1) begin
        if (l2_credits[s] == 0) fail($sformatf("L2 %0d: read valid without a credit", s));
        else l2_credits[s]--;
        take_read(s, l2_req_data[s]);
      end
      if (l2_req_credit[s] === 1'b1) l2_credits[s]++;
      if (reply_tag_sent[s] >= 0) l2_busy[s][reply_tag_sent[s]] = 0;
    end

    // the lookup arrays take at least one cycle per set to clear after a reset
    if (now < reset_end + SETS) begin
      if (sd_req_ready === 1'b1)
        fail_once($sformatf("ready %0d", reset_end), $sformatf("sd_req_ready high %0d cycles after reset, before the lookup arrays can be clear", now - reset_end));
    end

    // shootdown handshake
    if (shootdown_pending >= 0 && now > shootdowns[shootdown_pending].taken && sd_req_ready === 1'b1)
      fail_once($sformatf("busy %0d", shootdown_pending),
                $sformatf("sd_req_ready high while the shootdown taken at edge %0d is in progress", shootdowns[shootdown_pending].taken));
    if (sd_ack === 1'b1) begin
      if (last_sd_ack) fail("sd_ack high for more than one cycle");
      if (shootdown_pending < 0) fail("sd_ack with no shootdown in progress");
      else begin
        shootdown_t s;
        s = shootdowns[shootdown_pending];
        for (int l = 0; l < SLICES; l++) begin
          foreach (l2_queue[l][i]) if (l2_queue[l][i].issued < s.taken)
            fail($sformatf("sd_ack while L2 %0d read %h (issued at edge %0d, earlier the shootdown was taken at %0d) is outstanding",
                           l, l2_queue[l][i].address, l2_queue[l][i].issued, s.taken));
          foreach (l2_pool[l][i]) if (l2_pool[l][i].issued < s.taken)
            fail($sformatf("sd_ack while L2 %0d read %h (issued at edge %0d, earlier the shootdown was taken at %0d) is outstanding",
                           l, l2_pool[l][i].address, l2_pool[l][i].issued, s.taken));
        end
        shootdowns[shootdown_pending].acked = now;
      if (trace) $display("trace %0d: shootdown %0d acknowledged", now, shootdown_pending);
        shootdown_pending = -1;
      end
    end
    last_sd_ack = sd_ack === 1'b1;
    if (sd_req_valid === 1'b1 && sd_req_ready === 1'b1 && shootdown_offered >= 0) begin
      if (shootdown_pending >= 0) fail("shootdown taken while another is in progress");
      shootdowns[shootdown_offered].taken = now;
      if (trace) $display("trace %0d: shootdown %0d kind %0d vmid %0d asid %h vpn %h taken", now, shootdown_offered,
                          shootdowns[shootdown_offered].kind, shootdowns[shootdown_offered].vmid,
                          shootdowns[shootdown_offered].asid, shootdowns[shootdown_offered].vpn);
      shootdown_pending = shootdown_offered;
      shootdown_offered = -1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // driving for the next edge

  function automatic int free_id(int port);
    for (int k = 0; k < 64; k++) begin
      int id;
      id = (next_id[port] + k) % 64;
      if (outstanding[port][id] < 0) begin
        next_id[port] = (id + 1) % 64;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int new_request(logic [1:0] opcode, logic [3:0] vmid, logic [15:0] asid, logic [35:0] vpn,
                                     logic [7:0] address, logic [47:0] data, bit resend);
    request_t r;
    r.port = -1;
    r.id = -1;
    r.opcode = opcode;
    r.vmid = vmid;
    r.asid = asid;
    r.vpn = vpn;
    r.address = address;
    r.data = data;
    r.queued = now;
    r.sent = NEVER;
    r.answered = NEVER;
    r.active = 0;
    r.done = 0;
    r.cancelled = 0;
    r.resend = resend;
    r.counted = 0;
    r.attempts = 1;
    r.status = 0;
    r.payload = 0;
    r.strict = 0;
    r.expected = 0;
    r.config_index = -1;
    serial_count++;
    requests[serial_count] = r;
    return serial_count;
  endfunction

  function automatic void launch(int port);
    int id;
    int serial;
    logic [63:0] flit;
    id = free_id(port);
    if (id < 0) return;
    serial = send_queue[port].pop_front();
    requests[serial].port = port;
    requests[serial].id = id;
    requests[serial].sent = now + 1;
    requests[serial].answered = NEVER;
    requests[serial].active = 1;
    if (requests[serial].opcode == OP_TRANSLATE) begin
      flit = translate_flit(id, requests[serial].vmid, requests[serial].asid, requests[serial].vpn);
      if (first_translate[requests[serial].vmid] == NEVER) first_translate[requests[serial].vmid] = now + 1;
    end else begin
      flit = config_flit(requests[serial].opcode, id, requests[serial].address, requests[serial].data);
    end
    if (requests[serial].opcode == OP_CFG_WRITE && register_mapped(requests[serial].address)) begin
      config_record_t record;
      record.value = longint'(requests[serial].data) & register_mask(requests[serial].address);
      record.written = now + 1;
      record.acked = NEVER;
      record.port = port;
      config_history[requests[serial].address].push_back(record);
      requests[serial].config_index = config_history[requests[serial].address].size() - 1;
    end
    if (requests[serial].opcode == OP_CFG_READ && requests[serial].address == REG_BOUNCE_STATUS) flag_reads.push_back(serial);
    outstanding[port][id] = serial;
    live[serial] = 1;
    request_credits[port]--;
    if (request_credits[port] < lowest_credits[port]) lowest_credits[port] = request_credits[port];
    next_req_valid[port] = 1;
    next_req_data[port] = flit;
  endfunction

  function automatic void drive();
    bit running;
    running = rst_mem_n === 1'b1 && reset_cycles_left == 0;

    for (int p = 0; p < PORTS; p++) begin
      next_req_valid[p] = 0;
      next_req_data[p] = 0;
      if (running) begin
        if (send_queue[p].size() == 0 && generator[p] != 0) generate_request(p);
        if (!port_paused[p] && request_credits[p] > 0 && send_queue[p].size() > 0) launch(p);
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      next_rsp_credit[p] = 0;
      if (running && now >= response_stall_until[p]) begin
        for (int i = slot_free_at[p].size() - 1; i >= 0; i--)
          if (slot_free_at[p][i] <= now) begin
            slot_free_at[p].delete(i);
            credits_owed[p]++;
          end
        if (credits_owed[p] > 0) begin
          credits_owed[p]--;
          next_rsp_credit[p] = 1;
        end
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      if (running) drive_l2(s);
      else begin
        next_l2_credit[s] = 0;
        next_reply_valid[s] = 0;
        next_reply_stray[s] = 0;
        next_reply_tag[s] = 0;
        next_reply_data[s] = 0;
        reply_tag_sent[s] = -1;
      end
    end

    // the next shootdown is offered while the previous one is still in progress
    if (running && shootdown_offered < 0 && shootdown_queue.size() > 0) begin
      shootdown_offered = shootdown_queue.pop_front();
      shootdowns[shootdown_offered].offered = now + 1;
    end
    next_sd_valid = running && shootdown_offered >= 0;
    next_sd_data = 0;
    if (shootdown_offered >= 0) begin
      shootdown_t s;
      s = shootdowns[shootdown_offered];
      next_sd_data = shootdown_flit(s.kind, s.vmid, s.asid, s.vpn);
    end

    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      next_rst_n = 0;
    end else begin
      next_rst_n = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // generated traffic

  function automatic void generate_request(int port);
    int serial;
    page_t page;
    if (port_pool[port].size() == 0) return;
    page = pages[port_pool[port][rng.below(port_pool[port].size())]];
    case (generator[port])
      1: begin
        serial = new_request(OP_TRANSLATE, page.vmid, port_asid[port], page.vpn, 0, 0, 1);
        send_queue[port].push_back(serial);
      end
      2: begin
        int choice;
        choice = rng.below(100);
        if (choice < 3) begin
          serial = new_request(OP_CFG_READ, 0, 0, 0, 8'(rng.below(34)), 0, 0);
        end else if (choice < 4) begin
          serial = new_request(OP_RESERVED, 0, 0, 0, 8'(rng.next()), 48'(rng.next()), 0);
        end else begin
          logic [15:0] asid;
          asid = 16'(rng.range(1, 3));
          serial = new_request(OP_TRANSLATE, page.vmid, asid, page.vpn, 0, 0, 1);
        end
        send_queue[port].push_back(serial);
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // clock, edge process and watchdog

  longint edge_limit;
  int quiet_limit;

  function automatic void watchdog();
    if (live.size() == 0) last_progress = now;
    if (now - last_progress > quiet_limit) begin
      int shown;
      fail($sformatf("watchdog: no response for %0d cycles with %0d requests outstanding", quiet_limit, live.size()));
      shown = 0;
      foreach (live[serial]) begin
        if (shown < 8) $display("  outstanding %s", request_text(serial));
        shown++;
      end
      run_over = 1;
    end
    if (shootdown_pending >= 0 && now - shootdowns[shootdown_pending].taken > quiet_limit) begin
      fail($sformatf("watchdog: shootdown taken at edge %0d not acknowledged", shootdowns[shootdown_pending].taken));
      run_over = 1;
    end
    if (now > edge_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", edge_limit));
      run_over = 1;
    end
    if (error_count > 400) run_over = 1;
  endfunction

  initial begin
    clk_mem = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_mem = ~clk_mem;
  end

  always @(posedge clk_mem) begin
    now = now + 1;
    if (rst_mem_n !== 1'b1) reset_edge();
    else begin
      if (in_reset) begin
        in_reset = 0;
        reset_end = now;
        if (reset_edges < 4) fail($sformatf("bench: reset held for %0d cycles, fewer than 4", reset_edges));
        if (trace) $display("trace %0d: reset sampled high after %0d cycles", now, reset_edges);
      end
      sample();
    end
    drive();
    watchdog();
    if (run_over) report();

    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] <= next_req_valid[p];
      req_data[p] <= next_req_data[p];
      rsp_credit[p] <= next_rsp_credit[p];
    end
    for (int s = 0; s < SLICES; s++) begin
      l2_req_credit[s] <= next_l2_credit[s];
      reply_valid[s] <= next_reply_valid[s];
      reply_stray[s] <= next_reply_stray[s];
      l2_rsp_tag[s] <= next_reply_tag[s];
      l2_rsp_data[s] <= next_reply_data[s];
    end
    sd_req_valid <= next_sd_valid;
    sd_req_data <= next_sd_data;
    rst_mem_n <= next_rst_n;
  end

  // ---------------------------------------------------------------------------
  // script helpers, called between edges

  task automatic cycles(int count);
    repeat (count) @(negedge clk_mem);
  endtask

  function automatic int translate(int port, logic [3:0] vmid, logic [15:0] asid, logic [35:0] vpn, bit resend = 1);
    int serial;
    serial = new_request(OP_TRANSLATE, vmid, asid, vpn, 0, 0, resend);
    send_queue[port].push_back(serial);
    return serial;
  endfunction

  function automatic int config_write(int port, logic [7:0] address, logic [47:0] data);
    int serial;
    serial = new_request(OP_CFG_WRITE, 0, 0, 0, address, data, 0);
    send_queue[port].push_back(serial);
    return serial;
  endfunction

  function automatic int config_read(int port, logic [7:0] address);
    int serial;
    serial = new_request(OP_CFG_READ, 0, 0, 0, address, 0, 0);
    send_queue[port].push_back(serial);
    return serial;
  endfunction

  function automatic int reserved_opcode(int port, logic [61:0] body);
    int serial;
    serial = new_request(OP_RESERVED, 0, 0, 0, body[55:48], body[47:0], 0);
    send_queue[port].push_back(serial);
    return serial;
  endfunction

  function automatic void expect_outcome(int serial, outcome_t value);
    requests[serial].strict = 1;
    requests[serial].expected = value;
  endfunction

  function automatic outcome_t result(int serial);
    return {requests[serial].status, requests[serial].payload};
  endfunction

  function automatic int shootdown(logic [1:0] kind, logic [3:0] vmid, logic [15:0] asid, logic [35:0] vpn);
    shootdown_t s;
    s.kind = kind;
    s.vmid = vmid;
    s.asid = asid;
    s.vpn = vpn;
    s.offered = NEVER;
    s.taken = NEVER;
    s.acked = NEVER;
    s.cancelled = 0;
    shootdowns.push_back(s);
    shootdown_queue.push_back(shootdowns.size() - 1);
    return shootdowns.size() - 1;
  endfunction

  task automatic wait_done(int serial);
    while (!requests[serial].done && !run_over) @(negedge clk_mem);
  endtask

  task automatic wait_taken(int index);
    while (shootdowns[index].taken == NEVER && !shootdowns[index].cancelled && !run_over) @(negedge clk_mem);
  endtask

  task automatic wait_acked(int index);
    while (shootdowns[index].acked == NEVER && !shootdowns[index].cancelled && !run_over) @(negedge clk_mem);
  endtask

  function automatic bit bench_idle();
    if (live.size() > 0 || shootdown_queue.size() > 0 || shootdown_offered >= 0 || shootdown_pending >= 0) return 0;
    for (int p = 0; p < PORTS; p++) if (send_queue[p].size() > 0) return 0;
    for (int s = 0; s < SLICES; s++) if (l2_queue[s].size() > 0 || l2_pool[s].size() > 0) return 0;
    return 1;
  endfunction

  task automatic wait_read(longint address, int limit);
    repeat (limit) begin
      if (read_waiting(address) || run_over) break;
      @(negedge clk_mem);
    end
  endtask

  task automatic wait_idle();
    while (!bench_idle() && !run_over) @(negedge clk_mem);
    cycles(4);
  endtask

  // returns between the last edge that samples the reset low and the first one
  // that samples it high
  task automatic apply_reset(int length);
    reset_cycles_left = length;
    while (!in_reset && !run_over) @(negedge clk_mem);
    while ((reset_cycles_left > 0 || rst_mem_n !== 1'b1) && !run_over) @(negedge clk_mem);
  endtask

  task automatic check(bit condition, string text);
    if (!condition) fail(text);
  endtask

  function automatic void set_latency(int low, int high);
    l2_latency_min = low;
    l2_latency_max = high;
  endfunction

  function automatic void set_response_delay(int low, int high);
    for (int p = 0; p < PORTS; p++) begin
      response_delay_min[p] = low;
      response_delay_max[p] = high;
    end
  endfunction

  function automatic void stop_generators();
    for (int p = 0; p < PORTS; p++) generator[p] = 0;
  endfunction

  // a page of a VMID in a given slice, away from every page used so far
  function automatic logic [35:0] fresh_vpn(int slice, logic [35:0] region);
    logic [35:0] vpn;
    for (int k = 0; k < 1000; k++) begin
      vpn = region | 36'(rng.below(1 << 18));
      if (slice < 0 || int'(home_slice(vpn)) == slice) begin
        bit used;
        used = 0;
        foreach (pages[i]) if (pages[i].vpn == vpn) used = 1;
        if (!used) return vpn;
      end
    end
    return vpn;
  endfunction

  function automatic bit page_known(logic [3:0] vmid, logic [35:0] vpn);
    foreach (pages[i]) if (pages[i].vmid == vmid && pages[i].vpn == vpn) return 1;
    return 0;
  endfunction

  function automatic int add_page(logic [3:0] vmid, logic [35:0] vpn);
    page_t page;
    page.vmid = vmid;
    page.vpn = vpn;
    pages.push_back(page);
    return pages.size() - 1;
  endfunction

  // table bases of every VMID but 0, whose root stays at PPN 0 as after reset
  task automatic program_roots(int port);
    int serial;
    for (int v = 1; v < 16; v++) serial = config_write(port, 8'(16 + v), 48'(root_table[v]));
    wait_done(serial);
  endtask

  task automatic start_run();
    apply_reset(4);
    cycles(2);
    if (probe_wanted && !probe_present) fail("bench: +lookup_probe given, but this build has no lookup probe");
    program_roots(0);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // runs

  function automatic int count_status(int serials [$], logic [2:0] status, int cause = -1);
    int count;
    count = 0;
    foreach (serials[i])
      if (requests[serials[i]].done && !requests[serials[i]].cancelled && requests[serials[i]].status == status &&
          (cause < 0 || requests[serials[i]].payload == 48'(cause)))
        count++;
    return count;
  endfunction

  task automatic wait_all(int serials [$]);
    foreach (serials[i]) wait_done(serials[i]);
  endtask

  function automatic longint edge_ns(longint edge_index);
    return longint'((real'(edge_index) - 0.5) * period_ns);
  endfunction

  // page k of a slice and set, two pages per set, none of them ever evicted
  function automatic logic [35:0] set_page(logic [35:0] region, int x, int j);
    return region | 36'(x << 6) | 36'(j * 37);
  endfunction

  // Waves of a few misses per slice keep the warm-up from retrying, and a page
  // that two fills of one set raced for is filled again by the next pass.
  task automatic warm_up(int indices [$], logic [15:0] asid);
    for (int pass = 0; pass < 3; pass++) begin
      int reads;
      reads = read_total;
      for (int first = 0; first < indices.size(); first += 48) begin
        int serials [$];
        for (int i = first; i < first + 48 && i < indices.size(); i++)
          serials.push_back(translate(i % PORTS, pages[indices[i]].vmid, asid, pages[indices[i]].vpn));
        wait_all(serials);
      end
      wait_idle();
      if (pass > 0 && read_total == reads) break;
    end
  endtask

  // ---------------------------------------------------------------------------
  // waited fills

  function automatic void probe_counts(ref int counts [SLICES][3]);
    for (int s = 0; s < SLICES; s++) begin
      counts[s][0] = probe_lookups[s];
      counts[s][1] = probe_fills[s];
      counts[s][2] = probe_waited[s];
    end
  endfunction

  function automatic void fill_figures(string part, int start_counts [SLICES][3], longint span);
    if (!probe_present) begin
      $display("note: %s: this build has no lookup probe, so waited fills were not counted", part);
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      int lookups;
      int fills;
      int waited;
      lookups = probe_lookups[s] - start_counts[s][0];
      fills = probe_fills[s] - start_counts[s][1];
      waited = probe_waited[s] - start_counts[s][2];
      $display("%s: slice %0d, %0d cycles: %0d lookups, %0d fills, %0d fills waited one cycle",
               part, s, span, lookups, fills, waited);
      $display("FIGURE %s_waited_fills_slice%0d %0d", part, s, waited);
      $display("FIGURE %s_waited_per_kcycle_slice%0d %0.1f", part, s, real'(waited) * 1000.0 / real'(span));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // workload: all-hit window with ports p and p+4 on slice p

  localparam int HIT_LATENCY = 8;

  task automatic run_workload();
    logic [35:0] region;
    int by_slice [SLICES][$];
    int everything [$];
    longint worst;
    int reads_before;
    int window;
    int counts [SLICES][3];
    longint warm_start;
    edge_limit = 40000;
    start_run();
    set_latency(4, 8);
    set_response_delay(0, 1);

    region = 36'h0_5a3c_0000;
    for (int x = 0; x < 1024; x++) begin
      for (int j = 0; j < 2; j++) begin
        logic [35:0] vpn;
        int index;
        vpn = set_page(region, x, j);
        index = add_page(1, vpn);
        map_page(1, vpn, random_ppn(), random_permissions(0));
        by_slice[home_slice(vpn)].push_back(index);
        everything.push_back(index);
      end
    end
    probe_counts(counts);
    warm_start = now;
    warm_up(everything, 16'h42);
    fill_figures("warm_up", counts, now - warm_start);
    cycles(20);

    // lone hits on an idle unit
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      int serial;
      int reads;
      reads = read_total;
      serial = translate(p, 1, 16'h42, pages[by_slice[p % SLICES][p * 7]].vpn);
      wait_done(serial);
      if (read_total != reads) $display("note: latency probe on port %0d missed in the lookup array", p);
      else check(requests[serial].answered - requests[serial].sent == HIT_LATENCY,
                 $sformatf("lone hit on port %0d answered after %0d cycles, expected exactly %0d",
                           p, requests[serial].answered - requests[serial].sent, HIT_LATENCY));
      if (requests[serial].answered - requests[serial].sent > worst) worst = requests[serial].answered - requests[serial].sent;
      cycles(20);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // sustained hits
    window = 4000;
    for (int p = 0; p < PORTS; p++) begin
      port_pool[p] = by_slice[p % SLICES];
      port_asid[p] = 16'h42;
      generator[p] = 1;
    end
    window_start = now + 100;
    window_end = window_start + window;
    reads_before = read_total;
    while (now < window_end && !run_over) @(negedge clk_mem);
    stop_generators();
    wait_idle();
    if (read_total != reads_before) $display("note: %0d L2 reads during the all-hit window", read_total - reads_before);
    $display("FIGURE lookups_per_kcycle %0d", window_translated * 1000 / window);
    $display("FIGURE window_start_ns %0d", edge_ns(window_start));
    $display("FIGURE window_end_ns %0d", edge_ns(window_end));
  endtask

  // ---------------------------------------------------------------------------
  // merges, retries and faults

  task automatic run_merge();
    logic [35:0] region;
    logic [35:0] vpn;
    longint leaf;
    longint leaves [$];
    int serials [$];
    int earlier;
    int served;
    int serial;
    edge_limit = 150000;
    start_run();
    set_latency(6, 12);
    region = 36'h0_2000_0000;

    // warm the upper levels of the region
    vpn = fresh_vpn(-1, region);
    void'(add_page(1, vpn));
    map_page(1, vpn, random_ppn(), random_permissions(0));
    serial = translate(0, 1, 1, vpn);
    wait_done(serial);

    // misses from every port onto one walk
    vpn = fresh_vpn(-1, region);
    void'(add_page(1, vpn));
    map_page(1, vpn, random_ppn(), random_permissions(0));
    leaf = entry_address(1, vpn, 3);
    earlier = reads_of(leaf);
    serials.delete();
    for (int p = 0; p < PORTS; p++) begin
      serials.push_back(translate(p, 1, 16'(p + 1), vpn));
      expect_outcome(serials[p], current_outcome(1, vpn));
    end
    wait_all(serials);
    check(reads_of(leaf) - earlier == 1, $sformatf("eight misses to one page read its leaf %0d times, expected one walk", reads_of(leaf) - earlier));
    wait_idle();

    // waiter slots full
    vpn = fresh_vpn(-1, region);
    void'(add_page(1, vpn));
    map_page(1, vpn, random_ppn(), random_permissions(0));
    leaf = entry_address(1, vpn, 3);
    hold(leaf);
    serials.delete();
    for (int k = 0; k < 12; k++) serials.push_back(translate(k % PORTS, 1, 16'h7, vpn, 0));
    cycles(80);
    release_hold(leaf);
    wait_all(serials);
    served = count_status(serials, ST_TRANSLATED);
    check(served == WAITER_SLOTS && count_status(serials, ST_RETRY, RETRY_WAITERS_FULL) == 12 - WAITER_SLOTS,
          $sformatf("12 misses to one held walk: %0d translated, %0d retried with cause 1; expected 8 and 4",
                    served, count_status(serials, ST_RETRY, RETRY_WAITERS_FULL)));
    wait_idle();

    // no free merge entry
    serials.delete();
    leaves.delete();
    for (int k = 0; k < 20; k++) begin
      vpn = fresh_vpn(0, region);
      void'(add_page(1, vpn));
      map_page(1, vpn, random_ppn(), random_permissions(0));
      leaves.push_back(entry_address(1, vpn, 3));
      hold(leaves[k]);
      serials.push_back(translate(k % PORTS, 1, 16'h7, vpn, 0));
    end
    cycles(100);
    foreach (leaves[k]) release_hold(leaves[k]);
    wait_all(serials);
    check(count_status(serials, ST_TRANSLATED) == MERGE_ENTRIES && count_status(serials, ST_RETRY, RETRY_TABLE_FULL) == 20 - MERGE_ENTRIES,
          $sformatf("20 misses to held walks in one slice: %0d translated, %0d retried with cause 2; expected %0d and %0d",
                    count_status(serials, ST_TRANSLATED), count_status(serials, ST_RETRY, RETRY_TABLE_FULL),
                    MERGE_ENTRIES, 20 - MERGE_ENTRIES));
    wait_idle();

    // entry marked no-fill by a shootdown
    begin
      int first;
      int second;
      int third;
      int index;
      vpn = fresh_vpn(-1, region);
      void'(add_page(1, vpn));
      map_page(1, vpn, random_ppn(), random_permissions(0));
      leaf = entry_address(1, vpn, 3);
      hold(leaf);
      first = translate(0, 1, 16'h3, vpn);
      cycles(40);
      check(read_waiting(leaf), "no-fill case: the walk did not reach its leaf read");
      remap_page(1, vpn, random_ppn(), random_permissions(0));
      index = shootdown(SD_PAGE, 1, 16'h9, vpn);
      wait_taken(index);
      cycles(12);
      second = translate(1, 1, 16'h3, vpn, 0);

      // A1 gives the miss its own entry, whose walk starts after sd_ack
      if (revision_a1) begin
        expect_outcome(second, current_outcome(1, vpn));
      end else begin
        expect_outcome(second, outcome(ST_RETRY, RETRY_NO_FILL));
        wait_done(second);
      end
      cycles(10);
      release_hold(leaf);
      wait_acked(index);
      wait_done(first);
      wait_done(second);
      third = translate(2, 1, 16'h3, vpn);
      expect_outcome(third, current_outcome(1, vpn));
      wait_done(third);
    end
    wait_idle();

    // A marked entry answers its eight waiters after the walk, so a miss on its
    // page can still be retried with cause 0 after sd_ack. Variant 1 withholds
    // the waiters' response credits to keep the entry answering for longer.
    begin
      int after_ack;
      after_ack = 0;
      for (int variant = 0; variant < 2; variant++) begin
        int waiters [$];
        int ninth;
        int late;
        int index;
        vpn = fresh_vpn(-1, region);
        void'(add_page(1, vpn));
        map_page(1, vpn, random_ppn(), random_permissions(0));
        leaf = entry_address(1, vpn, 3);
        hold(leaf);
        if (variant == 1) begin
          int reads [$];
          for (int p = 0; p < 4; p++) begin
            response_stall_until[p] = now + 400;
            for (int k = 0; k < RSP_CREDITS; k++) reads.push_back(config_read(p, 8'h00));
          end
          wait_all(reads);
        end
        waiters.delete();
        for (int k = 0; k < WAITER_SLOTS; k++) waiters.push_back(translate(k % 4, 1, 16'(k + 1), vpn, 0));
        wait_read(leaf, 200);
        cycles(10);
        check(read_waiting(leaf), "waiters after sd_ack: the walk did not reach its leaf read");
        ninth = translate(4, 1, 16'h9, vpn, 0);
        expect_outcome(ninth, outcome(ST_RETRY, RETRY_WAITERS_FULL));
        wait_done(ninth);
        remap_page(1, vpn, random_ppn(), random_permissions(0));
        index = shootdown(SD_PAGE, 1, 0, vpn);
        wait_taken(index);
        cycles(4);
        release_hold(leaf);
        wait_acked(index);
        late = translate(5, 1, 16'h3, vpn, 0);
        wait_done(late);
        if (requests[late].status == ST_RETRY) after_ack++;
        wait_all(waiters);
        check(count_status(waiters, ST_TRANSLATED) == WAITER_SLOTS,
              $sformatf("eight misses on one walk: %0d translated, expected all", count_status(waiters, ST_TRANSLATED)));
        serial = translate(6, 1, 16'h3, vpn);
        expect_outcome(serial, current_outcome(1, vpn));
        wait_done(serial);
        for (int p = 0; p < 4; p++) response_stall_until[p] = 0;
        wait_idle();
      end
      $display("merge: %0d of 2 misses sampled after sd_ack retried with cause 0", after_ack);
    end
    wait_idle();

    // faults at every level, then the same requests again: faults are not cached
    begin
      longint failing [$];
      int first_round [$];
      int level_of [$];
      for (int c = 0; c < 9; c++) begin
        longint table_ppn;
        int level;
        longint value;
        vpn = (36'(c + 1) << 27) | 36'(rng.below(1 << 27));
        void'(add_page(2, vpn));
        level = (c < 6) ? c / 2 : 3;
        table_ppn = table_at(2, vpn, level, 0);
        if (c < 6 && c % 2 == 0) value = (random_ppn() << 12) | 64'h3fa;
        else if (c < 6) value = (random_ppn() << 12) | 64'h3;
        else if (c == 6) value = (random_ppn() << 12) | 64'h3fe;
        else if (c == 7) value = (random_ppn() << 12) | 64'h1e9;
        else value = (random_ppn() << 12) | 64'h2ab;
        pt_init(pte_address(table_ppn, level, vpn), value);
        failing.push_back(pte_address(table_ppn, level, vpn));
        level_of.push_back(level);
        serial = translate(c % PORTS, 2, 16'h5, vpn);
        expect_outcome(serial, current_outcome(2, vpn));
        first_round.push_back(serial);
        if (c == 6) begin
          int extra;
          extra = translate((c + 3) % PORTS, 2, 16'h6, vpn);
          expect_outcome(extra, fault(3));
          first_round.push_back(extra);
        end
      end
      check(current_outcome(2, failing.size() > 0 ? pages[pages.size() - 3].vpn : 0) == fault(3), "bench: level-3 fault case not built");
      wait_all(first_round);
      wait_idle();
      for (int c = 0; c < 9; c++) begin
        vpn = pages[pages.size() - 9 + c].vpn;
        earlier = reads_of(failing[c]);
        serial = translate((c + 1) % PORTS, 2, 16'h5, vpn);
        expect_outcome(serial, current_outcome(2, vpn));
        wait_done(serial);
        if (c < 7) check(reads_of(failing[c]) == earlier + 1,
                         $sformatf("fault of level %0d repeated: PTE read %0d times, expected a new walk", level_of[c], reads_of(failing[c]) - earlier));
        else check(reads_of(failing[c]) == earlier, "translation repeated: expected a hit");
      end
    end
    wait_idle();

    // another ASID walks again on a private page and hits on a global one
    for (int global_page = 0; global_page < 2; global_page++) begin
      vpn = fresh_vpn(-1, region);
      void'(add_page(1, vpn));
      map_page(1, vpn, random_ppn(), random_permissions(global_page[0]));
      leaf = entry_address(1, vpn, 3);
      serial = translate(0, 1, 16'h7, vpn);
      wait_done(serial);
      cycles(10);
      earlier = reads_of(leaf);
      serial = translate(1, 1, 16'h9, vpn);
      expect_outcome(serial, current_outcome(1, vpn));
      wait_done(serial);
      if (global_page) check(reads_of(leaf) == earlier, "global page, other ASID: expected a hit");
      else check(reads_of(leaf) == earlier + 1, "private page, other ASID: expected a new walk");
    end
    wait_idle();

    // A second miss while the page's walk ends joins it or hits, on every
    // slice. Every other sweep holds a filler walk first, so that the page
    // takes the second merge entry.
    set_latency(8, 8);
    for (int trial = 0; trial < SLICES * 80; trial++) begin
      int pair [$];
      int filler;
      int gap;
      longint filler_leaf;
      gap = trial % 40;
      filler = -1;
      if ((trial / 40) % 2 == 1) begin
        int page;
        page = held_page(1, trial / 80, region);
        filler_leaf = page_leaf(page);
        filler = checked_translate(2, page, 16'h5);
        wait_read(filler_leaf, 300);
      end
      vpn = fresh_vpn(trial / 80, region);
      void'(add_page(1, vpn));
      map_page(1, vpn, random_ppn(), random_permissions(0));
      leaf = entry_address(1, vpn, 3);
      earlier = reads_of(leaf);
      pair.delete();
      pair.push_back(translate(0, 1, 16'h5, vpn));
      cycles(gap);
      pair.push_back(translate(4, 1, 16'h5, vpn));
      wait_all(pair);
      check(reads_of(leaf) == earlier + 1, $sformatf("second miss %0d cycles after the first: leaf read %0d times, expected once", gap, reads_of(leaf) - earlier));
      if (filler >= 0) begin
        release_hold(filler_leaf);
        wait_done(filler);
      end
    end

    // every walk slot, merge key and merge entry of each slice
    set_latency(4, 12);
    for (int s = 0; s < SLICES; s++) all_walks(s, 8);
    for (int s = 0; s < SLICES; s++) key_collisions(s);
    for (int s = 0; s < SLICES; s++) drain_races(s, MERGE_ENTRIES);
    entry_races(0, 2, 12);
    walks_free(36'h0_8c00_0000);

    // A1 retries with cause 0 only behind a written entry, which the revision run covers
    check((retries_by_cause[RETRY_NO_FILL] > 0 || revision_a1) && retries_by_cause[RETRY_WAITERS_FULL] > 0 &&
          retries_by_cause[RETRY_TABLE_FULL] > 0,
          "not every retry cause was seen");
  endtask

  // ---------------------------------------------------------------------------
  // walk slots, merge keys and merge entries, slice by slice

  function automatic void shuffle(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rng.below(i + 1);
      swap = items[i];
      items[i] = items[j];
      items[j] = swap;
    end
  endfunction

  function automatic int reads_outstanding(int slice);
    return l2_queue[slice].size() + l2_pool[slice].size();
  endfunction

  function automatic int leaves_waiting(longint leaves [$]);
    int count;
    count = 0;
    foreach (leaves[i]) if (read_waiting(leaves[i])) count++;
    return count;
  endfunction

  task automatic wait_leaves(longint leaves [$], int count, int limit);
    repeat (limit) begin
      if (leaves_waiting(leaves) >= count || run_over) break;
      @(negedge clk_mem);
    end
  endtask

  // a fresh mapped page of a slice, with its leaf read held
  function automatic int held_page(logic [3:0] vmid, int slice, logic [35:0] region);
    logic [35:0] vpn;
    int index;
    vpn = fresh_vpn(slice, region);
    index = add_page(vmid, vpn);
    map_page(vmid, vpn, random_ppn(), random_permissions(rng.chance(10)));
    hold(page_leaf(index));
    return index;
  endfunction

  function automatic longint page_leaf(int index);
    return entry_address(pages[index].vmid, pages[index].vpn, 3);
  endfunction

  function automatic int checked_translate(int port, int page, logic [15:0] asid, bit resend = 1);
    int serial;
    serial = translate(port, pages[page].vmid, asid, pages[page].vpn, resend);
    expect_outcome(serial, current_outcome(pages[page].vmid, pages[page].vpn));
    return serial;
  endfunction

  // A walk that was never given back stays busy for good, so at the end of a
  // run eight held misses on every slice must each get a walk of their own.
  task automatic walks_free(logic [35:0] region);
    int held [$];
    longint leaves [$];
    int serials [$];
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < WALKS; k++) begin
        held.push_back(held_page(4'(1 + k), s, region));
        leaves.push_back(page_leaf(held[held.size() - 1]));
        serials.push_back(checked_translate((s + k) % PORTS, held[held.size() - 1], 16'h33));
      end
    wait_leaves(leaves, leaves.size(), 600);
    cycles(4);
    for (int s = 0; s < SLICES; s++)
      check(reads_outstanding(s) == WALKS,
            $sformatf("slice %0d: %0d L2 reads outstanding with eight walks held at the end of the run, expected 8",
                      s, reads_outstanding(s)));
    foreach (leaves[i]) release_hold(leaves[i]);
    wait_all(serials);
    wait_idle();
  endtask

  // the eight VMIDs with bit round % 4 set, then clear from round 4 on
  function automatic void round_vmids(int round, ref int vmids [$]);
    vmids.delete();
    for (int v = 0; v < 16; v++) if (v[round % 4] == ((round / 4) % 2 == 0)) vmids.push_back(v);
    shuffle(vmids);
  endfunction

  // Every walk of the slice is held at its leaf read, and each answered miss is
  // replaced at once by a page of the next round. A round uses the eight VMIDs
  // that have one bit set, or clear, so once all eight walks hold pages of one
  // round, every walk has started with that VMID bit at that value.
  task automatic all_walks(int slice, int rounds);
    logic [35:0] region;
    int page_of [8];
    int serial_of [8];
    longint leaf_of [8];
    int vmids [$];
    region = 36'h0_a000_0000 | (36'(slice) << 24);

    for (int round = 0; round < rounds; round++) begin
      longint leaves [$];
      int order [$];
      int index;
      leaves.delete();
      order.delete();

      if (round == 0) begin
        round_vmids(0, vmids);
        for (int k = 0; k < WALKS; k++) begin
          page_of[k] = held_page(4'(vmids[k]), slice, region);
          leaf_of[k] = page_leaf(page_of[k]);
          serial_of[k] = checked_translate(k, page_of[k], 16'(k + 1));
        end
      end

      for (int k = 0; k < WALKS; k++) leaves.push_back(leaf_of[k]);
      wait_leaves(leaves, WALKS, 600);
      check(leaves_waiting(leaves) == WALKS,
            $sformatf("slice %0d round %0d: %0d of 8 walks reached their leaf read", slice, round, leaves_waiting(leaves)));
      cycles(4);
      check(reads_outstanding(slice) == WALKS,
            $sformatf("slice %0d round %0d: %0d L2 reads outstanding with eight walks held, expected 8",
                      slice, round, reads_outstanding(slice)));

      // a shootdown taken now must wait for all eight walks
      index = -1;
      if (round % 2 == 1) begin
        index = shootdown(SD_PAGE, pages[page_of[0]].vmid, 0, pages[page_of[0]].vpn ^ 36'h100);
        wait_taken(index);
        cycles(rng.range(2, 30));
        check(shootdowns[index].acked == NEVER,
              $sformatf("slice %0d: sd_ack with eight walks held that were in progress when the shootdown was taken", slice));
      end

      // release one to three at a time
      round_vmids(round + 1, vmids);
      for (int k = 0; k < WALKS; k++) order.push_back(k);
      shuffle(order);
      while (order.size() > 0 && !run_over) begin
        int group [$];
        int size;
        group.delete();
        size = rng.range(1, 3);
        for (int g = 0; g < size && order.size() > 0; g++) group.push_back(order.pop_front());
        foreach (group[g]) begin
          release_hold(leaf_of[group[g]]);
          if (rng.chance(30)) cycles(rng.range(1, 4));
        end
        foreach (group[g]) wait_done(serial_of[group[g]]);
        if (round + 1 < rounds)
          foreach (group[g]) begin
            int k;
            k = group[g];
            page_of[k] = held_page(4'(vmids[k]), slice, region);
            leaf_of[k] = page_leaf(page_of[k]);
            serial_of[k] = checked_translate(k, page_of[k], 16'(k + 1));
          end
      end
      if (index >= 0) wait_acked(index);
    end
    wait_idle();
  endtask

  // Sixteen held misses fill the merge table of a slice. The same VPN in another
  // VMID, and a VPN one bit away in the same VMID, have no entry and must be
  // retried with cause 2 whichever entry holds the near key.
  task automatic key_collisions(int slice);
    logic [35:0] region;
    logic [3:0] vmid;
    int flip_bits [$];
    int firsts [$];
    int probes [$];
    longint leaves [$];
    int page_of [MERGE_ENTRIES];
    region = 36'h0_b000_0000 | (36'(slice) << 24);
    vmid = 4'(rng.below(16));
    for (int b = 0; b < 36; b++) if (!(b == 6 || b == 7 || b == 18 || b == 19 || b == 30 || b == 31)) flip_bits.push_back(b);

    for (int k = 0; k < MERGE_ENTRIES; k++) begin
      longint leaf;
      page_of[k] = held_page(vmid, slice, region);
      leaf = page_leaf(page_of[k]);
      leaves.push_back(leaf);
      firsts.push_back(checked_translate(k % PORTS, page_of[k], 16'h11));
    end
    wait_leaves(leaves, WALKS, 600);
    cycles(30);

    for (int k = 0; k < MERGE_ENTRIES; k++) begin
      int serial;
      logic [35:0] vpn;
      vpn = pages[page_of[k]].vpn;
      serial = translate((k + 1) % PORTS, vmid ^ 4'(1 << (k % 4)), 16'h11, vpn, 0);
      expect_outcome(serial, outcome(ST_RETRY, RETRY_TABLE_FULL));
      probes.push_back(serial);
      serial = translate((k + 2) % PORTS, vmid, 16'h11, vpn ^ (36'h1 << flip_bits[rng.below(flip_bits.size())]), 0);
      expect_outcome(serial, outcome(ST_RETRY, RETRY_TABLE_FULL));
      probes.push_back(serial);
    end
    wait_all(probes);
    foreach (leaves[k]) release_hold(leaves[k]);
    wait_all(firsts);
    wait_idle();
  endtask

  // A page's walk ends while duplicates arrive in every cycle from four ports,
  // some of whose response credits are withheld, so misses keep joining the
  // entry while it completes and drains. Fillers held ahead of the page move
  // it to another merge entry in each round.
  task automatic drain_races(int slice, int rounds);
    logic [35:0] region;
    region = 36'h0_c000_0000 | (36'(slice) << 24);
    for (int round = 0; round < rounds; round++) begin
      logic [3:0] vmid;
      longint leaves [$];
      longint leaf;
      int fillers [$];
      int page;
      int first;
      int ports [$];
      leaves.delete();
      fillers.delete();
      ports.delete();
      vmid = 4'(rng.below(16));

      for (int k = 0; k < round % MERGE_ENTRIES; k++) begin
        page = held_page(vmid, slice, region);
        leaf = page_leaf(page);
        leaves.push_back(leaf);
        fillers.push_back(checked_translate(k % PORTS, page, 16'h31));
      end
      wait_leaves(leaves, (leaves.size() < WALKS) ? leaves.size() : WALKS, 600);
      cycles(12);
      page = held_page(vmid, slice, region);
      leaf = page_leaf(page);
      first = checked_translate(round % PORTS, page, 16'h32);
      if (fillers.size() < WALKS) wait_read(leaf, 300);
      else cycles(20);

      for (int p = 0; p < PORTS; p++) ports.push_back(p);
      shuffle(ports);
      for (int i = 0; i < 4; i++) begin
        port_pool[ports[i]].delete();
        port_pool[ports[i]].push_back(page);
        port_asid[ports[i]] = 16'h32;
        generator[ports[i]] = 1;
        if (rng.chance(50)) response_stall_until[ports[i]] = now + rng.range(4, 60);
      end
      foreach (leaves[k]) release_hold(leaves[k]);
      cycles(rng.range(0, 12));
      release_hold(leaf);
      wait_done(first);
      cycles(rng.range(4, 40));
      stop_generators();
      wait_all(fillers);
      wait_idle();
      check(reads_of(leaf) == 1,
            $sformatf("slice %0d round %0d: duplicates across the end of a walk read its leaf %0d times, expected once",
                      slice, round, reads_of(leaf)));
    end
  endtask

  // a fresh page of a slice whose leaf entry is invalid, so that it misses
  // and walks on every request
  function automatic int faulting_page(logic [3:0] vmid, int slice, logic [35:0] region);
    int index;
    longint table_ppn;
    index = add_page(vmid, fresh_vpn(slice, region));
    table_ppn = table_at(vmid, pages[index].vpn, 3, 0);
    pt_init(pte_address(table_ppn, 3, pages[index].vpn), (random_ppn() << 12) | 64'h3fe);
    return index;
  endfunction

  // A lone miss whose walk ends while a second miss to its page is between the
  // lookup and the merge stage, for every merge entry of a slice and every
  // offset of the second miss around the fill. The entry has a single waiter,
  // so it drains at once, and the late miss must still join it or hit. Held
  // faulting walks fill the entries below, since faults never stay cached. In
  // the second sweep of each entry two other ports send hits to the slice
  // meanwhile.
  task automatic entry_races(int slice, int first_offset, int last_offset);
    logic [35:0] region;
    int fillers [$];
    int warm [$];
    region = 36'h0_1c00_0000 | (36'(slice) << 24);
    for (int k = 0; k < MERGE_ENTRIES - 1; k++) fillers.push_back(faulting_page(4'(1 + k % 15), slice, region));
    for (int k = 0; k < 8; k++) begin
      warm.push_back(add_page(1, fresh_vpn(slice, region)));
      map_page(1, pages[warm[k]].vpn, random_ppn(), random_permissions(0));
    end
    warm_up(warm, 16'h53);
    set_latency(8, 8);

    for (int sweep = 0; sweep < 2 * MERGE_ENTRIES; sweep++) begin
      int entry;
      entry = sweep / 2;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        longint leaves [$];
        int ahead [$];
        int page;
        longint leaf;
        int first;
        int late;
        leaves.delete();
        ahead.delete();
        for (int k = 0; k < entry; k++) begin
          leaves.push_back(page_leaf(fillers[k]));
          hold(leaves[k]);
          ahead.push_back(checked_translate(k % 2, fillers[k], 16'h51));
        end
        wait_leaves(leaves, (entry < WALKS) ? entry : WALKS, 600);
        cycles(6);
        page = held_page(4'(rng.below(16)), slice, region);
        leaf = page_leaf(page);
        first = checked_translate(4 + offset % 2, page, 16'h52);
        cycles(6);
        foreach (leaves[k]) release_hold(leaves[k]);
        wait_all(ahead);
        wait_read(leaf, 600);
        cycles(12);

        if (sweep % 2 == 1)
          for (int p = 2; p < 4; p++) begin
            port_pool[p] = warm;
            port_asid[p] = 16'h53;
            generator[p] = 1;
          end
        release_hold(leaf);
        cycles(offset);
        late = checked_translate(6 + offset % 2, page, 16'h52);
        wait_done(first);
        wait_done(late);
        stop_generators();
        check(reads_of(leaf) == 1,
              $sformatf("slice %0d merge entry %0d: a miss %0d cycles after the walk's last read was let go read the leaf %0d times, expected once",
                        slice, entry, offset, reads_of(leaf)));
        wait_idle();
      end
    end
  endtask

  // A lone miss on a faulting page, then a second miss to the page sent one
  // more cycle later in each round after the walk's last read is let go, so
  // that it reaches the merge table around the cycle in which the entry answers
  // its single waiter and is freed. Faults are not cached, so the second miss
  // joins the entry or walks again, and either way both must get the fault.
  task automatic fault_races(int slice, int offsets);
    logic [35:0] region;
    region = 36'h0_1e00_0000 | (36'(slice) << 24);
    for (int offset = 0; offset < offsets; offset++) begin
      int page;
      longint leaf;
      int first;
      int late;
      page = faulting_page(4'(1 + offset % 15), slice, region);
      leaf = page_leaf(page);
      hold(leaf);
      first = checked_translate(slice, page, 16'h57);
      wait_read(leaf, 600);
      cycles(12);
      release_hold(leaf);
      cycles(offset);
      late = checked_translate(slice + 4, page, 16'h57);
      wait_done(first);
      wait_done(late);
      cycles(20);
    end
  endtask

  // A page shootdown taken while a miss for every merge entry of a slice is held marks only
  // the entry of its own page. A miss on that page is retried with cause 0, a
  // miss on another held page joins its entry, and sd_ack waits for the held
  // walks. Every fourth round shoots down a page one bit away instead.
  task automatic mark_entries(int slice, int rounds);
    logic [35:0] region;
    region = 36'h0_d000_0000 | (36'(slice) << 24);
    for (int round = 0; round < rounds; round++) begin
      logic [3:0] vmid;
      longint leaves [$];
      int firsts [$];
      int page_of [MERGE_ENTRIES];
      int order [$];
      int walking [$];
      int last;
      int target;
      int index;
      int probe;
      logic [35:0] shot;
      logic [3:0] shot_vmid;
      leaves.delete();
      firsts.delete();
      order.delete();
      walking.delete();
      vmid = 4'(rng.below(16));
      for (int k = 0; k < MERGE_ENTRIES; k++) begin
        longint leaf;
        page_of[k] = held_page(vmid, slice, region);
        leaf = page_leaf(page_of[k]);
        leaves.push_back(leaf);
        firsts.push_back(checked_translate(k % PORTS, page_of[k], 16'h21));
      end
      wait_leaves(leaves, WALKS, 600);
      cycles(30);

      target = round % MERGE_ENTRIES;
      shot = pages[page_of[target]].vpn;
      shot_vmid = vmid;
      if (round % 4 == 3) begin
        if (round % 8 == 3) shot_vmid = vmid ^ 4'(1 << rng.below(4));
        else shot = shot ^ (36'h1 << rng.range(8, 35));
      end
      index = shootdown(SD_PAGE, shot_vmid, 16'h21, shot);
      wait_taken(index);
      cycles(4);
      probe = translate((target + 3) % PORTS, vmid, 16'h21, pages[page_of[target]].vpn, 0);
      if (round % 4 == 3) begin
        expect_outcome(probe, current_outcome(vmid, pages[page_of[target]].vpn));
        firsts.push_back(probe);
      end else begin
        expect_outcome(probe, outcome(ST_RETRY, revision_a1 ? RETRY_TABLE_FULL : RETRY_NO_FILL));
        wait_done(probe);
        firsts.push_back(checked_translate((target + 5) % PORTS, page_of[(target + 1) % MERGE_ENTRIES], 16'h22, 0));
      end
      cycles(rng.range(10, 40));
      check(shootdowns[index].acked == NEVER,
            $sformatf("slice %0d: sd_ack while walks in progress when the shootdown was taken are held", slice));

      // one walk in progress at the take, a different one each round, is released last
      foreach (leaves[k]) if (read_waiting(leaves[k])) walking.push_back(k);
      last = walking[round % walking.size()];
      for (int k = 0; k < MERGE_ENTRIES; k++) if (k != last) order.push_back(k);
      shuffle(order);
      foreach (order[k]) begin
        release_hold(leaves[order[k]]);
        if (rng.chance(20)) cycles(rng.range(1, 6));
      end
      cycles(rng.range(20, 40));
      check(shootdowns[index].acked == NEVER,
            $sformatf("slice %0d: sd_ack before the last walk in progress at the take has ended", slice));
      release_hold(leaves[last]);
      wait_acked(index);
      wait_all(firsts);
      wait_idle();
    end
  endtask

  // Five pages of one lookup set are filled in turn, the first four touched
  // again in a random order before the fifth, and the last one touched must
  // still hit after the fifth fill, as under any pseudo-LRU. The sets of every
  // slice run side by side, one step at a time.
  task automatic recent_survives(int sets_per_slice);
    int group [$];
    int touch [$];
    int wave [$];
    int earlier_reads [$];
    int groups;
    bit used [SLICES][SETS];
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < sets_per_slice; k++) begin
        logic [35:0] base;
        int set;
        int order [$];
        order.delete();
        do begin
          base = fresh_vpn(s, 36'h0_e000_0000);
          set = int'(set_index(base, 2));
        end while (used[s][set]);
        used[s][set] = 1;
        for (int i = 0; i < 5; i++) begin
          logic [35:0] vpn;
          vpn = base ^ (36'(i) << 8) ^ (36'(i) << 20);
          group.push_back(add_page(2, vpn));
          map_page(2, vpn, random_ppn(), random_permissions(0));
        end
        for (int i = 0; i < 4; i++) order.push_back(i);
        shuffle(order);
        foreach (order[i]) touch.push_back(order[i]);
      end
    end
    groups = group.size() / 5;

    // four fills, four touches, the fifth fill
    for (int step = 0; step < 9; step++) begin
      wave.delete();
      for (int g = 0; g < groups; g++) begin
        int member;
        if (step < 4) member = step;
        else if (step < 8) member = touch[4 * g + step - 4];
        else member = 4;
        wave.push_back(checked_translate(g % PORTS, group[5 * g + member], 16'h44));
      end
      wait_all(wave);
    end

    wave.delete();
    for (int g = 0; g < groups; g++) begin
      int page;
      page = group[5 * g + touch[4 * g + 3]];
      earlier_reads.push_back(reads_of(page_leaf(page)));
      wave.push_back(checked_translate(g % PORTS, page, 16'h44));
    end
    wait_all(wave);
    for (int g = 0; g < groups; g++) begin
      int page;
      page = group[5 * g + touch[4 * g + 3]];
      check(reads_of(page_leaf(page)) == earlier_reads[g],
            $sformatf("slice %0d set %0d: the most recently used page missed after one fill into its set",
                      home_slice(pages[page].vpn), set_index(pages[page].vpn, 2)));
    end
    wait_idle();
  endtask

  // Tree pseudo-LRU victims. Four pages fill a set first, so that every way
  // is valid whatever the set held, and then pages 0 to 3 are filled, each
  // hit once after its fill. A fill goes to the half not touched last, so
  // pages 0 and 2 then share one half of the tree and pages 1 and 3 the
  // other, whatever state the set started in. Two more hits and the fill of
  // a ninth page must evict exactly the page that the tree points to, and
  // the other three must still hit.
  task automatic tree_victims(int sets_per_variant);
    // hits before the last fill and the page they leave as victim
    int first_hit [4] = '{1, 3, 0, 2};
    int second_hit [4] = '{0, 0, 1, 1};
    int evicted [4] = '{3, 1, 2, 0};
    int group [$];
    int variant_of [$];
    int wave [$];
    int earlier [$];
    int groups;
    bit used [SLICES][SETS];
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < 4; v++) begin
        for (int k = 0; k < sets_per_variant; k++) begin
          logic [35:0] base;
          int set;
          bit clash;
          do begin
            base = fresh_vpn(s, 36'h0_8800_0000);
            set = int'(set_index(base, 3));
            clash = used[s][set];
            for (int i = 0; i < 9; i++) if (page_known(3, base ^ (36'(i) << 8) ^ (36'(i) << 20))) clash = 1;
          end while (clash);
          used[s][set] = 1;
          for (int i = 0; i < 9; i++) begin
            logic [35:0] vpn;
            vpn = base ^ (36'(i) << 8) ^ (36'(i) << 20);
            group.push_back(add_page(3, vpn));
            map_page(3, vpn, random_ppn(), random_permissions(0));
          end
          variant_of.push_back(v);
        end
      end
    end
    groups = variant_of.size();

    // four fills to make every way valid, then pages 0 to 3, each hit once
    for (int step = 0; step < 16; step++) begin
      wave.delete();
      earlier.delete();
      for (int g = 0; g < groups; g++) begin
        int page;
        page = group[9 * g + step / 2];
        earlier.push_back(reads_of(page_leaf(page)));
        wave.push_back(checked_translate(g % PORTS, page, 16'h46));
      end
      wait_all(wave);
      if (step % 2 == 1)
        for (int g = 0; g < groups; g++) begin
          int page;
          page = group[9 * g + step / 2];
          check(reads_of(page_leaf(page)) == earlier[g],
                $sformatf("slice %0d set %0d: a page missed right after its own fill",
                          home_slice(pages[page].vpn), set_index(pages[page].vpn, 3)));
        end
    end

    // two hits, then the ninth page
    for (int step = 0; step < 3; step++) begin
      wave.delete();
      earlier.delete();
      for (int g = 0; g < groups; g++) begin
        int member;
        int page;
        if (step == 0) member = 4 + first_hit[variant_of[g]];
        else if (step == 1) member = 4 + second_hit[variant_of[g]];
        else member = 8;
        page = group[9 * g + member];
        earlier.push_back(reads_of(page_leaf(page)));
        wave.push_back(checked_translate(g % PORTS, page, 16'h46));
      end
      wait_all(wave);
      if (step < 2)
        for (int g = 0; g < groups; g++) begin
          int page;
          page = group[9 * g + 4 + (step == 0 ? first_hit[variant_of[g]] : second_hit[variant_of[g]])];
          check(reads_of(page_leaf(page)) == earlier[g],
                $sformatf("slice %0d set %0d: page %0d of four missed before the last fill",
                          home_slice(pages[page].vpn), set_index(pages[page].vpn, 3),
                          step == 0 ? first_hit[variant_of[g]] : second_hit[variant_of[g]]));
        end
    end

    // the three kept pages hit, then the victim misses
    wave.delete();
    earlier.delete();
    for (int g = 0; g < groups; g++)
      for (int m = 0; m < 4; m++) begin
        int page;
        page = group[9 * g + 4 + m];
        earlier.push_back(reads_of(page_leaf(page)));
        if (m != evicted[variant_of[g]]) wave.push_back(checked_translate((g + m) % PORTS, page, 16'h46));
      end
    wait_all(wave);
    wave.delete();
    for (int g = 0; g < groups; g++)
      wave.push_back(checked_translate(g % PORTS, group[9 * g + 4 + evicted[variant_of[g]]], 16'h46));
    wait_all(wave);
    for (int g = 0; g < groups; g++)
      for (int m = 0; m < 4; m++) begin
        int page;
        int expected;
        page = group[9 * g + 4 + m];
        expected = earlier[4 * g + m] + (m == evicted[variant_of[g]] ? 1 : 0);
        check(reads_of(page_leaf(page)) == expected,
              $sformatf("slice %0d set %0d: after hits on pages %0d and %0d of four, the fill should evict page %0d, but page %0d %s",
                        home_slice(pages[page].vpn), set_index(pages[page].vpn, 3), first_hit[variant_of[g]],
                        second_hit[variant_of[g]], evicted[variant_of[g]], m,
                        (m == evicted[variant_of[g]]) ? "hit" : "missed"));
      end
    wait_idle();
  endtask

  // A page's walk ends while its eight waiters cannot be answered, because
  // their ports have spent every response credit, and misses to other pages
  // of the slice from ports 4 to 7 queue behind it. When the credits return,
  // those walks run through every slot while the waiters drain, and all eight
  // must get the page's own translation.
  task automatic walk_reuse(int slice, int rounds);
    logic [35:0] region;
    region = 36'h0_f000_0000 | (36'(slice) << 24);
    for (int round = 0; round < rounds; round++) begin
      int reads [$];
      int waiters [$];
      int others [$];
      int page;
      longint leaf;
      reads.delete();
      waiters.delete();
      others.delete();
      for (int p = 0; p < 4; p++) begin
        response_stall_until[p] = NEVER;
        for (int k = 0; k < RSP_CREDITS; k++) reads.push_back(config_read(p, 8'h00));
      end
      wait_all(reads);

      for (int k = 0; k < 24; k++) begin
        int other;
        other = add_page(4'(rng.below(16)), fresh_vpn(slice, region));
        map_page(pages[other].vmid, pages[other].vpn, random_ppn(), random_permissions(0));
        others.push_back(checked_translate(4 + k % 4, other, 16'h61));
        if (k == 4) begin
          cycles(rng.range(0, 30));
          page = held_page(4'(rng.below(16)), slice, region);
          leaf = page_leaf(page);
          for (int w = 0; w < WAITER_SLOTS; w++) waiters.push_back(checked_translate(w % 4, page, 16'(w + 1), 0));
          wait_read(leaf, 300);
          release_hold(leaf);
        end
      end
      cycles(rng.range(20, 80));
      for (int p = 0; p < 4; p++) response_stall_until[p] = 0;
      wait_all(others);
      wait_all(waiters);
      wait_idle();
    end
  endtask

  // Hits at one per cycle on a slice while two other ports are retried there in
  // every cycle, one on a page with eight waiters and one with no free entry.
  task automatic hits_and_retries(int slice, int hit_pool [$]);
    logic [35:0] region;
    longint leaves [$];
    int firsts [$];
    int crowded;
    int homeless;
    int port_crowded;
    int port_homeless;
    region = 36'h0_7e00_0000 | (36'(slice) << 20);
    for (int k = 0; k < MERGE_ENTRIES; k++) begin
      longint leaf;
      int page;
      page = held_page(1, slice, region);
      leaf = page_leaf(page);
      if (k == 0) crowded = page;
      leaves.push_back(leaf);
      firsts.push_back(checked_translate((slice + 1 + k) % 4, page, 16'h5));
    end
    wait_leaves(leaves, WALKS, 600);
    cycles(30);
    homeless = add_page(1, fresh_vpn(slice, region));
    map_page(1, pages[homeless].vpn, random_ppn(), random_permissions(0));

    port_crowded = (slice + 1) % 4;
    port_homeless = (slice + 2) % 4 + 4;
    port_pool[slice] = hit_pool;
    port_pool[slice + 4] = hit_pool;
    port_pool[port_crowded].delete();
    port_pool[port_crowded].push_back(crowded);
    port_pool[port_homeless].delete();
    port_pool[port_homeless].push_back(homeless);
    foreach (port_asid[p]) port_asid[p] = 16'h5;
    generator[slice] = 1;
    generator[slice + 4] = 1;
    generator[port_crowded] = 1;
    generator[port_homeless] = 1;
    cycles(200);
    foreach (leaves[k]) release_hold(leaves[k]);
    wait_all(firsts);
    cycles(20);
    stop_generators();
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // walk results held until the last waiter is answered

  function automatic int read_tag(longint address);
    for (int s = 0; s < SLICES; s++) begin
      foreach (l2_queue[s][i]) if (l2_queue[s][i].address == address) return l2_queue[s][i].tag;
      foreach (l2_pool[s][i]) if (l2_pool[s][i].address == address) return l2_pool[s][i].tag;
    end
    return -1;
  endfunction

  // Eight walks of a slice are started one at a time and held at their leaf
  // reads, and two more misses wait for a walk. Two of the held walks then
  // fault a cycle apart, first one for a page with a single waiter and then
  // the walk of the page under test, which has eight. The single waiter's
  // entry gives back its walk while the eight are still being answered, and
  // the waiting misses take the free walks at once. All eight must still get
  // the fault. Over the rounds the two pages take every ordered pair of start
  // positions, so where walks and merge entries are handed out lowest first,
  // the release of each of the first eight entries meets every walk.
  task automatic walk_results(int slice, int rounds [$]);
    logic [35:0] region;
    bit tags_seen [8];
    string tag_text;
    region = 36'h0_9000_0000 | (36'(slice) << 24);
    foreach (tags_seen[t]) tags_seen[t] = 0;

    foreach (rounds[r]) begin
      int page_of [WALKS];
      longint leaf_of [WALKS];
      int others [$];
      int waiters [$];
      int tested;
      int single;
      int tag;
      others.delete();
      waiters.delete();
      tested = rounds[r] / WALKS;
      single = rounds[r] % WALKS;

      // one walk at a time, each held at its leaf read
      for (int k = 0; k < WALKS; k++) begin
        if (k == tested || k == single) page_of[k] = faulting_page(4'(rng.range(1, 15)), slice, region);
        else page_of[k] = held_page(4'(rng.range(1, 15)), slice, region);
        leaf_of[k] = page_leaf(page_of[k]);
        hold(leaf_of[k]);
        if (k == tested) waiters.push_back(checked_translate(k, page_of[k], 16'h91, 0));
        else others.push_back(checked_translate(k, page_of[k], 16'h92, 0));
        wait_read(leaf_of[k], 300);
        check(read_waiting(leaf_of[k]),
              $sformatf("slice %0d round %0d: walk %0d of 8 did not reach its leaf read", slice, r, k));
      end
      cycles(4);
      check(reads_outstanding(slice) == WALKS,
            $sformatf("slice %0d round %0d: %0d L2 reads outstanding with eight walks held, expected 8",
                      slice, r, reads_outstanding(slice)));
      tag = read_tag(leaf_of[tested]);
      if (tag >= 0) tags_seen[tag] = 1;

      // seven more waiters, then two misses with no free walk
      for (int j = 1; j < WAITER_SLOTS; j++)
        waiters.push_back(checked_translate((tested + j) % PORTS, page_of[tested], 16'(16'h91 + j), 0));
      cycles(20);
      for (int j = 0; j < 2; j++) begin
        int other;
        other = add_page(4'(rng.range(1, 15)), fresh_vpn(slice, region));
        map_page(pages[other].vmid, pages[other].vpn, random_ppn(), random_permissions(0));
        others.push_back(checked_translate(j * 4 + 2, other, 16'h93, 0));
      end
      cycles(20);

      // the single waiter's walk ends first
      release_hold(leaf_of[single]);
      cycles(1);
      release_hold(leaf_of[tested]);
      wait_all(waiters);
      check(count_status(waiters, ST_FAULT) == WAITER_SLOTS,
            $sformatf("slice %0d round %0d: %0d of 8 waiters got the fault of their walk",
                      slice, r, count_status(waiters, ST_FAULT)));

      for (int k = 0; k < WALKS; k++) release_hold(leaf_of[k]);
      wait_all(others);
      cycles(10);
    end

    tag_text = "";
    foreach (tags_seen[t]) if (tags_seen[t]) tag_text = {tag_text, $sformatf(" %0d", t)};
    $display("drain: slice %0d, %0d rounds, the page under test held L2 tags%s", slice, rounds.size(), tag_text);
  endtask

  // The same check for the merge entries above the eighth, which a slice only
  // reaches while misses wait for a walk. Eight held walks and the misses
  // queued ahead of it put the page under test in the chosen entry. Held
  // walks are then let go one at a time, each taken by a waiting miss, and the
  // chosen walk is let go last. One more miss waits for a walk while the page
  // under test faults there with eight waiters, and all eight must get the
  // fault. Where entries and walks are handed out lowest first and the start
  // arbiter moves past the eighth entry, each round pairs one upper entry with
  // one walk.
  task automatic upper_entry_results(int slice, int rounds [$]);
    logic [35:0] region;
    bit tags_seen [8];
    string tag_text;
    region = 36'h0_9400_0000 | (36'(slice) << 24);
    foreach (tags_seen[t]) tags_seen[t] = 0;

    foreach (rounds[r]) begin
      int page_of [WALKS];
      longint leaf_of [WALKS];
      int ahead [$];
      longint queued [$];
      int order [$];
      int others [$];
      int waiters [$];
      int entry;
      int walk;
      int tested;
      int behind;
      int tag;
      ahead.delete();
      queued.delete();
      order.delete();
      others.delete();
      waiters.delete();
      entry = rounds[r] / WALKS;
      walk = rounds[r] % WALKS;

      // one walk at a time, each held at its leaf read
      for (int k = 0; k < WALKS; k++) begin
        page_of[k] = held_page(4'(rng.range(1, 15)), slice, region);
        leaf_of[k] = page_leaf(page_of[k]);
        others.push_back(checked_translate(k, page_of[k], 16'h94, 0));
        wait_read(leaf_of[k], 300);
        check(read_waiting(leaf_of[k]),
              $sformatf("slice %0d upper entry round %0d: walk %0d of 8 did not reach its leaf read", slice, r, k));
      end

      // Misses ahead of the page under test go through one port, so that they
      // take the entries in the order sent.
      for (int k = WALKS; k < entry; k++) begin
        ahead.push_back(held_page(4'(rng.range(1, 15)), slice, region));
        queued.push_back(page_leaf(ahead[ahead.size() - 1]));
        others.push_back(checked_translate(slice, ahead[ahead.size() - 1], 16'h95, 0));
      end
      tested = faulting_page(4'(rng.range(1, 15)), slice, region);
      queued.push_back(page_leaf(tested));
      hold(page_leaf(tested));
      waiters.push_back(checked_translate(slice, tested, 16'h96, 0));
      cycles(20);
      for (int j = 1; j < WAITER_SLOTS; j++)
        waiters.push_back(checked_translate((slice + j) % PORTS, tested, 16'(16'h96 + j), 0));
      cycles(20);

      // free walks one at a time, the chosen one last
      for (int k = 0; k < WALKS; k++) if (k != walk) order.push_back(k);
      shuffle(order);
      while (order.size() > ahead.size()) void'(order.pop_back());
      order.push_back(walk);
      foreach (order[i]) begin
        release_hold(leaf_of[order[i]]);
        wait_leaves(queued, i + 1, 600);
        check(leaves_waiting(queued) == i + 1,
              $sformatf("slice %0d upper entry round %0d: %0d of %0d waiting misses took a freed walk",
                        slice, r, leaves_waiting(queued), i + 1));
      end
      tag = read_tag(page_leaf(tested));
      if (tag >= 0) tags_seen[tag] = 1;

      // a miss that waits for a walk while the page under test faults
      behind = held_page(4'(rng.range(1, 15)), slice, region);
      others.push_back(checked_translate((slice + 4) % PORTS, behind, 16'h97, 0));
      cycles(20);
      release_hold(page_leaf(tested));
      wait_all(waiters);
      check(count_status(waiters, ST_FAULT) == WAITER_SLOTS,
            $sformatf("slice %0d upper entry %0d, walk tag %0d: %0d of 8 waiters got the fault of their walk",
                      slice, entry, tag, count_status(waiters, ST_FAULT)));

      for (int k = 0; k < WALKS; k++) release_hold(leaf_of[k]);
      foreach (queued[i]) release_hold(queued[i]);
      release_hold(page_leaf(behind));
      wait_all(others);
      cycles(10);
    end

    tag_text = "";
    foreach (tags_seen[t]) if (tags_seen[t]) tag_text = {tag_text, $sformatf(" %0d", t)};
    $display("drain: slice %0d, %0d upper entry rounds, the page under test held L2 tags%s", slice, rounds.size(), tag_text);
  endtask

  // Eight misses of a slice fault at level 0 or 1 and are held at their
  // failing reads, so that each of the eight walks serves one of them. Every
  // miss must get the level of its failing entry. Eight mapped pages then take
  // the same eight walks and must translate. Rounds 0 and 1 fail on an entry
  // without its valid bit, rounds 2 and 3 on a valid entry with its leaf bit.
  task automatic upper_level_faults(int slice);
    bit tags_seen [8];
    string tag_text;
    foreach (tags_seen[t]) tags_seen[t] = 0;

    for (int round = 0; round < 4; round++) begin
      logic [35:0] region;
      logic [35:0] mapped_region;
      int level;
      int page_of [WALKS];
      int tag_of [WALKS];
      longint failing [$];
      longint leaves [$];
      int faults [$];
      int translations [$];
      bit tag_used [8];
      int distinct;
      failing.delete();
      leaves.delete();
      faults.delete();
      translations.delete();
      foreach (tag_used[t]) tag_used[t] = 0;
      level = round % 2;
      region = 36'(64 + 4 * round + slice) << 27;
      mapped_region = 36'(96 + slice) << 27;

      // one faulting page per VMID, held at its failing entry
      for (int k = 0; k < WALKS; k++) begin
        longint table_ppn;
        longint value;
        page_of[k] = add_page(4'(k + 1), fresh_vpn(slice, region));
        table_ppn = table_at(pages[page_of[k]].vmid, pages[page_of[k]].vpn, level, 0);
        value = (random_ppn() << 12) | (longint'(random_permissions(0)) << 2) | ignored_bits();
        if (round < 2) value |= longint'(rng.below(2)) << 1;
        else value |= 64'h3;
        failing.push_back(pte_address(table_ppn, level, pages[page_of[k]].vpn));
        pt_init(failing[k], value);
        hold(failing[k]);
        check(current_outcome(pages[page_of[k]].vmid, pages[page_of[k]].vpn) == fault(level),
              $sformatf("bench: slice %0d round %0d, page %0d does not fault at level %0d", slice, round, k, level));
        faults.push_back(checked_translate((slice + k) % PORTS, page_of[k], 16'h98, 0));
      end

      wait_leaves(failing, WALKS, 600);
      cycles(4);
      check(reads_outstanding(slice) == WALKS,
            $sformatf("slice %0d level %0d faults: %0d L2 reads outstanding with eight walks held, expected 8",
                      slice, level, reads_outstanding(slice)));
      distinct = 0;
      for (int k = 0; k < WALKS; k++) begin
        tag_of[k] = read_tag(failing[k]);
        if (tag_of[k] >= 0 && !tag_used[tag_of[k]]) distinct++;
        if (tag_of[k] >= 0) tag_used[tag_of[k]] = 1;
        if (tag_of[k] >= 0) tags_seen[tag_of[k]] = 1;
      end
      check(distinct == WALKS,
            $sformatf("slice %0d level %0d faults: the eight failing reads carry %0d different tags, expected 8",
                      slice, level, distinct));

      foreach (failing[k]) release_hold(failing[k]);
      wait_all(faults);
      for (int k = 0; k < WALKS; k++)
        check(result(faults[k]) == fault(level),
              $sformatf("slice %0d walk tag %0d: a fault at level %0d was answered with %s",
                        slice, tag_of[k], level, outcome_text(result(faults[k]))));

      // the same eight walks, each with a mapped page
      for (int k = 0; k < WALKS; k++) begin
        int page;
        page = held_page(4'(k + 1), slice, mapped_region);
        leaves.push_back(page_leaf(page));
        translations.push_back(checked_translate((slice + k + 4) % PORTS, page, 16'h99, 0));
      end
      wait_leaves(leaves, WALKS, 600);
      cycles(4);
      check(reads_outstanding(slice) == WALKS,
            $sformatf("slice %0d after level %0d faults: %0d of 8 walks reached their leaf read",
                      slice, level, reads_outstanding(slice)));
      foreach (leaves[k]) release_hold(leaves[k]);
      wait_all(translations);
      cycles(10);
    end

    tag_text = "";
    foreach (tags_seen[t]) if (tags_seen[t]) tag_text = {tag_text, $sformatf(" %0d", t)};
    $display("drain: slice %0d, faults at levels 0 and 1 on L2 tags%s", slice, tag_text);
  endtask

  // The 56 ordered pairs of start positions are shared out over the slices,
  // which run side by side.
  task automatic run_drain();
    int rounds [SLICES][$];
    int count;
    edge_limit = 30000;
    start_run();
    set_latency(6, 6);
    count = 0;
    for (int tested = 0; tested < WALKS; tested++)
      for (int single = 0; single < WALKS; single++)
        if (single != tested) begin
          rounds[count % SLICES].push_back(tested * WALKS + single);
          count++;
        end
    fork
      walk_results(0, rounds[0]);
      walk_results(1, rounds[1]);
      walk_results(2, rounds[2]);
      walk_results(3, rounds[3]);
    join
    wait_idle();

    // late misses on a faulting page around the release of its entry
    set_latency(8, 8);
    fork
      fault_races(0, 24);
      fault_races(1, 24);
      fault_races(2, 24);
      fault_races(3, 24);
    join
    wait_idle();

    // upper merge entries, each with every walk
    set_latency(6, 6);
    foreach (rounds[s]) rounds[s].delete();
    count = 0;
    for (int entry = WALKS; entry < MERGE_ENTRIES; entry++)
      for (int walk = 0; walk < WALKS; walk++) begin
        rounds[count % SLICES].push_back(entry * WALKS + walk);
        count++;
      end
    fork
      upper_entry_results(0, rounds[0]);
      upper_entry_results(1, rounds[1]);
      upper_entry_results(2, rounds[2]);
      upper_entry_results(3, rounds[3]);
    join
    wait_idle();

    // faults at levels 0 and 1 on every walk
    fork
      upper_level_faults(0);
      upper_level_faults(1);
      upper_level_faults(2);
      upper_level_faults(3);
    join
    wait_idle();
    walks_free(36'h0_8c00_0000);
  endtask

  // ---------------------------------------------------------------------------
  // configuration registers, bounces and table bases

  function automatic longint home_map_with(int bucket, int unit, longint background);
    longint value;
    value = background;
    value &= ~(longint'(7) << (3 * (bucket % 16)));
    value |= longint'(unit) << (3 * (bucket % 16));
    return value;
  endfunction

  function automatic logic [35:0] vpn_in_bucket(logic [3:0] vmid, int bucket, logic [35:0] region);
    logic [35:0] vpn;
    for (int k = 0; k < 100000; k++) begin
      vpn = fresh_vpn(-1, region);
      if (int'(home_bucket(vpn, vmid)) == bucket) return vpn;
    end
    return vpn;
  endfunction

  task automatic run_config();
    int addresses [$];
    int serials [$];
    int serial;
    logic [35:0] region;
    logic [35:0] vpn;
    edge_limit = 30000;
    apply_reset(4);
    cycles(2);
    addresses = '{0, 1, 2, 3, 7, 8, 9, 10, 11, 12, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 64, 127, 128, 255};

    // reset values
    foreach (addresses[i]) begin
      serial = config_read(i % PORTS, 8'(addresses[i]));
      expect_outcome(serial, outcome(ST_CFG_DATA, (addresses[i] == 1) ? 48'd1 : 48'd0));
    end
    wait_idle();

    // write and read back on one port, bits outside each register set
    foreach (addresses[i]) begin
      logic [47:0] data;
      int port;
      port = i % PORTS;
      data = 48'(rng.next()) | 48'hf000_0000_0008;
      serial = config_write(port, 8'(addresses[i]), data);
      expect_outcome(serial, outcome(ST_CFG_ACK, 0));
      serial = config_read(port, 8'(addresses[i]));
      expect_outcome(serial, outcome(ST_CFG_DATA, 48'(longint'(data) & register_mask(addresses[i]))));
    end
    wait_idle();

    // two writes on one port take effect in order
    serial = config_write(3, 8'h09, 48'h1111_2222_3333);
    serial = config_write(3, 8'h09, 48'h4444_5555_6666);
    serial = config_read(3, 8'h09);
    expect_outcome(serial, outcome(ST_CFG_DATA, 48'h4444_5555_6666));
    wait_idle();

    // writes on two ports in one cycle: either order
    serial = config_write(4, 8'h0a, 48'h0123_4567_89ab);
    serial = config_write(5, 8'h0a, 48'h0ba9_8765_4321);
    wait_idle();
    serial = config_read(6, 8'h0a);
    wait_idle();

    // reserved opcode on every port
    for (int p = 0; p < PORTS; p++) begin
      serial = reserved_opcode(p, 62'(rng.next()));
      expect_outcome(serial, outcome(ST_ERROR, 0));
    end
    wait_idle();

    // back to a working map and roots
    serial = config_write(0, 8'h00, 0);
    serial = config_write(0, 8'h01, 1);
    for (int n = 0; n < 4; n++) serial = config_write(0, 8'(8 + n), 0);
    program_roots(0);
    wait_idle();

    // bounces on a stale home map
    region = 36'h0_3100_0000;
    begin
      logic [35:0] away;
      logic [35:0] here;
      logic [35:0] other;
      int bucket_away;
      int bucket_here;
      longint map_value;
      bucket_away = 21;
      bucket_here = 38;
      away = vpn_in_bucket(1, bucket_away, region);
      void'(add_page(1, away));
      map_page(1, away, random_ppn(), random_permissions(0));
      here = vpn_in_bucket(1, bucket_here, region);
      void'(add_page(1, here));
      map_page(1, here, random_ppn(), random_permissions(0));
      other = vpn_in_bucket(1, 5, region);
      void'(add_page(1, other));
      map_page(1, other, random_ppn(), random_permissions(0));

      serial = config_write(0, 8'h00, 3);
      for (int n = 0; n < 4; n++) begin
        map_value = 48'o3333_3333_3333_3333;
        if (bucket_away / 16 == n) map_value = home_map_with(bucket_away, 6, map_value);
        if (bucket_here / 16 == n) map_value = home_map_with(bucket_here, 0, map_value);
        serial = config_write(0, 8'(8 + n), 48'(map_value));
      end
      wait_done(serial);
      serials.delete();
      for (int p = 0; p < PORTS; p++) begin
        serial = translate(p, 1, 16'h1, away);
        expect_outcome(serial, outcome(ST_BOUNCE, 6));
        serials.push_back(serial);
        serial = translate(p, 1, 16'h1, here);
        expect_outcome(serial, outcome(ST_BOUNCE, 0));
        serials.push_back(serial);
        serial = translate(p, 1, 16'h1, other);
        expect_outcome(serial, current_outcome(1, other));
      end

      // In A1 a read reports only bounces already answered at the pins.
      wait_all(serials);
      serial = config_read(2, 8'h02);
      expect_outcome(serial, outcome(ST_CFG_DATA, revision_a1 ? 48'd1 : 48'd0));
      wait_idle();

      // unit number changed: the other buckets now bounce home to 3
      serial = config_write(1, 8'h00, 6);
      wait_done(serial);
      serial = translate(1, 1, 16'h1, away);
      expect_outcome(serial, current_outcome(1, away));
      serial = translate(1, 1, 16'h1, other);
      expect_outcome(serial, outcome(ST_BOUNCE, 3));
      wait_idle();

      // home-map write then translate on one port
      serial = config_write(1, 8'h00, 3);
      wait_done(serial);
      for (int round = 0; round < 2; round++) begin
        int write;
        map_value = 48'o3333_3333_3333_3333;
        if (round == 0) map_value = home_map_with(5, 5, map_value);
        write = config_write(2, 8'h08, 48'(map_value));
        serial = translate(2, 1, 16'h1, other);
        serial = translate(2, 1, 16'h1, other);
        wait_done(write);
        serial = translate(2, 1, 16'h1, other);
        expect_outcome(serial, (round == 0) ? outcome(ST_BOUNCE, 5) : current_outcome(1, other));
        wait_idle();
      end

      serial = config_write(0, 8'h00, 0);
      for (int n = 0; n < 4; n++) serial = config_write(0, 8'(8 + n), 0);
      wait_idle();
    end

    // Table-base writes. Until the VMID shootdown that follows is acknowledged,
    // any page of the VMID may come from the old or the new tables, and the
    // scoreboard takes both. After it, every page must walk the new tables.
    for (int variant = 0; variant < 2; variant++) begin
      logic [3:0] vmid;
      logic [35:0] first;
      logic [35:0] neighbour;
      logic [35:0] unseen;
      longint old_root;
      longint new_root;
      longint leaf;
      int walking;
      int index;
      vmid = 4'(3 + variant);
      region = 36'h0_4400_0000 | (36'(variant) << 24);
      first = fresh_vpn(-1, region);
      neighbour = first ^ 36'h1;
      unseen = first ^ 36'h2;
      void'(add_page(vmid, first));
      void'(add_page(vmid, neighbour));
      void'(add_page(vmid, unseen));
      map_page(vmid, first, random_ppn(), random_permissions(0));
      map_page(vmid, neighbour, random_ppn(), random_permissions(0));
      map_page(vmid, unseen, random_ppn(), random_permissions(0));
      leaf = entry_address(vmid, first, 3);

      // variant 0: the VMID's walk is over before the write
      // variant 1: the walk waits on its leaf read across the write
      walking = -1;
      if (variant == 0) begin
        serial = translate(0, vmid, 16'h1, first);
        expect_outcome(serial, current_outcome(vmid, first));
        wait_done(serial);
        wait_idle();
      end else begin
        hold(leaf);
        walking = translate(0, vmid, 16'h1, first);
        wait_read(leaf, 200);
        check(read_waiting(leaf), "table-base write: the walk did not reach its leaf read");
      end

      old_root = root_table[vmid];
      new_root = new_table();
      root_table[vmid] = new_root;
      map_page(vmid, first, random_ppn(), random_permissions(0));
      map_page(vmid, neighbour, random_ppn(), random_permissions(0));
      map_page(vmid, unseen, random_ppn(), random_permissions(0));
      serial = config_write(1, 8'(16 + vmid), 48'(new_root));
      wait_done(serial);
      serial = translate(1, vmid, 16'h1, neighbour);
      serial = translate(1, vmid, 16'h1, first);
      if (variant == 1) begin
        cycles(20);
        release_hold(leaf);
        wait_done(walking);
      end
      wait_idle();

      index = shootdown(SD_VMID, vmid, 0, 0);
      wait_acked(index);
      serial = translate(2, vmid, 16'h1, first);
      expect_outcome(serial, current_outcome(vmid, first));
      serial = translate(3, vmid, 16'h1, neighbour);
      expect_outcome(serial, current_outcome(vmid, neighbour));
      serial = translate(4, vmid, 16'h1, unseen);
      expect_outcome(serial, current_outcome(vmid, unseen));
      wait_idle();
      check(old_root != new_root, "bench: table base unchanged");
    end

    // page-walk cache disabled: every walk reads four levels
    begin
      logic [35:0] warm;
      longint addresses4 [4];
      int before4 [4];
      region = 36'h0_2000_0000;
      warm = fresh_vpn(-1, region);
      void'(add_page(1, warm));
      map_page(1, warm, random_ppn(), random_permissions(0));
      serial = translate(0, 1, 16'h1, warm);
      wait_done(serial);
      serial = config_write(0, 8'h01, 0);
      wait_done(serial);
      for (int round = 0; round < 2; round++) begin
        vpn = warm ^ 36'(round + 2);
        void'(add_page(1, vpn));
        map_page(1, vpn, random_ppn(), random_permissions(0));
        for (int l = 0; l < 4; l++) begin
          addresses4[l] = entry_address(1, vpn, l);
          before4[l] = reads_of(addresses4[l]);
        end
        serial = translate(3, 1, 16'h1, vpn);
        expect_outcome(serial, current_outcome(1, vpn));
        wait_done(serial);
        for (int l = 0; l < 4; l++)
          check(reads_of(addresses4[l]) == before4[l] + 1,
                $sformatf("page-walk cache disabled: level %0d read %0d times, expected once", l, reads_of(addresses4[l]) - before4[l]));
      end
      serial = config_write(0, 8'h01, 1);
      wait_idle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // shootdowns among traffic

  task automatic background(bit on);
    for (int p = 4; p < PORTS; p++) generator[p] = on ? 1 : 0;
  endtask

  task automatic run_shootdown();
    logic [35:0] region;
    logic [35:0] vpn;
    int pool [$];
    int checked [$];
    int serial;
    int index;
    longint leaf;
    edge_limit = 150000;
    start_run();
    set_latency(4, 16);

    // traffic on ports 4 to 7 over VMIDs 1 and 2
    region = 36'h0_6000_0000;
    for (int k = 0; k < 96; k++) begin
      logic [3:0] vmid;
      int index_page;
      vmid = 4'(1 + k % 2);
      vpn = fresh_vpn(-1, region);
      index_page = add_page(vmid, vpn);
      map_page(vmid, vpn, random_ppn(), random_permissions(k % 8 == 0));
      pool.push_back(index_page);
    end
    for (int p = 4; p < PORTS; p++) begin
      port_pool[p] = pool;
      port_asid[p] = 16'(p - 3);
    end
    background(1);
    cycles(300);

    // every kind, after a remap of the pages it covers
    for (int kind = 0; kind < 4; kind++) begin
      int victims [$];
      logic [3:0] vmid;
      logic [15:0] asid;
      vmid = 4'(1 + kind % 2);
      asid = 16'(1 + kind);
      foreach (pool[i]) if (pages[pool[i]].vmid == vmid && victims.size() < 4) victims.push_back(pool[i]);
      foreach (victims[i]) remap_page(vmid, pages[victims[i]].vpn, random_ppn(), random_permissions(0));
      index = shootdown(2'(kind), vmid, asid, pages[victims[0]].vpn);
      wait_acked(index);
      checked.delete();
      foreach (victims[i]) begin
        if (kind != SD_PAGE || i == 0) begin
          serial = translate(i % 4, vmid, asid, pages[victims[i]].vpn);
          expect_outcome(serial, current_outcome(vmid, pages[victims[i]].vpn));
          checked.push_back(serial);
        end
      end
      // A retried translate is sent again and can outlast the next kind's
      // remap of the same pages, after which its fixed answer is stale.
      foreach (checked[i]) wait_done(checked[i]);
      cycles(200);
    end

    // back to back
    begin
      int batch [$];
      batch.push_back(shootdown(SD_PAGE, 1, 0, pages[pool[0]].vpn));
      batch.push_back(shootdown(SD_ASID, 2, 16'h2, 0));
      batch.push_back(shootdown(SD_PAGE, 2, 0, pages[pool[1]].vpn));
      batch.push_back(shootdown(SD_VMID, 1, 0, 0));
      batch.push_back(shootdown(SD_PAGE, 1, 0, pages[pool[2]].vpn));
      foreach (batch[i]) wait_acked(batch[i]);
      for (int i = 1; i < batch.size(); i++)
        check(shootdowns[batch[i]].taken > shootdowns[batch[i - 1]].acked, "back-to-back shootdowns overlapped");
    end
    background(0);
    wait_idle();

    // page shootdown swept across the fill of the page's walk
    set_latency(6, 6);
    region = 36'h0_6400_0000;
    for (int offset = 0; offset < 48; offset++) begin
      int first;
      vpn = fresh_vpn(-1, region);
      void'(add_page(2, vpn));
      map_page(2, vpn, random_ppn(), random_permissions(0));
      first = translate(0, 2, 16'h4, vpn);
      cycles(offset);
      remap_page(2, vpn, random_ppn(), random_permissions(0));
      index = shootdown(SD_PAGE, 2, 0, vpn);
      wait_acked(index);
      serial = translate(1, 2, 16'h4, vpn);
      expect_outcome(serial, current_outcome(2, vpn));
      wait_done(first);
      wait_done(serial);
    end
    wait_idle();

    // shootdown while a walk's upper-level cache fills are in flight; the
    // neighbour, never requested, must then walk the new tables
    for (int offset = 0; offset < 32; offset++) begin
      logic [35:0] neighbour;
      longint fresh_leaf;
      int first;
      vpn = (36'h3 << 27) | (36'(offset + 1) << 18) | 36'(rng.below(1 << 18));
      neighbour = vpn ^ 36'h1;
      void'(add_page(2, vpn));
      void'(add_page(2, neighbour));
      map_page(2, vpn, random_ppn(), random_permissions(0));
      map_page(2, neighbour, random_ppn(), random_permissions(0));
      first = translate(0, 2, 16'h4, vpn);
      cycles(offset);
      fresh_leaf = new_table();
      pt_init(pte_address(fresh_leaf, 3, vpn), leaf_pte(random_ppn(), random_permissions(0)));
      pt_init(pte_address(fresh_leaf, 3, neighbour), leaf_pte(random_ppn(), random_permissions(0)));
      pt_write(entry_address(2, vpn, 2), pointer_pte(fresh_leaf));
      index = shootdown((offset % 8 == 7) ? SD_VMID : SD_PAGE, 2, 0, vpn);
      wait_acked(index);
      serial = translate(1, 2, 16'h4, neighbour);
      expect_outcome(serial, current_outcome(2, neighbour));
      serial = translate(2, 2, 16'h4, vpn);
      expect_outcome(serial, current_outcome(2, vpn));
      wait_done(first);
      wait_done(serial);
    end
    wait_idle();

    // one page, two ASIDs, walk held; page and then ASID shootdown
    set_latency(4, 16);
    for (int kind = 0; kind < 2; kind++) begin
      int first;
      int second;
      int between;
      vpn = fresh_vpn(-1, 36'h0_6800_0000);
      void'(add_page(2, vpn));
      map_page(2, vpn, random_ppn(), random_permissions(0));
      leaf = entry_address(2, vpn, 3);
      hold(leaf);
      first = translate(0, 2, 16'h7, vpn);
      cycles(30);
      second = translate(1, 2, 16'h9, vpn);
      cycles(10);
      remap_page(2, vpn, random_ppn(), random_permissions(0));
      index = shootdown(kind == 0 ? SD_PAGE : SD_ASID, 2, 16'h9, vpn);
      wait_taken(index);
      cycles(10);
      between = translate(2, 2, 16'h9, vpn, 0);
      cycles(10);
      release_hold(leaf);
      wait_acked(index);
      serial = translate(3, 2, 16'h9, vpn);
      expect_outcome(serial, current_outcome(2, vpn));
      wait_done(serial);
      if (kind == 0) begin
        serial = translate(3, 2, 16'h7, vpn);
        expect_outcome(serial, current_outcome(2, vpn));
      end
      wait_idle();
    end

    // walk in flight for a neighbour whose leaf table is freed and reused after sd_ack
    for (int variant = 0; variant < 4; variant++) begin
      logic [35:0] neighbour;
      longint table_ppn;
      longint neighbour_leaf;
      int first;
      int waiting;
      vpn = (36'h5 << 27) | (36'(variant + 1) << 18) | 36'(rng.below(1 << 18));
      neighbour = vpn ^ 36'h2;
      void'(add_page(2, vpn));
      void'(add_page(2, neighbour));
      map_page(2, vpn, random_ppn(), random_permissions(0));
      table_ppn = table_at(2, vpn, 3, 0);
      neighbour_leaf = pte_address(table_ppn, 3, neighbour);
      first = translate(0, 2, 16'h4, vpn);
      wait_done(first);
      wait_idle();
      if (variant == 0) hold(neighbour_leaf);
      else set_latency(10, 10);
      waiting = translate(1, 2, 16'h4, neighbour);
      cycles(variant == 0 ? 30 : variant * 4);
      if (variant == 0) check(read_waiting(neighbour_leaf), "neighbour walk did not reach its leaf read");
      pt_write(pte_address(table_ppn, 3, vpn), 0);
      pt_write(entry_address(2, vpn, 2), 0);
      index = shootdown(SD_PAGE, 2, 0, vpn);
      wait_taken(index);
      cycles(20);
      if (variant == 0) release_hold(neighbour_leaf);
      wait_acked(index);
      for (int e = 0; e < 8; e++)
        pt_write(pte_address(table_ppn, 3, neighbour & ~36'h7 | 36'(e)), (random_ppn() << 12) | 64'h3ff);
      wait_done(waiting);
      check(requests[waiting].status == ST_FAULT, $sformatf("neighbour walk in flight during the table's reuse got %s",
                                                             outcome_text(result(waiting))));
      serial = translate(2, 2, 16'h4, neighbour);
      expect_outcome(serial, fault(2));
      serial = translate(3, 2, 16'h4, vpn);
      expect_outcome(serial, fault(2));
      wait_idle();
      set_latency(4, 16);
    end

    // marking of every merge entry, and sd_ack behind eight held walks
    set_latency(4, 12);
    for (int s = 0; s < SLICES; s++) mark_entries(s, MERGE_ENTRIES);

    // fills during sweeps, and refills after them
    sweep_fills(6);

    // page shootdowns over every input of the set index
    set_latency(4, 12);
    page_shootdown_sets();
    walks_free(36'h0_8c00_0000);
  endtask

  // a fresh mapped page of a slice in the given lookup set
  function automatic int page_in_set(logic [3:0] vmid, int slice, int set, logic [35:0] region);
    logic [35:0] vpn;
    int index;
    do begin
      vpn = fresh_vpn(slice, region);
      vpn[15:8] = 8'(set) ^ vpn[27:20] ^ {vpn[35:32], vmid};
    end while (page_known(vmid, vpn));
    index = add_page(vmid, vpn);
    map_page(vmid, vpn, random_ppn(), random_permissions(0));
    return index;
  endfunction

  function automatic int free_set(ref bit busy [SLICES][SETS], input int slice);
    int set;
    do set = rng.below(SETS); while (busy[slice][set]);
    busy[slice][set] = 1;
    return set;
  endfunction

  // Pages filled after sd_ack into the given sets of every slice must hit when
  // they are requested again, since nothing else fills those sets meanwhile.
  task automatic refill_sets(int sets [$], logic [35:0] region);
    int index_of [$];
    int earlier [$];
    int serials [$];
    for (int s = 0; s < SLICES; s++)
      foreach (sets[i]) index_of.push_back(page_in_set(4'(rng.range(1, 15)), s, sets[i], region));
    foreach (index_of[i]) serials.push_back(checked_translate(i % PORTS, index_of[i], 16'h81));
    wait_all(serials);
    cycles(10);
    serials.delete();
    foreach (index_of[i]) begin
      earlier.push_back(reads_of(page_leaf(index_of[i])));
      serials.push_back(checked_translate((i + 3) % PORTS, index_of[i], 16'h81));
    end
    wait_all(serials);
    foreach (index_of[i])
      check(reads_of(page_leaf(index_of[i])) == earlier[i],
            $sformatf("slice %0d set %0d: a page filled after sd_ack missed when requested again",
                      home_slice(pages[index_of[i]].vpn), set_index(pages[index_of[i]].vpn, pages[index_of[i]].vmid)));
  endtask

  // ASID, VMID and all shootdowns while the walks of 24 pages end during the
  // sweep, so that fills land in sets being swept, and while ports 4 to 7 keep
  // offering hits on pages the shootdown does not cover. After sd_ack the
  // remapped pages that it covers must walk the new tables, and the pages it
  // does not cover, in sets that no fill touches, must never have missed. Sets
  // at both ends of the sweep and a page shootdown's set are then filled and
  // must hit.
  task automatic sweep_fills(int rounds);
    logic [35:0] region;
    logic [3:0] covered_vmid;
    logic [3:0] other_vmid;
    region = 36'h0_6c00_0000;
    covered_vmid = 4'h5;
    other_vmid = 4'h6;
    set_latency(4, 12);
    for (int round = 0; round < rounds; round++) begin
      logic [1:0] kind;
      int covered [$];
      int kept [$];
      int held [$];
      longint held_leaves [$];
      int firsts [$];
      int serials [$];
      int earlier [$];
      bit busy_set [SLICES][SETS];
      int index;
      covered.delete();
      kept.delete();
      held.delete();
      held_leaves.delete();
      firsts.delete();
      serials.delete();
      earlier.delete();
      kind = 2'(1 + round % 3);
      for (int s = 0; s < SLICES; s++) for (int set = 0; set < SETS; set++) busy_set[s][set] = 0;

      // warm pages in sets of their own, then remap the covered ones
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < 6; k++) covered.push_back(page_in_set(covered_vmid, s, free_set(busy_set, s), region));
        if (kind == SD_ASID) kept.push_back(page_in_set(covered_vmid, s, free_set(busy_set, s), region));
        if (kind != SD_ALL) kept.push_back(page_in_set(other_vmid, s, free_set(busy_set, s), region));
      end
      foreach (covered[i]) serials.push_back(checked_translate(i % PORTS, covered[i], 16'h71));
      foreach (kept[i]) serials.push_back(checked_translate((i + 1) % PORTS, kept[i], 16'h72));
      wait_all(serials);
      foreach (covered[i]) remap_page(covered_vmid, pages[covered[i]].vpn, random_ppn(), random_permissions(0));
      foreach (kept[i]) earlier.push_back(reads_of(page_leaf(kept[i])));

      // six walks per slice held at the leaf read, in sets of their own
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 6; k++) begin
          logic [3:0] vmid;
          vmid = (k % 2 == 0) ? covered_vmid : other_vmid;
          held.push_back(page_in_set(vmid, s, free_set(busy_set, s), region));
          held_leaves.push_back(page_leaf(held[held.size() - 1]));
          hold(held_leaves[held_leaves.size() - 1]);
          firsts.push_back(checked_translate(k % 4, held[held.size() - 1], 16'h71));
        end
      wait_leaves(held_leaves, held_leaves.size(), 600);
      cycles(10);

      // fills land and hits wait while the sets are swept
      for (int p = 4; p < PORTS; p++) begin
        port_pool[p] = kept;
        port_asid[p] = 16'h72;
        generator[p] = 1;
      end
      index = shootdown(kind, covered_vmid, 16'h71, 0);
      wait_taken(index);
      shuffle(held);
      foreach (held[i]) begin
        cycles(rng.range(0, 40));
        release_hold(page_leaf(held[i]));
      end
      wait_acked(index);
      cycles(40);
      stop_generators();
      wait_all(firsts);

      serials.delete();
      foreach (covered[i]) serials.push_back(checked_translate(i % PORTS, covered[i], 16'h71));
      foreach (kept[i]) serials.push_back(checked_translate((i + 2) % PORTS, kept[i], 16'h72));
      wait_all(serials);
      foreach (kept[i])
        check(reads_of(page_leaf(kept[i])) == earlier[i],
              $sformatf("a page that shootdown kind %0d does not cover missed during or after its sweep (vmid %0d vpn %h)",
                        kind, pages[kept[i]].vmid, pages[kept[i]].vpn));
      refill_sets({0, 1, SETS - 2, SETS - 1}, region);
      wait_idle();

      // a page shootdown, then fills into its set
      index = shootdown(SD_PAGE, covered_vmid, 0, pages[covered[round % covered.size()]].vpn);
      wait_acked(index);
      refill_sets({int'(set_index(pages[covered[round % covered.size()]].vpn, covered_vmid))}, region);
      wait_idle();
    end
  endtask

  // VPN bits 8 and 20 enter the same bit of the set index
  localparam logic [35:0] NEIGHBOUR_BITS = 36'h0_0010_0100;

  // Page shootdowns on every slice, of pages in pairs whose VPN bits 35:8 and
  // VMIDs are complements, so that every input of the set index is one in some
  // page and zero in another. Each page shares its set with a neighbour that is
  // filled after it. After the shootdowns the neighbours must still hit, and
  // every page shot down must walk again and get its new translation.
  task automatic page_shootdown_sets();
    int targets [$];
    int neighbours [$];
    int serials [$];
    int batch [$];
    int earlier [$];
    bit busy [SLICES][SETS];
    for (int s = 0; s < SLICES; s++) begin
      for (int m = 0; m < 8; m++) begin
        logic [35:0] vpn [2];
        logic [3:0] vmid [2];
        int set [2];
        bit clash;
        do begin
          vpn[0] = 36'(rng.next());
          vpn[1] = vpn[0] ^ 36'hf_ffff_ff00;
          vmid[0] = 4'(m + 1);
          vmid[1] = ~vmid[0];
          clash = 0;
          for (int h = 0; h < 2; h++) begin
            vpn[h][7:6] = 2'(s) ^ vpn[h][19:18] ^ vpn[h][31:30];
            set[h] = int'(set_index(vpn[h], vmid[h]));
            if (busy[s][set[h]] || page_known(vmid[h], vpn[h]) || page_known(vmid[h], vpn[h] ^ NEIGHBOUR_BITS)) clash = 1;
          end
          if (set[0] == set[1]) clash = 1;
        end while (clash);
        for (int h = 0; h < 2; h++) begin
          busy[s][set[h]] = 1;
          targets.push_back(add_page(vmid[h], vpn[h]));
          map_page(vmid[h], vpn[h], random_ppn(), random_permissions(m % 4 == 0));
          neighbours.push_back(add_page(vmid[h], vpn[h] ^ NEIGHBOUR_BITS));
          map_page(vmid[h], vpn[h] ^ NEIGHBOUR_BITS, random_ppn(), random_permissions(0));
        end
      end
    end

    // fill the pages, then their neighbours
    foreach (targets[i]) serials.push_back(checked_translate(i % PORTS, targets[i], 16'h91));
    wait_all(serials);
    serials.delete();
    foreach (neighbours[i]) serials.push_back(checked_translate(i % PORTS, neighbours[i], 16'h91));
    wait_all(serials);
    wait_idle();

    // remap and shoot down every page, back to back
    foreach (targets[i]) begin
      remap_page(pages[targets[i]].vmid, pages[targets[i]].vpn, random_ppn(), random_permissions(0));
      batch.push_back(shootdown(SD_PAGE, pages[targets[i]].vmid, 0, pages[targets[i]].vpn));
    end
    foreach (batch[i]) wait_acked(batch[i]);

    // neighbours hit
    serials.delete();
    foreach (neighbours[i]) begin
      earlier.push_back(reads_of(page_leaf(neighbours[i])));
      serials.push_back(checked_translate(i % PORTS, neighbours[i], 16'h91));
    end
    wait_all(serials);
    foreach (neighbours[i])
      check(reads_of(page_leaf(neighbours[i])) == earlier[i],
            $sformatf("slice %0d: vmid %0d vpn %h missed after a page shootdown of its set neighbour",
                      home_slice(pages[neighbours[i]].vpn), pages[neighbours[i]].vmid, pages[neighbours[i]].vpn));

    // shot-down pages walk again
    serials.delete();
    earlier.delete();
    foreach (targets[i]) begin
      earlier.push_back(reads_of(page_leaf(targets[i])));
      serials.push_back(checked_translate(i % PORTS, targets[i], 16'h91));
    end
    wait_all(serials);
    foreach (targets[i])
      check(reads_of(page_leaf(targets[i])) == earlier[i] + 1,
            $sformatf("slice %0d: vmid %0d vpn %h did not walk exactly once after its page shootdown",
                      home_slice(pages[targets[i]].vpn), pages[targets[i]].vmid, pages[targets[i]].vpn));
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // credits, sweeps and back-to-back hits

  task automatic run_credits();
    logic [35:0] region;
    int by_slice [SLICES][$];
    int everything [$];
    int serials [$];
    int index;
    edge_limit = 40000;
    start_run();
    set_latency(4, 10);

    region = 36'h0_7b00_0000;
    for (int x = 0; x < 1024; x++) begin
      logic [35:0] vpn;
      int page_index;
      vpn = set_page(region, x, 0);
      page_index = add_page(1, vpn);
      map_page(1, vpn, random_ppn(), random_permissions(0));
      by_slice[home_slice(vpn)].push_back(page_index);
      everything.push_back(page_index);
    end
    warm_up(everything, 16'h5);

    // back-to-back hits through every set, in opposite orders on ports p and p+4
    serials.delete();
    for (int k = 0; k < 256; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        serials.push_back(translate(s, 1, 16'h5, pages[by_slice[s][k]].vpn));
        serials.push_back(translate(s + 4, 1, 16'h5, pages[by_slice[s][255 - k]].vpn));
      end
    end
    wait_all(serials);
    wait_idle();

    // one hit per cycle on slice 0 with fills from misses on port 1
    begin
      int misses [$];
      port_pool[0] = by_slice[0];
      port_pool[4] = by_slice[0];
      port_asid[0] = 16'h5;
      port_asid[4] = 16'h5;
      generator[0] = 1;
      generator[4] = 1;
      set_latency(2, 6);
      for (int k = 0; k < 120; k++) begin
        logic [35:0] vpn;
        vpn = fresh_vpn(0, 36'h0_7c00_0000);
        void'(add_page(1, vpn));
        map_page(1, vpn, random_ppn(), random_permissions(0));
        misses.push_back(translate(1, 1, 16'h5, vpn));
      end
      wait_all(misses);
      stop_generators();
      wait_idle();
    end

    // stalled response credits on one port
    for (int p = 0; p < PORTS; p++) begin
      port_pool[p] = everything;
      port_asid[p] = 16'h5;
      generator[p] = 1;
    end
    response_delay_min[3] = 0;
    response_delay_max[3] = 6;
    response_stall_until[2] = now + 300;
    cycles(600);
    stop_generators();
    wait_idle();
    set_response_delay(0, 2);

    // the most recently used page of a set survives a fill
    set_latency(4, 10);
    recent_survives(16);

    // victims of the tree after known hits
    tree_victims(2);

    // hits and retries on one slice in the same cycles
    set_latency(4, 10);
    for (int s = 0; s < SLICES; s++) hits_and_retries(s, by_slice[s]);

    // walks reused while a finished walk's waiters wait for response credits
    set_latency(2, 8);
    for (int s = 0; s < SLICES; s++) walk_reuse(s, 8);

    // an ASID shootdown sweeps every set while all ports keep sending
    set_latency(4, 10);
    for (int p = 0; p < PORTS; p++) begin
      lowest_credits[p] = REQ_QUEUE_DEPTH;
      generator[p] = 1;
    end
    cycles(200);
    for (int k = 0; k < 4; k++) remap_page(1, pages[everything[k * 100]].vpn, random_ppn(), random_permissions(0));
    index = shootdown(SD_ASID, 1, 16'h5, 0);
    wait_acked(index);
    $display("FIGURE shootdown_sweep_cycles %0d", shootdowns[index].acked - shootdowns[index].taken);
    begin
      bit exhausted;
      exhausted = 0;
      for (int p = 0; p < PORTS; p++) if (lowest_credits[p] == 0) exhausted = 1;
      check(exhausted, "no request port ran out of credits during the sweep");
    end
    for (int k = 0; k < 4; k++) begin
      int serial;
      serial = translate(k, 1, 16'h5, pages[everything[k * 100]].vpn);
      expect_outcome(serial, current_outcome(1, pages[everything[k * 100]].vpn));
    end
    cycles(300);
    stop_generators();
    walks_free(36'h0_8c00_0000);
  endtask

  // ---------------------------------------------------------------------------
  // reset in mid-traffic and the first cycle after it

  int index_first;

  task automatic first_cycle_accesses(logic [35:0] home_page, logic [35:0] plain_page);
    int quick [$];
    int serial;
    int write;
    int bucket;
    int slow;
    int slowest;
    bucket = int'(home_bucket(home_page, 0));
    write = config_write(0, 8'(8 + bucket / 16), 48'(home_map_with(bucket, 5, 0)));
    quick.push_back(write);
    quick.push_back(config_read(1, 8'h00));
    expect_outcome(quick[1], outcome(ST_CFG_DATA, 0));
    quick.push_back(reserved_opcode(2, 62'h1234_5678));
    expect_outcome(quick[2], outcome(ST_ERROR, 0));
    slow = translate(3, 0, 16'h1, plain_page);
    expect_outcome(slow, current_outcome(0, plain_page));
    quick.push_back(config_read(4, 8'h02));

    // in A1 the translate on port 6 may bounce ahead of the read
    if (!revision_a1) expect_outcome(quick[3], outcome(ST_CFG_DATA, 0));
    quick.push_back(config_read(5, 8'h01));
    expect_outcome(quick[4], outcome(ST_CFG_DATA, 1));
    serial = translate(6, 0, 16'h1, home_page);
    quick.push_back(config_write(7, 8'(16 + 1), 48'(root_table[1])));
    index_first = shootdown(SD_ALL, 0, 0, 0);
    wait_done(write);
    serial = translate(0, 0, 16'h1, home_page);
    expect_outcome(serial, outcome(ST_BOUNCE, 5));
    quick.push_back(serial);
    wait_all(quick);
    slowest = 0;
    foreach (quick[i]) begin
      check(requests[quick[i]].answered - requests[quick[i]].sent <= 17,
            $sformatf("after reset, %s answered after %0d cycles, more than the 8-cycle hold and a 9-cycle pass",
                      request_text(quick[i]), requests[quick[i]].answered - requests[quick[i]].sent));
      if (requests[quick[i]].answered - requests[quick[i]].sent > slowest)
        slowest = int'(requests[quick[i]].answered - requests[quick[i]].sent);
    end
    $display("reset of %0d cycles: slowest configuration, error or bounce reply after %0d cycles (limit 17)",
             reset_edges, slowest);
    check(requests[quick[0]].sent == reset_end + 1, "bench: first access not in the first cycle after reset");
    wait_done(slow);
    $display("translate sent in the first cycle after reset answered after %0d cycles",
             requests[slow].answered - requests[slow].sent);
    wait_acked(index_first);
    serial = config_write(0, 8'(8 + bucket / 16), 0);
    wait_idle();
  endtask

  task automatic run_reset();
    logic [35:0] home_page;
    logic [35:0] plain_page;
    int pool [$];
    int index;
    int serial;
    longint leaf;
    edge_limit = 40000;
    start_run();
    set_latency(4, 16);

    for (int k = 0; k < 120; k++) begin
      logic [3:0] vmid;
      logic [35:0] vpn;
      vmid = 4'(k % 2);
      vpn = fresh_vpn(-1, 36'h0_1500_0000);
      pool.push_back(add_page(vmid, vpn));
      map_page(vmid, vpn, random_ppn(), random_permissions(k % 5 == 0));
    end
    home_page = vpn_in_bucket(0, 7, 36'h0_1500_0000);
    void'(add_page(0, home_page));
    map_page(0, home_page, random_ppn(), random_permissions(0));
    plain_page = pages[pool[0]].vpn;
    for (int p = 0; p < PORTS; p++) begin
      port_pool[p] = pool;
      generator[p] = 1;
    end

    // reset with L2 reads outstanding and a shootdown waiting on a held walk
    set_latency(30, 80);
    cycles(200);
    leaf = entry_address(0, pages[pool[2]].vpn, 3);
    hold(leaf);
    serial = translate(0, 0, 16'h1, pages[pool[2]].vpn ^ 36'h0);
    cycles(100);
    index = shootdown(SD_ALL, 0, 0, 0);
    wait_taken(index);
    cycles(5);
    begin
      int reads;
      reads = 0;
      for (int s = 0; s < SLICES; s++) reads += l2_queue[s].size() + l2_pool[s].size();
      check(reads > 0, "no L2 read outstanding when the reset came");
      $display("reset with %0d L2 reads and %0d requests outstanding", reads, live.size());
    end
    stop_generators();
    apply_reset(5);
    held_address.delete();
    set_latency(4, 16);
    first_cycle_accesses(home_page, plain_page);

    // shortest reset, with response credits withheld and requests queued
    for (int p = 0; p < PORTS; p++) generator[p] = 1;
    for (int p = 0; p < PORTS; p++) response_stall_until[p] = now + 100000;
    cycles(120);
    stop_generators();
    apply_reset(4);
    for (int p = 0; p < PORTS; p++) response_stall_until[p] = 0;
    first_cycle_accesses(home_page, plain_page);
    program_roots(1);

    // traffic with replies on tags that have no read outstanding, as from a
    // partner that missed the reset
    stray_percent = 25;
    for (int p = 0; p < PORTS; p++) generator[p] = 1;
    cycles(600);
    stop_generators();
    wait_idle();
    stray_percent = 0;

    // a long reset in mid-traffic
    for (int p = 0; p < PORTS; p++) generator[p] = 1;
    cycles(300);
    stop_generators();
    apply_reset(11);
    first_cycle_accesses(home_page, plain_page);
    program_roots(2);
  endtask

  // ---------------------------------------------------------------------------
  // random mix with the scoreboard

  task automatic run_random();
    int pool [$];
    int serial;
    int index;
    int reset_at;
    int events;
    bit wide;
    edge_limit = 40000;
    start_run();
    set_latency(2, 40);
    stray_percent = (seed % 2 == 0) ? 5 : 0;

    // odd seeds spread over all sixteen VMIDs, even ones crowd four
    wide = seed % 2 == 1;
    for (int v = 0; v < (wide ? 16 : 4); v++) begin
      for (int k = 0; k < (wide ? 14 : 60); k++) begin
        logic [35:0] vpn;
        vpn = fresh_vpn(-1, 36'(v + 1) << 30);
        pool.push_back(add_page(4'(v), vpn));
        map_page(4'(v), vpn, random_ppn(), random_permissions(rng.chance(20)));
      end
      for (int k = 0; k < (wide ? 2 : 8); k++) begin
        logic [35:0] vpn;
        int level;
        longint table_ppn;
        vpn = (36'(16 + k) << 27) | 36'(rng.below(1 << 27));
        level = rng.below(4);
        pool.push_back(add_page(4'(v), vpn));
        table_ppn = table_at(4'(v), vpn, level, 0);
        pt_init(pte_address(table_ppn, level, vpn), (random_ppn() << 12) | (rng.chance(50) ? 64'h2 : 64'h3));
      end
    end

    // the same VPN in a second VMID, and VPNs one bit apart in one VMID
    for (int k = 0; k < (wide ? 64 : 0); k++) begin
      page_t page;
      logic [3:0] vmid;
      logic [35:0] vpn;
      page = pages[pool[rng.below(pool.size())]];
      vmid = page.vmid;
      vpn = page.vpn;
      if (k % 2 == 0) vmid = vmid ^ 4'(1 << rng.below(4));
      else vpn = vpn ^ (36'h1 << rng.range(8, 35));
      if (page_known(vmid, vpn) || current_outcome(page.vmid, page.vpn)[50:48] != ST_TRANSLATED) continue;
      pool.push_back(add_page(vmid, vpn));
      map_page(vmid, vpn, random_ppn(), random_permissions(rng.chance(20)));
    end
    for (int p = 0; p < PORTS; p++) begin
      port_pool[p] = pool;
      generator[p] = 2;
      response_delay_min[p] = 0;
      response_delay_max[p] = rng.range(0, 6);
    end

    reset_at = (seed % 2 == 0) ? rng.range(10, 20) : -1;
    events = 0;
    while (now < 9000 && !run_over) begin
      int choice;
      cycles(rng.range(60, 300));
      events++;
      choice = rng.below(10);
      if (events == reset_at) begin
        // the driver programs the table bases before translating again
        for (int p = 0; p < PORTS; p++) generator[p] = 0;
        apply_reset(rng.range(4, 12));
        program_roots(0);
        index = shootdown(SD_ALL, 0, 0, 0);
        wait_acked(index);
        for (int p = 0; p < PORTS; p++) generator[p] = 2;
      end else if (choice < 5) begin
        // remap or unmap a few pages, then a shootdown of any kind
        int victim;
        int kind;
        for (int k = 0; k < rng.range(1, 4); k++) begin
          victim = pool[rng.below(pool.size())];
          if (current_outcome(pages[victim].vmid, pages[victim].vpn) == fault(3) ||
              current_outcome(pages[victim].vmid, pages[victim].vpn)[50:48] == ST_TRANSLATED) begin
            if (rng.chance(20)) pt_write(entry_address(pages[victim].vmid, pages[victim].vpn, 3), 0);
            else remap_page(pages[victim].vmid, pages[victim].vpn, random_ppn(), random_permissions(rng.chance(20)));
          end
        end
        kind = rng.below(4);
        index = shootdown(2'(kind), pages[victim].vmid, 16'(rng.range(1, 3)), pages[victim].vpn);
        if (rng.chance(50)) wait_acked(index);
      end else if (choice < 7) begin
        // move a few buckets to other units and back
        int address;
        longint value;
        address = 8 + rng.below(4);
        value = 0;
        for (int k = 0; k < 3; k++) value = home_map_with(rng.below(16), rng.range(1, 7), value);
        serial = config_write(0, 8'(address), 48'(value));
        wait_done(serial);
        cycles(rng.range(20, 200));
        serial = config_write(0, 8'(address), 0);
        wait_done(serial);
      end else if (choice < 8) begin
        serial = config_write(0, 8'h01, 48'(rng.below(2)));
      end else if (choice < 9) begin
        int p;
        p = rng.below(PORTS);
        response_stall_until[p] = now + rng.range(20, 200);
      end else begin
        set_latency(rng.range(1, 10), rng.range(10, 60));
      end
    end
    serial = config_write(0, 8'h01, 1);
    stop_generators();
  endtask

  // ---------------------------------------------------------------------------
  // cases in which revisions A0 and A1 differ

  localparam int BACK_TO_BACK = 4;
  localparam int MARKED_MISS_BOUND = 300;
  localparam int WRITTEN_RETRY_BOUND = 16;

  // Four page shootdowns of one page are queued back to back while the walk of
  // its first miss is held at the leaf read. Six misses on the page follow the
  // first take and one more follows each later take. A0 retries the six with
  // cause 0 while the marked entry waits for its walk. A1 gives them an entry
  // of their own, and every miss must end in the page's translation within
  // MARKED_MISS_BOUND cycles of being sampled.
  task automatic marked_page_misses(int slice);
    logic [35:0] vpn;
    longint leaf;
    int holder;
    int taken [BACK_TO_BACK];
    int early [$];
    int later [$];
    int misses [$];
    longint slowest;
    vpn = fresh_vpn(slice, 36'h0_6600_0000);
    void'(add_page(1, vpn));
    map_page(1, vpn, random_ppn(), random_permissions(0));
    leaf = entry_address(1, vpn, 3);
    hold(leaf);
    holder = translate(0, 1, 16'h3, vpn, 0);
    wait_read(leaf, 300);
    check(read_waiting(leaf), $sformatf("slice %0d: marked page, the walk did not reach its leaf read", slice));
    remap_page(1, vpn, random_ppn(), random_permissions(0));
    for (int k = 0; k < BACK_TO_BACK; k++) taken[k] = shootdown(SD_PAGE, 1, 0, vpn);

    wait_taken(taken[0]);
    cycles(4);
    for (int m = 0; m < 6; m++) begin
      early.push_back(translate(1 + m, 1, 16'(4 + m), vpn, 0));
      if (revision_a1) expect_outcome(early[m], current_outcome(1, vpn));
      else expect_outcome(early[m], outcome(ST_RETRY, RETRY_NO_FILL));
      cycles(6);
    end
    cycles(20);
    release_hold(leaf);

    for (int k = 1; k < BACK_TO_BACK; k++) begin
      wait_taken(taken[k]);
      cycles(4);
      later.push_back(translate(k, 1, 16'(10 + k), vpn, 0));
      if (revision_a1) expect_outcome(later[k - 1], current_outcome(1, vpn));
    end
    wait_acked(taken[BACK_TO_BACK - 1]);
    wait_done(holder);
    misses = {early, later};
    wait_all(misses);

    slowest = 0;
    foreach (misses[i])
      if (requests[misses[i]].answered - requests[misses[i]].sent > slowest)
        slowest = requests[misses[i]].answered - requests[misses[i]].sent;
    if (revision_a1)
      check(slowest <= MARKED_MISS_BOUND,
            $sformatf("slice %0d: a miss on a marked page answered after %0d cycles, more than %0d",
                      slice, slowest, MARKED_MISS_BOUND));
    $display("revision: slice %0d, %0d misses under %0d back-to-back page shootdowns, %0d retried, %0d translated, slowest %0d cycles",
             slice, misses.size(), BACK_TO_BACK, count_status(misses, ST_RETRY), count_status(misses, ST_TRANSLATED), slowest);
    wait_idle();
  endtask

  // A page takes merge entry k behind k held fillers (fillers past the eighth
  // wait for a walk), and a page shootdown marks it. A miss on the page is then
  // retried with cause 0 in A0 and takes entry k+1 in A1, where it must end in
  // the page's new translation. Every entry but the last is tried this way.
  task automatic marked_each_entry(int slice);
    logic [35:0] region;
    region = 36'h0_6800_0000 | (36'(slice) << 24);
    for (int k = 0; k < MERGE_ENTRIES - 1; k++) begin
      longint leaves [$];
      int fillers [$];
      int holder;
      int page;
      int index;
      int miss;
      logic [35:0] vpn;
      longint leaf;
      leaves.delete();
      fillers.delete();
      for (int f = 0; f < k; f++) begin
        page = held_page(3, slice, region);
        leaves.push_back(page_leaf(page));
        fillers.push_back(checked_translate(f % PORTS, page, 16'h31));
      end
      wait_leaves(leaves, (k < WALKS) ? k : WALKS, 600);
      cycles(12);

      vpn = fresh_vpn(slice, region);
      void'(add_page(3, vpn));
      map_page(3, vpn, random_ppn(), random_permissions(0));
      leaf = entry_address(3, vpn, 3);
      hold(leaf);
      holder = translate(7, 3, 16'h32, vpn, 0);
      if (k < WALKS) wait_read(leaf, 300);
      else cycles(20);
      remap_page(3, vpn, random_ppn(), random_permissions(0));
      index = shootdown(SD_PAGE, 3, 0, vpn);
      wait_taken(index);
      cycles(4);
      miss = translate(6, 3, 16'h33, vpn, 0);
      if (revision_a1) expect_outcome(miss, current_outcome(3, vpn));
      else expect_outcome(miss, outcome(ST_RETRY, RETRY_NO_FILL));
      cycles(20);
      release_hold(leaf);
      foreach (leaves[f]) release_hold(leaves[f]);
      wait_acked(index);
      wait_done(holder);
      wait_done(miss);
      wait_all(fillers);
      wait_idle();
    end
  endtask

  // In A1 a miss during a shootdown gets a walk that must wait for sd_ack. A
  // neighbour page misses a few cycles before a page shootdown that clears
  // the upper entry of its leaf table, and the table is refilled with
  // valid-looking entries right after sd_ack. A walk that started during the
  // shootdown would read them, so the neighbour must get a fault.
  task automatic walks_held(int slice, int first_offset, int last_offset);
    set_latency(10, 10);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      logic [35:0] vpn;
      logic [35:0] neighbour;
      longint table_ppn;
      int first;
      int waiting;
      int index;
      int serial;
      for (int k = 0; k < 1000; k++) begin
        vpn = (36'h6 << 27) | (36'(slice * 8 + offset) << 18) | 36'(rng.below(1 << 18));
        if (int'(home_slice(vpn)) == slice && !page_known(4, vpn) && !page_known(4, vpn ^ 36'h2)) break;
      end
      neighbour = vpn ^ 36'h2;
      void'(add_page(4, vpn));
      void'(add_page(4, neighbour));
      map_page(4, vpn, random_ppn(), random_permissions(0));
      table_ppn = table_at(4, vpn, 3, 0);
      first = translate(0, 4, 16'h4, vpn);
      expect_outcome(first, current_outcome(4, vpn));
      wait_done(first);
      wait_idle();

      waiting = translate(1, 4, 16'h4, neighbour);
      cycles(offset);
      pt_write(pte_address(table_ppn, 3, vpn), 0);
      pt_write(entry_address(4, vpn, 2), 0);
      index = shootdown(SD_PAGE, 4, 0, vpn);
      wait_acked(index);
      for (int e = 0; e < 8; e++)
        pt_write(pte_address(table_ppn, 3, neighbour & ~36'h7 | 36'(e)), (random_ppn() << 12) | 64'h3ff);
      wait_done(waiting);
      check(requests[waiting].status == ST_FAULT,
            $sformatf("slice %0d: neighbour miss %0d cycles before the shootdown got %s after its table was reused",
                      slice, offset, outcome_text(result(waiting))));
      serial = translate(2, 4, 16'h4, neighbour);
      expect_outcome(serial, fault(2));
      wait_idle();
    end
    set_latency(6, 12);
  endtask

  // Eight private pages of a slice, each with eight waiters, have their walks
  // held at the leaf reads and let go together. Once the first waiter of one
  // page is answered, that page's entry has written the lookup array, and a
  // page shootdown of the page is taken while the entry still answers its
  // other waiters. A miss of another ASID then meets the marked, written
  // entry and must be retried with cause 0 on both revisions. The entry
  // outlives the miss only because this design drains the eight entries in
  // turn.
  task automatic written_entry_retry(int slice);
    logic [35:0] vpns [WALKS];
    longint leaves [$];
    int waiters [WALKS][$];
    int everything [$];
    int target;
    int first;
    int index;
    int probe;
    int again;
    int more [BACK_TO_BACK];
    leaves.delete();
    everything.delete();
    for (int k = 0; k < WALKS; k++) begin
      vpns[k] = fresh_vpn(slice, 36'h0_6700_0000);
      void'(add_page(2, vpns[k]));
      map_page(2, vpns[k], random_ppn(), random_permissions(0));
      leaves.push_back(entry_address(2, vpns[k], 3));
      hold(leaves[k]);
    end
    for (int k = 0; k < WALKS; k++) begin
      for (int m = 0; m < WAITER_SLOTS; m++) begin
        waiters[k].push_back(translate((k + m) % PORTS, 2, 16'h11, vpns[k], 0));
        expect_outcome(waiters[k][m], current_outcome(2, vpns[k]));
        everything.push_back(waiters[k][m]);
      end
    end
    wait_leaves(leaves, WALKS, 600);
    cycles(60);
    check(leaves_waiting(leaves) == WALKS, $sformatf("slice %0d: written entry, %0d of 8 walks at their leaf reads",
                                                     slice, leaves_waiting(leaves)));

    target = (slice * 3 + 2) % WALKS;
    foreach (leaves[k]) release_hold(leaves[k]);
    first = -1;
    while (first < 0 && !run_over) begin
      foreach (waiters[target][m]) if (requests[waiters[target][m]].done) first = waiters[target][m];
      if (first < 0) @(negedge clk_mem);
    end
    index = shootdown(SD_PAGE, 2, 0, vpns[target]);
    wait_taken(index);
    probe = translate(7, 2, 16'h22, vpns[target], 0);
    expect_outcome(probe, outcome(ST_RETRY, RETRY_NO_FILL));
    wait_done(probe);

    // The same miss again, sent anew after every retry while page shootdowns
    // of the page follow back to back. It is retried only until the written
    // entry has answered its waiters.
    again = translate(7, 2, 16'h23, vpns[target]);
    expect_outcome(again, current_outcome(2, vpns[target]));
    for (int k = 0; k < BACK_TO_BACK; k++) more[k] = shootdown(SD_PAGE, 2, 0, vpns[target]);
    wait_done(again);
    wait_all(everything);
    wait_acked(index);
    wait_acked(more[BACK_TO_BACK - 1]);
    if (revision_a1)
      check(requests[again].attempts <= WRITTEN_RETRY_BOUND && requests[again].answered - requests[again].queued <= MARKED_MISS_BOUND,
            $sformatf("slice %0d: a miss on a written, marked entry took %0d attempts and %0d cycles, more than %0d and %0d",
                      slice, requests[again].attempts, requests[again].answered - requests[again].queued,
                      WRITTEN_RETRY_BOUND, MARKED_MISS_BOUND));
    $display("revision: slice %0d, miss on a marked entry that had written the lookup array answered with %s, %0d of 8 waiters answered after it",
             slice, outcome_text(result(probe)), count_after(waiters[target], probe));
    $display("revision: slice %0d, the miss sent again under %0d page shootdowns took %0d attempts and %0d cycles",
             slice, BACK_TO_BACK, requests[again].attempts, requests[again].answered - requests[again].queued);
    wait_idle();
  endtask

  function automatic int count_after(int serials [$], int serial);
    int count;
    count = 0;
    foreach (serials[i]) if (requests[serials[i]].answered > requests[serial].answered) count++;
    return count;
  endfunction

  // The bounce flag is set from each port in turn and read twice from other
  // ports: the first read returns it and clears it. Writes to 0x02 leave it
  // alone, and a reset clears it. A0 reads zero throughout.
  task automatic bounce_flag_ports(logic [35:0] away);
    int serial;
    int first;
    int second;
    logic [47:0] set_value;
    set_value = revision_a1 ? 48'd1 : 48'd0;
    for (int p = 0; p < PORTS; p++) begin
      serial = translate(p, 1, 16'h1, away);
      expect_outcome(serial, outcome(ST_BOUNCE, 6));
      wait_done(serial);
      first = config_read((p + 3) % PORTS, REG_BOUNCE_STATUS);
      expect_outcome(first, outcome(ST_CFG_DATA, set_value));
      wait_done(first);
      second = config_read((p + 5) % PORTS, REG_BOUNCE_STATUS);
      expect_outcome(second, outcome(ST_CFG_DATA, 0));
      wait_done(second);
    end

    serial = config_write(1, REG_BOUNCE_STATUS, 48'hffff_ffff_ffff);
    expect_outcome(serial, outcome(ST_CFG_ACK, 0));
    serial = config_read(1, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, 0));
    wait_done(serial);
    serial = translate(4, 1, 16'h1, away);
    expect_outcome(serial, outcome(ST_BOUNCE, 6));
    wait_done(serial);
    serial = config_write(2, REG_BOUNCE_STATUS, 0);
    expect_outcome(serial, outcome(ST_CFG_ACK, 0));
    serial = config_read(2, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, set_value));
    serial = config_read(2, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, 0));
    wait_idle();
  endtask

  // A bounce is sent from 4 cycles before to 5 cycles after a read of 0x02 on
  // another port, and the same port reads again once both are answered.
  // Exactly one of the two reads must report the bounce. At one of the offsets
  // the bounce's response is at the pins in the cycle of the first read, and the
  // flag must then stay set for the second.
  task automatic bounce_flag_races(logic [35:0] away);
    for (int pair = 0; pair < 2; pair++) begin
      string pattern;
      int read_port;
      int bounce_port;
      read_port = pair ? 6 : 2;
      bounce_port = pair ? 1 : 5;
      pattern = "";
      for (int offset = -4; offset < 6; offset++) begin
        int first;
        int second;
        int serial;
        int reported;
        if (offset < 0) begin
          serial = translate(bounce_port, 1, 16'h1, away);
          cycles(-offset);
          first = config_read(read_port, REG_BOUNCE_STATUS);
        end else begin
          first = config_read(read_port, REG_BOUNCE_STATUS);
          cycles(offset);
          serial = translate(bounce_port, 1, 16'h1, away);
        end
        expect_outcome(serial, outcome(ST_BOUNCE, 6));
        wait_done(serial);
        wait_done(first);
        second = config_read(read_port, REG_BOUNCE_STATUS);
        wait_done(second);
        reported = int'(result(first) == outcome(ST_CFG_DATA, 1)) + int'(result(second) == outcome(ST_CFG_DATA, 1));
        check(reported == (revision_a1 ? 1 : 0),
              $sformatf("bounce on port %0d sent %0d cycles after a read of 0x02 on port %0d: reported by %0d of the two reads",
                        bounce_port, offset, read_port, reported));
        pattern = {pattern, (result(first) == outcome(ST_CFG_DATA, 1)) ? "1" : "0"};
        cycles(4);
      end
      $display("revision: first read with a bounce on port %0d sent -4 to 5 cycles after it on port %0d: %s",
               bounce_port, read_port, pattern);
    end
    wait_idle();
  endtask

  // A bounce whose response waits in its reply slot for an L1 credit sets the
  // flag once, when the response is sent. Reads while it waits return zero, as
  // do reads after error replies.
  task automatic bounce_flag_held(logic [35:0] away);
    int port;
    int serial;
    int bounce;
    int errors [$];
    logic [47:0] set_value;
    set_value = revision_a1 ? 48'd1 : 48'd0;
    port = 4;
    while (response_credits[port] != RSP_CREDITS && !run_over) @(negedge clk_mem);
    cycles(4);
    response_stall_until[port] = NEVER;
    for (int i = 0; i < RSP_CREDITS; i++) begin
      serial = reserved_opcode(port, 62'(i));
      expect_outcome(serial, outcome(ST_ERROR, 0));
      errors.push_back(serial);
    end
    wait_all(errors);
    serial = config_read(0, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, 0));
    wait_done(serial);

    bounce = translate(port, 1, 16'h1, away);
    expect_outcome(bounce, outcome(ST_BOUNCE, 6));
    cycles(12);
    check(requests[bounce].active, "bench: the held bounce was answered without a credit");
    for (int i = 0; i < 2; i++) begin
      serial = config_read(3, REG_BOUNCE_STATUS);
      expect_outcome(serial, outcome(ST_CFG_DATA, 0));
      wait_done(serial);
      cycles(10);
    end

    response_stall_until[port] = 0;
    wait_done(bounce);
    serial = config_read(3, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, set_value));
    wait_done(serial);
    serial = config_read(0, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, 0));
    wait_idle();
    $display("revision: a bounce held %0d cycles in its reply slot set the flag once it was sent",
             requests[bounce].answered - requests[bounce].sent);
  endtask

  // unit 3, with every bucket at home except one on unit 6
  task automatic program_away(int bucket);
    int serial;
    serial = config_write(0, REG_UNIT_ID, 3);
    for (int n = 0; n < 4; n++) begin
      longint map_value;
      map_value = 48'o3333_3333_3333_3333;
      if (bucket / 16 == n) map_value = home_map_with(bucket, 6, map_value);
      serial = config_write(0, 8'(8 + n), 48'(map_value));
    end
    wait_done(serial);
  endtask

  // One bounce, then 50 idle cycles on its port. The pin register holds zero
  // while the port sends nothing, so reads 20 cycles apart return 1 and 0.
  task automatic bounce_flag_idle(logic [35:0] away);
    int serial;
    int first;
    int second;
    serial = translate(3, 1, 16'h1, away);
    expect_outcome(serial, outcome(ST_BOUNCE, 6));
    wait_done(serial);
    cycles(50);
    first = config_read(0, REG_BOUNCE_STATUS);
    expect_outcome(first, outcome(ST_CFG_DATA, revision_a1 ? 48'd1 : 48'd0));
    wait_done(first);
    cycles(20);
    second = config_read(0, REG_BOUNCE_STATUS);
    expect_outcome(second, outcome(ST_CFG_DATA, 0));
    wait_done(second);
    wait_idle();
  endtask

  // A read of 0x02 whose reply waits for an L1 credit, then one that waits at
  // its queue head behind a full reply slot while a bounce is sent on another
  // port. Each read takes the flag when the decoder executes it, so both
  // report a bounce.
  task automatic bounce_flag_read_held(logic [35:0] away);
    int port;
    int serial;
    int bounce;
    int first;
    int second;
    int fillers [$];
    logic [47:0] set_value;
    set_value = revision_a1 ? 48'd1 : 48'd0;
    port = 5;
    bounce = translate(1, 1, 16'h1, away);
    expect_outcome(bounce, outcome(ST_BOUNCE, 6));
    wait_done(bounce);

    while (response_credits[port] != RSP_CREDITS && !run_over) @(negedge clk_mem);
    cycles(4);
    response_stall_until[port] = NEVER;
    for (int i = 0; i < RSP_CREDITS; i++) begin
      serial = reserved_opcode(port, 62'(i));
      expect_outcome(serial, outcome(ST_ERROR, 0));
      fillers.push_back(serial);
    end
    wait_all(fillers);
    first = config_read(port, REG_BOUNCE_STATUS);
    expect_outcome(first, outcome(ST_CFG_DATA, set_value));
    cycles(12);

    serial = reserved_opcode(port, 62'h7);
    expect_outcome(serial, outcome(ST_ERROR, 0));
    second = config_read(port, REG_BOUNCE_STATUS);
    expect_outcome(second, outcome(ST_CFG_DATA, set_value));
    cycles(8);
    bounce = translate(1, 1, 16'h1, away);
    expect_outcome(bounce, outcome(ST_BOUNCE, 6));
    wait_done(bounce);
    cycles(10);
    check(requests[first].active && requests[second].active, "bench: a held read of 0x02 was answered without a credit");

    response_stall_until[port] = 0;
    wait_done(first);
    wait_done(second);
    serial = config_read(0, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, 0));
    wait_done(serial);
    wait_idle();
    $display("revision: reads of 0x02 held %0d and %0d cycles at port %0d returned %s and %s", requests[first].answered - requests[first].sent,
             requests[second].answered - requests[second].sent, port, outcome_text(result(first)), outcome_text(result(second)));
  endtask

  // Ports 2 and 6 read 0x02 zero to two cycles apart after one bounce. The
  // decoder executes them in its own order, and exactly one of them reports
  // the bounce.
  task automatic bounce_flag_two_readers(logic [35:0] away);
    for (int gap = 0; gap < 3; gap++) begin
      int serial;
      int first;
      int second;
      int reported;
      serial = translate(4, 1, 16'h1, away);
      expect_outcome(serial, outcome(ST_BOUNCE, 6));
      wait_done(serial);
      cycles(2);
      first = config_read(2, REG_BOUNCE_STATUS);
      cycles(gap);
      second = config_read(6, REG_BOUNCE_STATUS);
      wait_done(first);
      wait_done(second);
      reported = int'(result(first) == outcome(ST_CFG_DATA, 1)) + int'(result(second) == outcome(ST_CFG_DATA, 1));
      check(reported == (revision_a1 ? 1 : 0),
            $sformatf("two readers %0d cycles apart after one bounce: reported by %0d of the two reads", gap, reported));
      cycles(4);
    end
    wait_idle();
  endtask

  // Port 2 reads 0x02 and sends a request to the bounced page in the next
  // cycle, while the other ports keep the decoder busy with writes to 0x02.
  // The bounce waits behind the read in the port queue, so the read never
  // reports it, however long it waits for the decoder.
  task automatic bounce_flag_same_port(logic [35:0] away);
    for (int skew = 0; skew < PORTS; skew++) begin
      int serial;
      int read;
      int bounce;
      int writes [$];
      writes.delete();
      for (int p = 0; p < PORTS; p++)
        if (p != 2)
          for (int w = 0; w < 3; w++) writes.push_back(config_write(p, REG_BOUNCE_STATUS, 48'(w)));
      cycles(skew);
      read = config_read(2, REG_BOUNCE_STATUS);
      expect_outcome(read, outcome(ST_CFG_DATA, 0));
      cycles(1);
      bounce = translate(2, 1, 16'h1, away);
      expect_outcome(bounce, outcome(ST_BOUNCE, 6));
      wait_done(read);
      wait_done(bounce);
      wait_all(writes);
      check(result(read) == outcome(ST_CFG_DATA, 0),
            $sformatf("same port, skew %0d: the read of 0x02 on port 2 reported the bounce sent after it", skew));
      serial = config_read(0, REG_BOUNCE_STATUS);
      expect_outcome(serial, outcome(ST_CFG_DATA, revision_a1 ? 48'd1 : 48'd0));
      wait_done(serial);
      cycles(4);
    end
    wait_idle();
  endtask

  // Replies with every payload bit set, from a register read, an error and a
  // translation, leave the flag clear, because only bits 63 to 61 carry the
  // status.
  task automatic bounce_flag_payloads();
    logic [35:0] vpn;
    int serial;
    int replies [$];
    for (int k = 0; k < 1000; k++) begin
      vpn = fresh_vpn(k % SLICES, 36'h0_3900_0000);
      if (home_bucket(vpn, 1) != 29) break;
    end
    void'(add_page(1, vpn));
    map_page(1, vpn, 36'hf_ffff_ffff, 8'hfb);
    serial = translate(6, 1, 16'h1, vpn);
    expect_outcome(serial, current_outcome(1, vpn));
    replies.push_back(serial);
    wait_done(serial);
    serial = config_write(0, 8'h1f, 48'hf_ffff_ffff);
    serial = config_read(0, 8'h1f);
    expect_outcome(serial, outcome(ST_CFG_DATA, 48'hf_ffff_ffff));
    replies.push_back(serial);
    serial = reserved_opcode(1, 62'h3fff_ffff_ffff_ffff);
    expect_outcome(serial, outcome(ST_ERROR, 0));
    replies.push_back(serial);
    wait_all(replies);
    serial = config_write(0, 8'h1f, 48'(root_table[15]));
    wait_done(serial);
    serial = config_read(3, REG_BOUNCE_STATUS);
    expect_outcome(serial, outcome(ST_CFG_DATA, 0));
    wait_done(serial);
    wait_idle();
  endtask

  // Reset in mid-traffic: a bounce has just been sent when the reset starts
  // 0 to 9 cycles later, or waits in its reply slot for an L1 credit. A read
  // of 0x02 sent in the first cycle after the reset returns zero. The first
  // pass probes the revision from the reset state with bucket 29 homed on
  // unit 1, which a driver can do to tell A1 from A0.
  task automatic bounce_flag_reset(logic [35:0] away, int bucket);
    for (int pass = 0; pass < 11; pass++) begin
      int serial;
      int read;
      int errors [$];
      serial = translate(3, 1, 16'h1, away);
      expect_outcome(serial, outcome(ST_BOUNCE, 6));
      if (pass < 10) begin
        cycles(pass);
      end else begin
        wait_done(serial);
        while (response_credits[3] != RSP_CREDITS && !run_over) @(negedge clk_mem);
        cycles(4);
        response_stall_until[3] = NEVER;
        for (int i = 0; i < RSP_CREDITS; i++) errors.push_back(reserved_opcode(3, 62'(i)));
        wait_all(errors);
        serial = translate(3, 1, 16'h1, away);
        cycles(12);
        check(requests[serial].active, "bench: the bounce before the reset was answered without a credit");
      end
      apply_reset(4);
      response_stall_until[3] = 0;
      read = config_read(5, REG_BOUNCE_STATUS);
      expect_outcome(read, outcome(ST_CFG_DATA, 0));
      wait_done(read);
      check(requests[read].sent == reset_end + 1, "bench: the read of 0x02 not in the first cycle after reset");
      check(result(read) == outcome(ST_CFG_DATA, 0),
            $sformatf("reset %0d cycles after a bounce%s: the read of 0x02 in the first cycle after it returned 1",
                      pass, (pass == 10) ? " held in its reply slot" : ""));

      if (pass == 0) begin
        serial = config_write(0, 8'(8 + bucket / 16), 48'(home_map_with(bucket, 1, 0)));
        wait_done(serial);
        serial = translate(2, 1, 16'h1, away);
        expect_outcome(serial, outcome(ST_BOUNCE, 1));
        wait_done(serial);
        serial = config_read(2, REG_BOUNCE_STATUS);
        expect_outcome(serial, outcome(ST_CFG_DATA, revision_a1 ? 48'd1 : 48'd0));
        wait_done(serial);
        $display("revision: probe from the reset state reads %s", outcome_text(result(serial)));
      end
      program_away(bucket);
    end
    wait_idle();
  endtask

  // The neighbour case at every offset from 1 to 8 cycles. At offset 6 the
  // neighbour's walk starts in the cycle in which the slice takes the
  // shootdown, so it is neither marked nor held, follows the page-walk cache
  // pointer that the shootdown is about to clear and reads the leaf table
  // after sd_ack. It failed on both revisions until walk starts were held in
  // the marking cycle.
  task automatic run_walk_start();
    edge_limit = 30000;
    start_run();
    for (int s = 0; s < SLICES; s++) walks_held(s, 1, 8);
  endtask

  task automatic run_revision();
    logic [35:0] away;
    int bucket;
    edge_limit = 40000;
    start_run();
    set_latency(6, 12);

    for (int s = 0; s < SLICES; s++) marked_page_misses(s);
    for (int s = 0; s < SLICES; s++) marked_each_entry(s);
    for (int s = 0; s < SLICES; s++) written_entry_retry(s);
    for (int s = 0; s < SLICES; s++) walks_held(s, 2, 4);

    bucket = 29;
    away = vpn_in_bucket(1, bucket, 36'h0_3700_0000);
    void'(add_page(1, away));
    map_page(1, away, random_ppn(), random_permissions(0));
    program_away(bucket);
    bounce_flag_ports(away);
    bounce_flag_races(away);
    bounce_flag_held(away);
    bounce_flag_idle(away);
    bounce_flag_read_held(away);
    bounce_flag_two_readers(away);
    bounce_flag_same_port(away);
    bounce_flag_payloads();
    bounce_flag_reset(away, bucket);
  endtask

  // ---------------------------------------------------------------------------
  // two fills of one set a few cycles apart

  // Two pages of one empty set of a slice miss in the same cycle, and their
  // leaf reads are held and then answered so that the slice samples the
  // replies `gap` cycles apart. A tree pseudo-LRU never picks the way that it
  // filled last, so the second fill must take another way. Each page is then
  // sent alone into the idle unit and must hit at the lone-hit latency, with
  // no L2 read on the slice.
  task automatic fill_pair(int slice, int set, int gap, int first_port, int second_port, ref int kept);
    logic [3:0] vmid;
    logic [15:0] asid;
    int page [2];
    longint leaf [$];
    longint replied [2];
    int serials [$];
    string order [2];
    vmid = 4'd11;
    asid = 16'h3;
    for (int k = 0; k < 2; k++) begin
      page[k] = page_in_set(vmid, slice, set, 36'h0_e400_0000);
      leaf.push_back(page_leaf(page[k]));
      check(int'(home_slice(pages[page[k]].vpn)) == slice && int'(set_index(pages[page[k]].vpn, vmid)) == set,
            $sformatf("bench: vpn %h is not in slice %0d set %0d", pages[page[k]].vpn, slice, set));
      hold(leaf[k]);
    end
    serials.push_back(checked_translate(first_port, page[0], asid));
    serials.push_back(checked_translate(second_port, page[1], asid));
    wait_leaves(leaf, 2, 300);
    cycles(4);
    check(read_held(leaf[0]) && read_held(leaf[1]),
          $sformatf("bench: slice %0d set %0d: the two leaf reads are not both held", slice, set));

    // replies sampled gap cycles apart
    release_hold(leaf[0], 1);
    release_hold(leaf[1], 1 + gap);
    wait_all(serials);
    for (int k = 0; k < 2; k++) replied[k] = replied_at.exists(leaf[k]) ? replied_at[leaf[k]] : NEVER;
    check(replied[1] - replied[0] == gap,
          $sformatf("bench: slice %0d set %0d: leaf replies sampled at edges %0d and %0d, expected %0d cycles apart",
                    slice, set, replied[0], replied[1], gap));
    wait_idle();
    cycles(10);

    // each page alone after both fills
    order[0] = "first";
    order[1] = "second";
    for (int k = 0; k < 2; k++) begin
      int serial;
      int reads;
      longint latency;
      reads = slice_reads[slice];
      serial = checked_translate((slice + 2) % PORTS, page[k], asid);
      wait_done(serial);
      latency = requests[serial].answered - requests[serial].sent;
      if (slice_reads[slice] != reads)
        fail($sformatf("slice %0d set %0d, leaf replies at edges %0d and %0d: the page whose reply came %s (vmid %0d vpn %h) missed after both fills, with %0d L2 reads and its answer after %0d cycles, expected a hit after %0d cycles",
                       slice, set, replied[0], replied[1], order[k], vmid, pages[page[k]].vpn,
                       slice_reads[slice] - reads, latency, HIT_LATENCY));
      else if (latency != HIT_LATENCY)
        fail($sformatf("slice %0d set %0d, leaf replies at edges %0d and %0d: the page whose reply came %s (vmid %0d vpn %h) hit after %0d cycles, expected %0d",
                       slice, set, replied[0], replied[1], order[k], vmid, pages[page[k]].vpn, latency, HIT_LATENCY));
      else kept++;
      cycles(10);
    end
  endtask

  // Leaf replies 1, 2 and 3 cycles apart on every slice, each in a set of its
  // own, first in sets left empty by the reset and then in the same sets
  // after an all shootdown, with the two ports swapped. Then fills behind
  // lookups of their set: misses in bursts on one set, and a shootdown's
  // marking in a fill's wait cycle.
  task automatic run_fill_pairs();
    bit busy [SLICES][SETS];
    int sets [SLICES][$];
    int index;
    int first_delay;
    int last_delay;
    int first_send;
    int last_send;
    longint waited_from [SLICES];
    longint offset_step [SLICES];
    int stream_page [SLICES][2];
    int fill_set [SLICES][2];
    edge_limit = 100000;
    start_run();
    set_latency(1, 1);
    for (int s = 0; s < SLICES; s++)
      for (int gap = 1; gap <= 3; gap++) sets[s].push_back(free_set(busy, s));

    for (int round = 0; round < 2; round++) begin
      string start;
      start = "after reset";
      if (round == 1) begin
        start = "after an all shootdown";
        index = shootdown(SD_ALL, 0, 0, 0);
        wait_acked(index);
        wait_idle();
      end
      for (int gap = 1; gap <= 3; gap++) begin
        int kept;
        string apart;
        kept = 0;
        for (int s = 0; s < SLICES; s++)
          fill_pair(s, sets[s][gap - 1], gap, (round == 0) ? s : s + 4, (round == 0) ? s + 4 : s, kept);
        apart = $sformatf("%0d cycles", gap);
        if (gap == 1) apart = "1 cycle";
        $display("fill_pairs: %s, leaf replies %s apart: %0d of %0d pages hit after both fills",
                 start, apart, kept, 2 * SLICES);
      end
    end

    set_bursts();

    // A plusarg can move the sweeps, which shows that a sweep that misses the
    // wait cycle fails.
    if (!$value$plusargs("marking_first=%d", first_delay)) first_delay = -1;
    if (!$value$plusargs("marking_last=%d", last_delay)) last_delay = 3;
    if (!$value$plusargs("written_first=%d", first_send)) first_send = -8;
    if (!$value$plusargs("written_last=%d", last_send)) last_send = 6;
    marking_in_wait(first_delay, last_delay, waited_from, offset_step, stream_page, fill_set);
    written_in_wait(waited_from, offset_step, stream_page, fill_set, first_send, last_send);
  endtask

  // ---------------------------------------------------------------------------
  // misses in bursts on one set

  localparam int BURST_INTERVAL = 40;
  localparam int BURST_REQUESTS = 16;
  localparam int BURST_WINDOW = 3000;

  // Every 40 cycles a new page of one set of each slice is requested 16 times
  // over 32 cycles from the slice's two ports, while both ports fill their
  // other cycles with hits to 32 pages of other sets.
  task automatic set_bursts();
    logic [35:0] region;
    bit busy [SLICES][SETS];
    int background [SLICES][$];
    int warm [$];
    int burst_set [SLICES];
    int burst_page [SLICES];
    int serials [$];
    int counts [SLICES][3];
    longint start;
    region = 36'h0_a500_0000;
    set_latency(6, 12);
    for (int s = 0; s < SLICES; s++) begin
      burst_set[s] = free_set(busy, s);
      for (int k = 0; k < 32; k++) begin
        int index;
        index = page_in_set(4'd12, s, free_set(busy, s), region);
        background[s].push_back(index);
        warm.push_back(index);
      end
    end
    warm_up(warm, 16'h61);

    for (int p = 0; p < PORTS; p++) begin
      port_pool[p] = background[p % SLICES];
      port_asid[p] = 16'h61;
      generator[p] = 1;
    end
    cycles(50);
    probe_counts(counts);
    start = now;
    for (int t = 0; now < start + BURST_WINDOW && !run_over; t++) begin
      if (t % BURST_INTERVAL == 0)
        for (int s = 0; s < SLICES; s++) burst_page[s] = page_in_set(4'd12, s, burst_set[s], region);
      if (t % BURST_INTERVAL < 2 * BURST_REQUESTS && t % 2 == 0)
        for (int s = 0; s < SLICES; s++)
          serials.push_back(checked_translate(s + 4 * ((t / 2) % 2), burst_page[s], 16'h61));
      cycles(1);
    end
    fill_figures("bursts", counts, now - start);
    if (probe_present)
      for (int s = 0; s < SLICES; s++)
        check(probe_waited[s] > counts[s][2],
              $sformatf("slice %0d: no fill waited behind a lookup of its set during the bursts", s));
    stop_generators();
    wait_all(serials);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // a shootdown's marking in the cycle that a fill waits

  localparam logic [3:0] STREAM_VMID = 4'd5;
  localparam logic [3:0] MARKED_VMID = 4'd6;
  localparam logic [15:0] STREAM_ASID = 16'h55;
  localparam logic [15:0] FILL_ASID = 16'h1;
  localparam logic [15:0] SHOT_ASID = 16'h3;

  // One trial on all four slices at once. Each slice walks a fresh page of
  // MARKED_VMID with its leaf read held, and its two ports keep a lookup in S2
  // in every cycle, of the page's own set where `waited` is set and of another
  // set elsewhere. The leaf replies are let go and an ASID shootdown of
  // another ASID of MARKED_VMID is taken `delay` cycles later. It marks the
  // walk but sweeps nothing of FILL_ASID, so after sd_ack the page still hits
  // if and only if its fill wrote the lookup array.
  task automatic marking_trial(int delay, bit waited [SLICES], int stream_page [SLICES][2], int fill_set [SLICES][2],
                               ref longint offset [SLICES], ref bit written [SLICES], ref fill_grant_t grant [SLICES],
                               ref bit granted [SLICES]);
    logic [35:0] region;
    int target [SLICES];
    longint leaf [$];
    int firsts [$];
    int serials [$];
    int reads [SLICES];
    int index;
    longint released;
    region = 36'h0_b600_0000;
    for (int s = 0; s < SLICES; s++) begin
      target[s] = page_in_set(MARKED_VMID, s, fill_set[s][waited[s]], region);
      leaf.push_back(page_leaf(target[s]));
      hold(leaf[s]);
      firsts.push_back(checked_translate(s, target[s], FILL_ASID));
    end
    wait_leaves(leaf, SLICES, 600);
    cycles(4);
    check(leaves_waiting(leaf) == SLICES, "bench: marking trial, the four leaf reads are not all held");

    for (int p = 0; p < PORTS; p++) begin
      port_pool[p] = {stream_page[p % SLICES][waited[p % SLICES]]};
      port_asid[p] = STREAM_ASID;
      generator[p] = 1;
    end
    cycles(30);

    released = now;
    if (delay < 0) begin
      index = shootdown(SD_ASID, MARKED_VMID, SHOT_ASID, 0);
      cycles(-delay);
    end
    foreach (leaf[s]) release_hold(leaf[s], 1);
    if (delay >= 0) begin
      cycles(delay);
      index = shootdown(SD_ASID, MARKED_VMID, SHOT_ASID, 0);
    end
    wait_acked(index);
    stop_generators();
    wait_all(firsts);
    wait_idle();

    for (int s = 0; s < SLICES; s++) begin
      offset[s] = shootdowns[index].taken - replied_at[leaf[s]];
      reads[s] = slice_reads[s];
      serials.push_back(checked_translate((s + 2) % PORTS, target[s], FILL_ASID));
    end
    wait_all(serials);
    for (int s = 0; s < SLICES; s++) begin
      written[s] = slice_reads[s] == reads[s];
      granted[s] = 0;
      foreach (probe_grants[s][i])
        if (!granted[s] && probe_grants[s][i].granted >= released && probe_grants[s][i].set == fill_set[s][waited[s]]) begin
          grant[s] = probe_grants[s][i];
          granted[s] = 1;
        end
    end
    wait_idle();
  endtask

  // first offset from which a fill wrote, or NEVER when the sweep did not show
  // one change from unwritten to written
  function automatic longint written_from(longint offsets [$], bit written [$]);
    longint first;
    first = NEVER;
    foreach (offsets[i]) begin
      if (written[i] && first == NEVER) first = offsets[i];
      if (!written[i] && first != NEVER) return NEVER;
    end
    return first;
  endfunction

  // The reference fill is granted in the cycle that the waited fill asks, and
  // the waited one a cycle later. A marking taken at the grant therefore lets
  // the waited fill write from a take one cycle later than the reference.
  task automatic marking_in_wait(int first_delay, int last_delay, ref longint waited_from [SLICES],
                                 ref longint offset_step [SLICES], ref int stream_page [SLICES][2],
                                 ref int fill_set [SLICES][2]);
    logic [35:0] region;
    bit busy [SLICES][SETS];
    int warm [$];
    longint offsets [SLICES][2][$];
    bit written_at [SLICES][2][$];
    fill_grant_t grants [SLICES][2][$];
    bit granted_at [SLICES][2][$];
    int reached [SLICES];
    region = 36'h0_b600_0000;
    set_latency(4, 8);
    for (int s = 0; s < SLICES; s++) begin
      reached[s] = 0;
      for (int m = 0; m < 2; m++) begin
        fill_set[s][m] = free_set(busy, s);
        stream_page[s][m] = page_in_set(STREAM_VMID, s, (m == 1) ? fill_set[s][m] : free_set(busy, s), region);
        warm.push_back(stream_page[s][m]);
      end
    end
    warm_up(warm, STREAM_ASID);

    for (int delay = first_delay; delay <= last_delay; delay++)
      for (int half = 0; half < 2; half++) begin
        bit waited [SLICES];
        longint offset [SLICES];
        bit written [SLICES];
        fill_grant_t grant [SLICES];
        bit granted [SLICES];
        for (int s = 0; s < SLICES; s++) waited[s] = (s + half) % 2;
        marking_trial(delay, waited, stream_page, fill_set, offset, written, grant, granted);

        for (int s = 0; s < SLICES; s++) begin
          offsets[s][waited[s]].push_back(offset[s]);
          written_at[s][waited[s]].push_back(written[s]);
          grants[s][waited[s]].push_back(grant[s]);
          granted_at[s][waited[s]].push_back(granted[s]);
          offset_step[s] = offset[s] - delay;
          if (trace)
            $display("trace %0d: marking slice %0d %s, take offset %0d, written %0d, probe %0d: asked %0d granted %0d waits %0d no-fill %0d then %0d",
                     now, s, waited[s] ? "waited" : "reference", offset[s], written[s], granted[s], grant[s].asked,
                     grant[s].granted, grant[s].waits, grant[s].no_fill_last, grant[s].no_fill_at_grant);
        end
      end

    for (int s = 0; s < SLICES; s++) begin
      longint reference_from;
      reference_from = written_from(offsets[s][0], written_at[s][0]);
      waited_from[s] = written_from(offsets[s][1], written_at[s][1]);
      if (reference_from == NEVER || waited_from[s] == NEVER) begin
        fail($sformatf("slice %0d: take offsets %0d to %0d did not show where the %s fill starts to write the lookup array",
                       s, offsets[s][0][0], offsets[s][0][$], (reference_from == NEVER) ? "reference" : "waited"));
        waited_from[s] = NEVER;
        continue;
      end
      $display("fill_pairs: slice %0d, ASID shootdown of another ASID across a fill: the fill writes the lookup array from take offset %0d, or from %0d when it waits behind a lookup of its set (offset: take edge less leaf reply edge)",
               s, reference_from, waited_from[s]);
      check(waited_from[s] == reference_from + 1,
            $sformatf("slice %0d: the fill that waited one cycle wrote the lookup array from take offset %0d, and the fill that did not wait from offset %0d; flags taken at the grant need exactly one cycle more",
                      s, waited_from[s], reference_from));
      if (!probe_present) continue;

      // slot and flag as the probe saw them, at the two takes around each change
      for (int m = 0; m < 2; m++)
        foreach (offsets[s][m][i]) begin
          string mode;
          string seen;
          fill_grant_t grant;
          mode = (m == 1) ? "waited" : "reference";
          seen = written_at[s][m][i] ? "hit" : "missed";
          grant = grants[s][m][i];
          if (offsets[s][m][i] < ((m == 1) ? waited_from[s] : reference_from) - 1 ||
              offsets[s][m][i] > ((m == 1) ? waited_from[s] : reference_from))
            continue;
          if (!granted_at[s][m][i]) begin
            fail($sformatf("slice %0d, %s fill, take offset %0d: the probe saw no grant of the fill",
                           s, mode, offsets[s][m][i]));
            continue;
          end
          if (m == 1 && !(grant.waits == 1 && grant.waited_last && grant.granted == grant.asked + 1))
            fail($sformatf("slice %0d, take offset %0d: the fill behind lookups of its set asked at edge %0d, waited %0d cycles and was granted at edge %0d, expected one wait and the grant in the next cycle",
                           s, offsets[s][m][i], grant.asked, grant.waits, grant.granted));
          if (m == 0 && grant.waits != 0)
            fail($sformatf("slice %0d, take offset %0d: the reference fill waited %0d cycles behind a lookup of its set",
                           s, offsets[s][m][i], grant.waits));
          if (written_at[s][m][i] != !grant.no_fill_at_grant)
            fail($sformatf("slice %0d, %s fill, take offset %0d: the no-fill flag was %0d at the grant (edge %0d) but the page %s after sd_ack",
                           s, mode, offsets[s][m][i], grant.no_fill_at_grant, grant.granted, seen));
          if (m == 1 && grant.waited_last && !grant.no_fill_last && grant.no_fill_at_grant) reached[s]++;
        end
      check(reached[s] > 0, $sformatf("slice %0d: no waited fill saw the marking between its wait and its grant", s));
    end
  endtask

  // The written flag in A1. A fill with eight waiters waits behind lookups of
  // its set, and a page shootdown of its page is taken one cycle before a
  // waited fill starts to write (found above), so that the marking falls in
  // the wait. The fill writes nothing, and a miss on the page that meets the
  // marked entry must allocate in A1. In A0 it is retried with cause 0, which
  // shows that the miss met the entry. One miss per trial from an idle port,
  // sent 8 cycles before to 6 cycles after the leaf reply is let go, and one
  // slice at a time, because a page shootdown covers one slice.
  task automatic written_trial(int slice, int delay, int send, int stream_page, int fill_set, ref int probe,
                               ref fill_grant_t grant, ref bit granted);
    logic [35:0] region;
    int target;
    int waiters [$];
    longint leaf [$];
    longint released;
    int index;
    int moments [2];
    int first;
    int last;
    region = 36'h0_c700_0000;
    moments = '{delay, send};
    target = page_in_set(MARKED_VMID, slice, fill_set, region);
    leaf.push_back(page_leaf(target));
    hold(leaf[0]);
    for (int k = 0; k < WAITER_SLOTS; k++)
      waiters.push_back(translate((slice + k) % PORTS, MARKED_VMID, FILL_ASID, pages[target].vpn, 0));
    wait_leaves(leaf, 1, 600);
    cycles(4);
    check(read_held(leaf[0]), $sformatf("bench: slice %0d, written-flag trial, the leaf read is not held", slice));
    for (int p = slice; p < PORTS; p += SLICES) begin
      port_pool[p] = {stream_page};
      port_asid[p] = STREAM_ASID;
      generator[p] = 1;
    end
    cycles(12);

    // leaf reply, page shootdown and the miss
    first = 0;
    last = 0;
    foreach (moments[i]) begin
      if (moments[i] < first) first = moments[i];
      if (moments[i] > last) last = moments[i];
    end
    for (int t = first; t <= last; t++) begin
      if (t == 0) begin
        released = now;
        release_hold(leaf[0], 1);
      end
      if (t == delay) index = shootdown(SD_PAGE, MARKED_VMID, 0, pages[target].vpn);
      if (t == send) begin
        probe = translate((slice + 1) % PORTS, MARKED_VMID, FILL_ASID, pages[target].vpn, 0);
      end
      cycles(1);
    end
    wait_acked(index);
    stop_generators();
    wait_all(waiters);
    wait_done(probe);
    wait_idle();

    granted = 0;
    foreach (probe_grants[slice][i])
      if (!granted && probe_grants[slice][i].granted >= released && probe_grants[slice][i].set == fill_set) begin
        grant = probe_grants[slice][i];
        granted = 1;
      end
  endtask

  task automatic written_in_wait(longint waited_from [SLICES], longint offset_step [SLICES],
                                 int stream_page [SLICES][2], int fill_set [SLICES][2], int first_send, int last_send);
    set_latency(4, 8);
    for (int s = 0; s < SLICES; s++) begin
      int delay;
      int met;
      if (waited_from[s] == NEVER) continue;
      delay = int'(waited_from[s] - offset_step[s]) - 1;
      met = 0;
      for (int send = first_send; send <= last_send; send++) begin
        int probe;
        fill_grant_t grant;
        bit granted;
        bit retried;
        written_trial(s, delay, send, stream_page[s][1], fill_set[s][1], probe, grant, granted);
        retried = requests[probe].status == ST_RETRY && requests[probe].payload == 48'(RETRY_NO_FILL);
        if (retried) met++;
        if (trace)
          $display("trace %0d: written flag slice %0d, miss sent at %0d cycles from the release answered with %s",
                   now, s, send, outcome_text(result(probe)));
        if (revision_a1 && retried)
          fail($sformatf("slice %0d: a miss sent at %0d cycles from the leaf reply's release was retried with cause 0, but the marked entry's fill waited and was marked before its grant, so it has not written the lookup array",
                         s, send));
        if (probe_present && (!granted || !grant.waited_last || grant.no_fill_last || !grant.no_fill_at_grant))
          fail($sformatf("slice %0d, written-flag trial with the miss at %0d cycles from the release: the marking did not fall between the fill's wait and its grant",
                         s, send));
      end
      $display("fill_pairs: slice %0d, %0d of %0d misses after a marking in the fill's wait were retried with cause 0",
               s, met, last_send - first_send + 1);
      if (!revision_a1)
        check(met > 0, $sformatf("slice %0d: no miss met the marked entry whose fill waited (none retried with cause 0 in A0)", s));
    end
  endtask

  // ---------------------------------------------------------------------------
  // main

  function automatic void report();
    $display("run %s seed %0d: %0d cycles, %0d requests, %0d L2 reads, %0d shootdowns, retries %0d/%0d/%0d, %0d stray replies",
             test_name, seed, now, serial_count, read_total, shootdowns.size(),
             retries_by_cause[0], retries_by_cause[1], retries_by_cause[2], stray_total);
    $display("FIGURE cycles %0d", now);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic finish_run();
    longint limit;
    limit = now + quiet_limit;
    stop_generators();
    while (!bench_idle() && now < limit && !run_over) @(negedge clk_mem);
    if (!bench_idle()) begin
      int shown;
      fail($sformatf("%0d requests never answered at the end of the run", live.size()));
      shown = 0;
      foreach (live[serial]) begin
        if (shown < 8) $display("  missing %s", request_text(serial));
        shown++;
      end
    end
    cycles(20);
    if (live.size() > 0) fail("responses missing after the drain");
    report();
  endtask

  initial begin
    now = 0;
    error_count = 0;
    run_over = 0;
    serial_count = 0;
    last_progress = 0;
    read_total = 0;
    for (int s = 0; s < SLICES; s++) slice_reads[s] = 0;
    stray_total = 0;
    stray_percent = 0;
    window_start = NEVER;
    window_end = NEVER;
    window_translated = 0;
    probe_wanted = $test$plusargs("lookup_probe");
    for (int s = 0; s < SLICES; s++) begin
      probe_lookups[s] = 0;
      probe_fills[s] = 0;
      probe_waited[s] = 0;
    end
    edge_limit = 60000;
    quiet_limit = 3000;
    in_reset = 0;
    reset_edges = 0;
    reset_start = 0;
    reset_end = 0;
    reset_cycles_left = 0;
    shootdown_offered = -1;
    shootdown_pending = -1;
    last_sd_ack = 0;
    next_table = 64'h100;
    for (int c = 0; c < 4; c++) retries_by_cause[c] = 0;
    for (int p = 0; p < PORTS; p++) begin
      next_id[p] = 0;
      request_credits[p] = 0;
      request_held[p] = 0;
      lowest_credits[p] = REQ_QUEUE_DEPTH;
      port_paused[p] = 0;
      generator[p] = 0;
      response_credits[p] = 0;
      credits_owed[p] = 0;
      response_stall_until[p] = 0;
      port_asid[p] = 16'(p + 1);
      for (int id = 0; id < 64; id++) outstanding[p][id] = -1;
      req_valid[p] = 0;
      req_data[p] = 0;
      rsp_credit[p] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      l2_credits[s] = 0;
      reply_tag_sent[s] = -1;
      for (int t = 0; t < 8; t++) l2_busy[s][t] = 0;
      l2_req_credit[s] = 0;
      reply_valid[s] = 0;
      reply_stray[s] = 0;
      l2_rsp_tag[s] = 0;
      l2_rsp_data[s] = 0;
    end
    sd_req_valid = 0;
    sd_req_data = 0;
    scan_en = 0;
    scan_in = 0;
    rst_mem_n = 0;
    set_latency(4, 12);
    set_response_delay(0, 2);
    reset_registers();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("revision=%s", revision)) revision = "a0";
    if (revision != "a0" && revision != "a1") fail($sformatf("unknown revision %s", revision));
    revision_a1 = revision == "a1";
    rng = new(longint'(seed));
    root_table[0] = 0;
    for (int v = 1; v < 16; v++) root_table[v] = new_table();
    $display("run %s seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    if (revision_a1) $display("revision A1");

    case (test_name)
      "workload": run_workload();
      "merge": run_merge();
      "config": run_config();
      "shootdown": run_shootdown();
      "credits": run_credits();
      "drain": run_drain();
      "reset": run_reset();
      "random": run_random();
      "revision": run_revision();
      "walk_start": run_walk_start();
      "fill_pairs": run_fill_pairs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
