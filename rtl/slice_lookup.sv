// Lookup array and its pipeline from set index to hit or miss. In S1 a fill
// write takes the SRAM slot first, then an invalidate or clearing operation, and
// otherwise the next request. S2 compares the four ways while the SRAM words are
// valid and registers the selected word, and S3 answers a hit, passes a miss to
// the merge table and updates the replacement state of the set.
module slice_lookup
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // requests
  input  logic head_valid,
  input  slice_request_t head,
  input  logic lookup_allowed,
  output logic lookup_issue,

  // fill
  input  logic fill_valid,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic [33:0] fill_tag,
  input  logic [63:0] fill_data,
  input  logic fill_no_fill,
  output logic fill_issue,
  output logic fill_written,

  // invalidate and clear
  input  logic inv_read,
  input  logic inv_write,
  input  logic inv_clear,
  input  logic inv_locked,
  input  logic [SET_BITS-1:0] inv_set,
  input  shootdown_kind_t inv_kind,
  input  logic [VMID_BITS-1:0] inv_vmid,
  input  logic [ASID_BITS-1:0] inv_asid,
  input  logic [VPN_BITS-1:0] inv_vpn,
  output logic inv_grant,

  // S3 results
  output logic hit_valid,
  output slice_response_t hit_response,
  output logic miss_valid,
  output slice_request_t miss_request
);

  // tag word: valid, global, vmid, vpn[35:16], vpn[7:0]
  localparam int TAG_VALID = 33;
  localparam int TAG_GLOBAL = 32;
  // data word: ppn, vmid, asid, permissions
  localparam int DATA_PPN_LSB = 28;
  localparam int DATA_ASID_LSB = 8;

  logic fill_ready;
  logic fill_wait;
  logic fill_go;
  logic inv_go;
  logic lookup_go;
  logic read_all;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] fill_ways;
  logic [WAYS-1:0] clear_ways;
  logic [SET_BITS-1:0] lookup_set;
  logic [SET_BITS-1:0] address;
  logic [WAYS-1:0] tag_enable;
  logic [WAYS-1:0] tag_write;
  logic [WAYS-1:0] data_enable;
  logic [WAYS-1:0] data_write;
  logic [33:0] tag_write_data;
  logic [33:0] tag_read [WAYS];
  logic [63:0] data_read [WAYS];

  logic s2_lookup;
  logic s2_inv_read;
  logic s2_fill;
  logic s2_clear;
  logic [SET_BITS-1:0] s2_set;
  logic [WAYS-1:0] s2_fill_way;
  shootdown_kind_t s2_kind;
  slice_request_t s2_request;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_first;
  logic [PPN_BITS-1:0] selected_ppn;
  logic [PERM_BITS-1:0] selected_permissions;

  logic s3_lookup;
  logic s3_inv_read;
  logic s3_fill;
  logic s3_clear;
  logic [SET_BITS-1:0] s3_set;
  logic [WAYS-1:0] s3_fill_way;
  logic [WAYS-1:0] s3_match;
  slice_request_t s3_request;
  logic [PPN_BITS-1:0] s3_ppn;
  logic [PERM_BITS-1:0] s3_permissions;
  logic s3_hit;
  logic [WAYS-1:0] s3_hit_way;
  logic [WAYS-1:0] touch_way;

  // S1 slot owner. A fill behind a lookup of its set waits one cycle for the
  // lookup's hit way, and no lookup takes the slot meanwhile.
  assign fill_ready = fill_valid & ~inv_locked;
  assign fill_wait = s2_lookup & (s2_set == fill_set);
  assign fill_go = fill_ready & ~fill_wait;
  assign inv_go = (inv_read | inv_write | inv_clear) & ~fill_go;
  assign lookup_go = head_valid & lookup_allowed & ~fill_ready & ~inv_go;
  assign read_all = lookup_go | (inv_go & inv_read);

  assign lookup_issue = lookup_go;
  assign inv_grant = inv_go;
  assign fill_issue = fill_go;
  assign fill_written = fill_go & ~fill_no_fill;

  // The no-fill flag gates the data write as well as the tag write, because a
  // data write alone would change the word of a valid victim.
  assign fill_ways = victim & {WAYS{~fill_no_fill}};
  assign clear_ways = s3_match & {WAYS{s3_inv_read}};

  assign lookup_set = set_index(head.vpn, head.vmid);
  assign address = fill_go ? fill_set : (inv_go ? inv_set : lookup_set);
  assign tag_write_data = fill_tag & {34{fill_go}};

  for (genvar w = 0; w < WAYS; w++) begin : g_way_control
    assign tag_write[w] = (fill_go & fill_ways[w]) | (inv_go & inv_write & clear_ways[w]) | (inv_go & inv_clear);
    assign tag_enable[w] = read_all | tag_write[w];
    assign data_write[w] = fill_go & fill_ways[w];
    assign data_enable[w] = read_all | data_write[w];
  end

  // SRAMs
  sram_256x34 u_tag_way0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tag_enable[0]),
    .write(tag_write[0]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[0])
  );

  sram_256x34 u_tag_way1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tag_enable[1]),
    .write(tag_write[1]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[1])
  );

  sram_256x34 u_tag_way2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tag_enable[2]),
    .write(tag_write[2]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[2])
  );

  sram_256x34 u_tag_way3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tag_enable[3]),
    .write(tag_write[3]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[3])
  );

  sram_256x64 u_data_way0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable[0]),
    .write(data_write[0]),
    .address(address),
    .write_data(fill_data),
    .read_data(data_read[0])
  );

  sram_256x64 u_data_way1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable[1]),
    .write(data_write[1]),
    .address(address),
    .write_data(fill_data),
    .read_data(data_read[1])
  );

  sram_256x64 u_data_way2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable[2]),
    .write(data_write[2]),
    .address(address),
    .write_data(fill_data),
    .read_data(data_read[2])
  );

  sram_256x64 u_data_way3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable[3]),
    .write(data_write[3]),
    .address(address),
    .write_data(fill_data),
    .read_data(data_read[3])
  );

  // S2 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_lookup <= 1'b0;
      s2_inv_read <= 1'b0;
      s2_fill <= 1'b0;
      s2_clear <= 1'b0;
    end else begin
      s2_lookup <= lookup_go;
      s2_inv_read <= inv_go & inv_read;
      s2_fill <= fill_go;
      s2_clear <= inv_go & inv_clear;
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= address;
    s2_fill_way <= fill_ways;
    s2_kind <= inv_kind;
    s2_request.port <= head.port;
    s2_request.id <= head.id;
    s2_request.vmid <= lookup_go ? head.vmid : inv_vmid;
    s2_request.asid <= lookup_go ? head.asid : inv_asid;
    s2_request.vpn <= lookup_go ? head.vpn : inv_vpn;
  end

  // S2 compare while the SRAM words are valid
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic valid;
    logic global_page;
    logic vpn_equal;
    logic vmid_equal;
    logic asid_equal;
    logic lookup_hit;
    logic inv_hit;

    assign valid = tag_read[w][TAG_VALID];
    assign global_page = tag_read[w][TAG_GLOBAL];
    assign vpn_equal = (tag_read[w][27:8] == s2_request.vpn[35:16]) && (tag_read[w][7:0] == s2_request.vpn[7:0]);
    assign vmid_equal = (tag_read[w][31:28] == s2_request.vmid);
    assign asid_equal = (data_read[w][DATA_ASID_LSB+:ASID_BITS] == s2_request.asid);
    assign lookup_hit = valid & vpn_equal & vmid_equal & (global_page | asid_equal);

    always_comb begin
      case (s2_kind)
        SD_PAGE: inv_hit = valid & vpn_equal & vmid_equal;
        SD_ASID: inv_hit = valid & vmid_equal & asid_equal & ~global_page;
        SD_VMID: inv_hit = valid & vmid_equal;
        default: inv_hit = valid;
      endcase
    end

    assign way_match[w] = (s2_lookup & lookup_hit) | (s2_inv_read & inv_hit);
  end

  // way select, lowest way first
  assign way_first[0] = way_match[0];
  assign way_first[1] = way_match[1] & ~way_match[0];
  assign way_first[2] = way_match[2] & ~|way_match[1:0];
  assign way_first[3] = way_match[3] & ~|way_match[2:0];

  always_comb begin
    selected_ppn = '0;
    selected_permissions = '0;
    for (int w = 0; w < WAYS; w++) begin
      selected_ppn = selected_ppn | (data_read[w][DATA_PPN_LSB+:PPN_BITS] & {PPN_BITS{way_first[w]}});
      selected_permissions = selected_permissions | (data_read[w][PERM_BITS-1:0] & {PERM_BITS{way_first[w]}});
    end
  end

  // S3 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_lookup <= 1'b0;
      s3_inv_read <= 1'b0;
      s3_fill <= 1'b0;
      s3_clear <= 1'b0;
    end else begin
      s3_lookup <= s2_lookup;
      s3_inv_read <= s2_inv_read;
      s3_fill <= s2_fill;
      s3_clear <= s2_clear;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_fill_way <= s2_fill_way;
    s3_match <= way_match;
    s3_request <= s2_request;
    s3_ppn <= selected_ppn;
    s3_permissions <= selected_permissions;
  end

  // S3 hit or miss
  assign s3_hit = s3_lookup & |s3_match;
  assign hit_valid = s3_hit;
  assign hit_response.port = s3_request.port;
  assign hit_response.status = ST_TRANSLATED;
  assign hit_response.id = s3_request.id;
  assign hit_response.payload = {s3_ppn, s3_permissions};
  assign miss_valid = s3_lookup & ~|s3_match;
  assign miss_request = s3_request;

  // replacement state
  assign s3_hit_way[0] = s3_match[0];
  assign s3_hit_way[1] = s3_match[1] & ~s3_match[0];
  assign s3_hit_way[2] = s3_match[2] & ~|s3_match[1:0];
  assign s3_hit_way[3] = s3_match[3] & ~|s3_match[2:0];
  assign touch_way = s3_lookup ? s3_hit_way : s3_fill_way;

  slice_lru u_lru (
    .clk(clk),
    .victim_set(fill_set),
    .victim(victim),
    .touch(s3_hit | (s3_fill & |s3_fill_way)),
    .clear(s3_clear),
    .update_set(s3_set),
    .update_way(touch_way),
    .next_touch(s2_fill & |s2_fill_way),
    .next_clear(s2_clear),
    .next_set(s2_set),
    .next_way(s2_fill_way)
  );

endmodule
