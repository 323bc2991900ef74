// Tree pseudo-LRU state of the lookup array, three flip-flops per set. The
// state is written from S3, so a fill's victim in S1 also takes the updates of
// its set that are still in S3 (written in this cycle) and in S2 (written in
// the next), oldest first. A lookup in S2 gives its hit way too late for S1,
// so the lookup array holds a fill of the same set for one cycle instead.
module slice_lru
  import tlb_pkg::*;
(
  input  logic clk,

  // victim of a fill
  input  logic [SET_BITS-1:0] victim_set,
  output logic [WAYS-1:0] victim,

  // touch or clear in S3, one set per cycle
  input  logic touch,
  input  logic clear,
  input  logic [SET_BITS-1:0] update_set,
  input  logic [WAYS-1:0] update_way,

  // touch or clear in S2
  input  logic next_touch,
  input  logic next_clear,
  input  logic [SET_BITS-1:0] next_set,
  input  logic [WAYS-1:0] next_way
);

  // bit 0 points to the older half, bit 1 into ways 0-1, bit 2 into ways 2-3
  logic [2:0] state [SETS];
  logic [2:0] stored_state;
  logic [2:0] s3_state;
  logic [2:0] victim_state;
  logic [2:0] touched;

  // point away from the touched way
  function automatic logic [2:0] point_away(input logic [2:0] current, input logic [WAYS-1:0] way);
    point_away[0] = way[0] | way[1];
    point_away[1] = way[0] | (current[1] & ~way[1]);
    point_away[2] = way[2] | (current[2] & ~way[3]);
  endfunction

  assign touched = point_away(state[update_set], update_way);

  // victim after the updates ahead of the fill
  assign stored_state = state[victim_set];

  always_comb begin
    s3_state = stored_state;
    if (update_set == victim_set) begin
      if (clear) begin
        s3_state = 3'b000;
      end else if (touch) begin
        s3_state = touched;
      end
    end

    victim_state = s3_state;
    if (next_set == victim_set) begin
      if (next_clear) begin
        victim_state = 3'b000;
      end else if (next_touch) begin
        victim_state = point_away(s3_state, next_way);
      end
    end
  end

  assign victim[0] = ~victim_state[0] & ~victim_state[1];
  assign victim[1] = ~victim_state[0] & victim_state[1];
  assign victim[2] = victim_state[0] & ~victim_state[2];
  assign victim[3] = victim_state[0] & victim_state[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      state[update_set] <= 3'b000;
    end else if (touch) begin
      state[update_set] <= touched;
    end
  end

endmodule
