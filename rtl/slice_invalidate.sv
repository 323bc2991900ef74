// Reset clearing and shootdown invalidation of the lookup array. After reset
// every tag is written invalid, one set per cycle. A shootdown reads two sets
// and then writes back their matching ways invalid (one set for a page), and
// done is reported once the sweep, the walks in flight at the marking and the
// page-walk cache fills have all finished.
module slice_invalidate
  import tlb_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // shootdown port
  input  logic sd_valid,
  input  shootdown_kind_t sd_kind,
  input  logic [VMID_BITS-1:0] sd_vmid,
  input  logic [ASID_BITS-1:0] sd_asid,
  input  logic [VPN_BITS-1:0] sd_vpn,
  output logic sd_done,
  input  logic sd_resume,

  // marking of merge entries and walks
  output logic mark,
  output shootdown_kind_t mark_kind,
  output logic [VMID_BITS-1:0] mark_vmid,
  output logic [VPN_BITS-1:0] mark_vpn,
  output logic walks_blocked,
  input  logic walks_quiet,
  input  logic pwc_credits_full,

  // lookup array slot
  output logic inv_read,
  output logic inv_write,
  output logic inv_clear,
  output logic inv_locked,
  output logic [SET_BITS-1:0] inv_set,
  output shootdown_kind_t inv_kind,
  output logic [VMID_BITS-1:0] inv_vmid,
  output logic [ASID_BITS-1:0] inv_asid,
  output logic [VPN_BITS-1:0] inv_vpn,
  input  logic inv_grant,
  output logic init_done
);

  typedef enum logic [2:0] {
    INV_INIT,
    INV_IDLE,
    INV_READ_FIRST,
    INV_READ_SECOND,
    INV_WRITE_FIRST,
    INV_WRITE_SECOND,
    INV_FINISH
  } inv_state_t;

  shootdown_kind_t arrival_kind;
  logic [VMID_BITS-1:0] arrival_vmid;
  logic [ASID_BITS-1:0] arrival_asid;
  logic [VPN_BITS-1:0] arrival_vpn;
  logic arrival_valid;
  logic resume;
  logic pending;
  logic walks_held;
  inv_state_t state;
  logic [SET_BITS-1:0] sweep_set;
  logic [SET_BITS-1:0] page_set;
  logic page;
  logic last_group;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      resume <= 1'b0;
    end else begin
      arrival_valid <= sd_valid;
      resume <= sd_resume;
    end
  end

  always_ff @(posedge clk) begin
    arrival_kind <= sd_kind;
    arrival_vmid <= sd_vmid;
    arrival_asid <= sd_asid;
    arrival_vpn <= sd_vpn;
  end

  // marking in the cycle after the pin
  assign mark = arrival_valid;
  assign mark_kind = arrival_kind;
  assign mark_vmid = arrival_vmid;
  assign mark_vpn = arrival_vpn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walks_held <= 1'b0;
    end else if (arrival_valid) begin
      walks_held <= 1'b1;
    end else if (resume) begin
      walks_held <= 1'b0;
    end
  end

  // A walk that started in the marking cycle would be neither marked nor
  // waited for, so starts are held in that cycle too.
  assign walks_blocked = walks_held | arrival_valid;

  // held shootdown
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      inv_kind <= arrival_kind;
      inv_vmid <= arrival_vmid;
      inv_asid <= arrival_asid;
      inv_vpn <= arrival_vpn;
    end
  end

  assign page = (inv_kind == SD_PAGE);
  assign page_set = set_index(inv_vpn, inv_vmid);
  assign last_group = (sweep_set == SET_BITS'(SETS - 2));

  // slot requests
  always_comb begin
    inv_read = 1'b0;
    inv_write = 1'b0;
    inv_clear = 1'b0;
    inv_locked = 1'b0;
    inv_set = sweep_set;
    case (state)
      INV_INIT: begin
        inv_clear = 1'b1;
        inv_locked = 1'b1;
      end
      INV_READ_FIRST: begin
        inv_read = 1'b1;
        inv_set = page ? page_set : sweep_set;
      end
      INV_READ_SECOND: begin
        inv_read = ~page;
        inv_locked = 1'b1;
        inv_set = sweep_set | SET_BITS'(1);
      end
      INV_WRITE_FIRST: begin
        inv_write = 1'b1;
        inv_locked = 1'b1;
        inv_set = page ? page_set : sweep_set;
      end
      INV_WRITE_SECOND: begin
        inv_write = 1'b1;
        inv_locked = 1'b1;
        inv_set = sweep_set | SET_BITS'(1);
      end
      default: begin
        inv_set = sweep_set;
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= INV_INIT;
      sweep_set <= '0;
      pending <= 1'b0;
      sd_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      sd_done <= 1'b0;
      init_done <= 1'b0;
      case (state)
        INV_INIT: begin
          if (inv_grant) begin
            sweep_set <= sweep_set + 1'b1;
            if (sweep_set == SET_BITS'(SETS - 1)) begin
              state <= INV_IDLE;
              init_done <= 1'b1;
            end
          end
        end
        INV_IDLE: begin
          if (pending) begin
            pending <= 1'b0;
            sweep_set <= '0;
            state <= INV_READ_FIRST;
          end
        end
        INV_READ_FIRST: begin
          if (inv_grant) begin
            state <= INV_READ_SECOND;
          end
        end
        INV_READ_SECOND: begin
          state <= INV_WRITE_FIRST;
        end
        INV_WRITE_FIRST: begin
          if (page) begin
            state <= INV_FINISH;
          end else begin
            state <= INV_WRITE_SECOND;
          end
        end
        INV_WRITE_SECOND: begin
          sweep_set <= sweep_set + SET_BITS'(2);
          if (last_group) begin
            state <= INV_FINISH;
          end else begin
            state <= INV_READ_FIRST;
          end
        end
        INV_FINISH: begin
          if (walks_quiet && pwc_credits_full) begin
            sd_done <= 1'b1;
            state <= INV_IDLE;
          end
        end
        default: begin
          state <= INV_IDLE;
        end
      endcase
      if (arrival_valid) begin
        pending <= 1'b1;
      end
    end
  end

endmodule
