// Records, flit builders and a random source for the unit testbench
package tb_types;
  import tlb_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint BEFORE_RESET = -1;
  localparam int MERGE_ENTRIES = 12;
  localparam int WAITER_SLOTS = 8;

  // status and payload of one response, {status, payload}
  typedef logic [50:0] outcome_t;

  typedef struct {
    int port;
    int id;
    logic [1:0] opcode;
    logic [3:0] vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
    logic [7:0] address;
    logic [47:0] data;
    longint queued;
    longint sent;
    longint answered;
    bit active;
    bit done;
    bit cancelled;
    bit resend;
    bit counted;
    int attempts;
    logic [2:0] status;
    logic [47:0] payload;
    bit strict;
    outcome_t expected;
    int config_index;
  } request_t;

  // one value held by a page-table entry, from the edge it was written until
  // the edge it was overwritten
  typedef struct {
    longint value;
    longint written;
    longint replaced;
  } pte_record_t;

  // one value of a configuration register
  typedef struct {
    longint value;
    longint written;
    longint acked;
    int port;
  } config_record_t;

  typedef struct {
    logic [1:0] kind;
    logic [3:0] vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
    longint offered;
    longint taken;
    longint acked;
    bit cancelled;
  } shootdown_t;

  typedef struct {
    int tag;
    longint address;
    longint issued;
    longint due;
    bit held;
  } l2_read_t;

  typedef struct {
    logic [3:0] vmid;
    logic [35:0] vpn;
  } page_t;

  // a fill of the lookup array as the probe of make bench saw it
  typedef struct {
    longint asked;
    longint granted;
    int set;
    int waits;
    bit waited_last;
    bit no_fill_last;
    bit no_fill_at_grant;
  } fill_grant_t;

  function automatic outcome_t outcome(logic [2:0] status, logic [47:0] payload);
    return {status, payload};
  endfunction

  function automatic outcome_t translated(longint pte);
    logic [47:0] payload;
    payload = '0;
    payload[43:8] = pte[47:12];
    payload[7:0] = pte[9:2];
    return {ST_TRANSLATED, payload};
  endfunction

  function automatic outcome_t fault(int level);
    return {ST_FAULT, 48'(level)};
  endfunction

  function automatic string outcome_text(outcome_t value);
    logic [2:0] status;
    logic [47:0] payload;
    status = value[50:48];
    payload = value[47:0];
    case (status)
      ST_TRANSLATED: return $sformatf("translated ppn=%h perm=%h", payload[43:8], payload[7:0]);
      ST_FAULT: return $sformatf("fault level %0d", payload);
      ST_BOUNCE: return $sformatf("bounce home %0d", payload);
      ST_RETRY: return $sformatf("retry cause %0d", payload);
      ST_CFG_ACK: return $sformatf("config ack %h", payload);
      ST_CFG_DATA: return $sformatf("config data %h", payload);
      ST_ERROR: return $sformatf("error %h", payload);
      default: return $sformatf("status %0d payload %h", status, payload);
    endcase
  endfunction

  function automatic logic [63:0] translate_flit(int id, logic [3:0] vmid, logic [15:0] asid, logic [35:0] vpn);
    return {OP_TRANSLATE, 6'(id), vmid, asid, vpn};
  endfunction

  function automatic logic [63:0] config_flit(logic [1:0] opcode, int id, logic [7:0] address, logic [47:0] data);
    return {opcode, 6'(id), address, data};
  endfunction

  function automatic logic [63:0] shootdown_flit(logic [1:0] kind, logic [3:0] vmid, logic [15:0] asid, logic [35:0] vpn);
    return {kind, 6'b0, vmid, asid, vpn};
  endfunction

  function automatic int table_index(int level, logic [35:0] vpn);
    case (level)
      0: return int'(vpn[35:27]);
      1: return int'(vpn[26:18]);
      2: return int'(vpn[17:9]);
      default: return int'(vpn[8:0]);
    endcase
  endfunction

  function automatic longint pte_address(longint table_ppn, int level, logic [35:0] vpn);
    return (table_ppn << 12) + 8 * table_index(level, vpn);
  endfunction

  function automatic longint pointer_pte(longint table_ppn);
    return (table_ppn << 12) | 1;
  endfunction

  function automatic longint leaf_pte(longint ppn, logic [7:0] permissions);
    return ((ppn & 64'hf_ffff_ffff) << 12) | (longint'(permissions) << 2) | 1;
  endfunction

  function automatic longint pte_ppn(longint pte);
    return (pte >> 12) & 64'hf_ffff_ffff;
  endfunction

  function automatic bit pte_global(longint pte);
    return pte[6];
  endfunction

  // xorshift random source, independent of the simulator's own
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
