// Four-state reset check of tlb_unit in Icarus
`timescale 1ns/1ps

module check_reset_x_tb;
  import tlb_pkg::*;

  localparam int RUN_CYCLES = 700;
  localparam int L2_LATENCY = 3;

  logic clk_mem = 1'b0;
  logic rst_mem_n = 1'b0;

  always #0.5 clk_mem = ~clk_mem;

  // unit pins
  logic xbar_req0_valid, xbar_req1_valid, xbar_req2_valid, xbar_req3_valid;
  logic xbar_req4_valid, xbar_req5_valid, xbar_req6_valid, xbar_req7_valid;
  logic [63:0] xbar_req0_data, xbar_req1_data, xbar_req2_data, xbar_req3_data;
  logic [63:0] xbar_req4_data, xbar_req5_data, xbar_req6_data, xbar_req7_data;
  logic xbar_req0_credit, xbar_req1_credit, xbar_req2_credit, xbar_req3_credit;
  logic xbar_req4_credit, xbar_req5_credit, xbar_req6_credit, xbar_req7_credit;
  logic xbar_rsp0_valid, xbar_rsp1_valid, xbar_rsp2_valid, xbar_rsp3_valid;
  logic xbar_rsp4_valid, xbar_rsp5_valid, xbar_rsp6_valid, xbar_rsp7_valid;
  logic [63:0] xbar_rsp0_data, xbar_rsp1_data, xbar_rsp2_data, xbar_rsp3_data;
  logic [63:0] xbar_rsp4_data, xbar_rsp5_data, xbar_rsp6_data, xbar_rsp7_data;
  logic xbar_rsp0_credit, xbar_rsp1_credit, xbar_rsp2_credit, xbar_rsp3_credit;
  logic xbar_rsp4_credit, xbar_rsp5_credit, xbar_rsp6_credit, xbar_rsp7_credit;
  logic l2_req0_valid, l2_req1_valid, l2_req2_valid, l2_req3_valid;
  logic [63:0] l2_req0_data, l2_req1_data, l2_req2_data, l2_req3_data;
  logic l2_req0_credit, l2_req1_credit, l2_req2_credit, l2_req3_credit;
  logic l2_rsp0_valid, l2_rsp1_valid, l2_rsp2_valid, l2_rsp3_valid;
  logic [2:0] l2_rsp0_tag, l2_rsp1_tag, l2_rsp2_tag, l2_rsp3_tag;
  logic [63:0] l2_rsp0_data, l2_rsp1_data, l2_rsp2_data, l2_rsp3_data;
  logic sd_req_valid;
  logic [63:0] sd_req_data;
  logic sd_req_ready;
  logic sd_ack;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tlb_unit dut (.*);

  // pins as arrays
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0][63:0] req_data;
  logic [PORTS-1:0] req_credit;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0][63:0] rsp_data;
  logic [PORTS-1:0] rsp_credit;
  logic [SLICES-1:0] l2_valid;
  logic [SLICES-1:0][63:0] l2_data;
  logic [SLICES-1:0] l2_credit;
  logic [SLICES-1:0] l2_rsp_valid;
  logic [SLICES-1:0][2:0] l2_rsp_tag;
  logic [SLICES-1:0][63:0] l2_rsp_data;

  assign {xbar_req7_valid, xbar_req6_valid, xbar_req5_valid, xbar_req4_valid,
          xbar_req3_valid, xbar_req2_valid, xbar_req1_valid, xbar_req0_valid} = req_valid;
  assign {xbar_req7_data, xbar_req6_data, xbar_req5_data, xbar_req4_data,
          xbar_req3_data, xbar_req2_data, xbar_req1_data, xbar_req0_data} = req_data;
  assign {xbar_rsp7_credit, xbar_rsp6_credit, xbar_rsp5_credit, xbar_rsp4_credit,
          xbar_rsp3_credit, xbar_rsp2_credit, xbar_rsp1_credit, xbar_rsp0_credit} = rsp_credit;
  assign req_credit = {xbar_req7_credit, xbar_req6_credit, xbar_req5_credit, xbar_req4_credit,
                       xbar_req3_credit, xbar_req2_credit, xbar_req1_credit, xbar_req0_credit};
  assign rsp_valid = {xbar_rsp7_valid, xbar_rsp6_valid, xbar_rsp5_valid, xbar_rsp4_valid,
                      xbar_rsp3_valid, xbar_rsp2_valid, xbar_rsp1_valid, xbar_rsp0_valid};
  assign rsp_data = {xbar_rsp7_data, xbar_rsp6_data, xbar_rsp5_data, xbar_rsp4_data,
                     xbar_rsp3_data, xbar_rsp2_data, xbar_rsp1_data, xbar_rsp0_data};
  assign l2_valid = {l2_req3_valid, l2_req2_valid, l2_req1_valid, l2_req0_valid};
  assign l2_data = {l2_req3_data, l2_req2_data, l2_req1_data, l2_req0_data};
  assign {l2_req3_credit, l2_req2_credit, l2_req1_credit, l2_req0_credit} = l2_credit;
  assign {l2_rsp3_valid, l2_rsp2_valid, l2_rsp1_valid, l2_rsp0_valid} = l2_rsp_valid;
  assign {l2_rsp3_tag, l2_rsp2_tag, l2_rsp1_tag, l2_rsp0_tag} = l2_rsp_tag;
  assign {l2_rsp3_data, l2_rsp2_data, l2_rsp1_data, l2_rsp0_data} = l2_rsp_data;

  // flits
  function automatic logic [63:0] translate(input int id, input int vmid, input int asid, input logic [35:0] vpn);
    return {OP_TRANSLATE, 6'(id), 4'(vmid), 16'(asid), vpn};
  endfunction

  function automatic logic [63:0] config_read(input int id, input logic [7:0] address);
    return {OP_CFG_READ, 6'(id), address, 48'd0};
  endfunction

  // A walk reads four levels, so every entry is valid and points at a table
  // derived from its own address; the last level then gives the page.
  function automatic logic [63:0] page_table_entry(input logic [47:0] address);
    return {16'd0, 4'd0, address[43:12] + 32'd1, 2'b00, 8'h0f, 1'b0, 1'b1};
  endfunction

  // A longer reset can be asked for by +reset_cycles, to tell a reset-length
  // problem from any other.
  int reset_cycles = 4;

  // scoreboard counts
  int edge_count = 0;
  int unknown_count = 0;
  int sent = 0;
  int answered = 0;
  int l2_reads = 0;
  int shootdowns_taken = 0;
  int acks = 0;
  int first_ready = 0;

  // Icarus 13 gives $isunknown of a variable-indexed element of a packed
  // array wider than 64 bits as 1 whatever its value, so every value is
  // copied into an argument first.
  function automatic bit unknown(input logic [127:0] value);
    return $isunknown(value);
  endfunction

  task automatic report_unknown(input string name, input int index);
    unknown_count++;
    if (unknown_count <= 20) begin
      if (index < 0) $display("X at edge %0d: %s", edge_count, name);
      else $display("X at edge %0d: %s[%0d]", edge_count, name, index);
    end
  endtask

  // Pins that the unit resets directly are checked from the cycle after the
  // first reset edge, everything else once the slices' retimed reset has
  // taken hold, which is the fourth cycle of a reset of minimum length.
  task automatic check_pins(input bit all_outputs);
    for (int p = 0; p < PORTS; p++) begin
      if (unknown(req_credit[p])) report_unknown("xbar_req_credit", p);
      if (unknown(rsp_valid[p])) report_unknown("xbar_rsp_valid", p);
      else if (rsp_valid[p] && unknown(rsp_data[p])) report_unknown("xbar_rsp_data", p);
    end
    if (unknown(sd_req_ready)) report_unknown("sd_req_ready", -1);
    if (unknown(sd_ack)) report_unknown("sd_ack", -1);
    if (!all_outputs) return;

    // Revision A1 compares the status bits of every response pin register in
    // every cycle, so they must be known while the port is idle too.
    for (int p = 0; p < PORTS; p++) begin
      logic [63:0] word;
      word = rsp_data[p];
      if (unknown(word[63:61])) report_unknown("xbar_rsp_data[63:61]", p);
    end
`ifdef CHECK_BOUNCE_FLAG
    if (unknown(dut.u_config.bounce_flag)) report_unknown("bounce_flag", -1);
`endif

    for (int s = 0; s < SLICES; s++) begin
      if (unknown(l2_valid[s])) report_unknown("l2_req_valid", s);
      else if (l2_valid[s] && unknown(l2_data[s])) report_unknown("l2_req_data", s);
    end
    if (unknown(scan_out)) report_unknown("scan_out", -1);
  endtask

  // Channels between the top and the slices, both directions. A slice retimes
  // its reset once more, so what the slice drives is checked one cycle later.
  task automatic check_slices(input bit slice_outputs);
    for (int s = 0; s < SLICES; s++) begin
      if (unknown(dut.slice_req_valid[s])) report_unknown("slice req_valid", s);
      else if (dut.slice_req_valid[s] && unknown(dut.slice_req_data[s])) report_unknown("slice req_data", s);
      if (unknown(dut.slice_rsp_credit[s])) report_unknown("slice rsp_credit", s);
      if (unknown(dut.pwc_req_credit[s])) report_unknown("slice pwc_req_credit", s);
      if (unknown(dut.pwc_rsp_valid[s])) report_unknown("slice pwc_rsp_valid", s);
      else if (dut.pwc_rsp_valid[s] && unknown(dut.pwc_rsp_data)) report_unknown("slice pwc_rsp_data", s);
      if (!slice_outputs) continue;

      if (unknown(dut.slice_req_credit[s])) report_unknown("slice req_credit", s);
      if (unknown(dut.slice_rsp_valid[s])) report_unknown("slice rsp_valid", s);
      else if (dut.slice_rsp_valid[s] && unknown(dut.slice_rsp_data[s])) report_unknown("slice rsp_data", s);
      if (unknown(dut.pwc_req_valid[s])) report_unknown("slice pwc_req_valid", s);
      else if (dut.pwc_req_valid[s] && unknown(dut.pwc_req_data[s])) report_unknown("slice pwc_req_data", s);
      if (unknown(dut.sd_done[s])) report_unknown("slice sd_done", s);
    end
    if (unknown(dut.sd_valid)) report_unknown("slice sd_valid", -1);
    else if (dut.sd_valid && unknown(dut.sd_data)) report_unknown("slice sd_data", -1);
    if (unknown(dut.sd_resume)) report_unknown("slice sd_resume", -1);
  endtask

  always @(posedge clk_mem) begin
    edge_count++;
    if (edge_count >= 2) check_pins(edge_count > reset_cycles);
    if (edge_count > reset_cycles) check_slices(edge_count > reset_cycles + 1);

    if (edge_count > reset_cycles) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p] === 1'b1) answered++;
      end
      if (sd_req_valid && sd_req_ready === 1'b1) shootdowns_taken++;
      if (sd_ack === 1'b1) acks++;
      if (sd_req_ready === 1'b1 && first_ready == 0) first_ready = edge_count;
    end
  end

  // L2 partners: reads answered in order, L2_LATENCY cycles apart, each with
  // its credit returned in the cycle of the reply
  for (genvar s = 0; s < SLICES; s++) begin : gen_l2
    logic [50:0] reads [$];
    logic [50:0] head;
    int wait_cycles = 0;

    always @(posedge clk_mem) begin
      l2_rsp_valid[s] <= 1'b0;
      l2_credit[s] <= 1'b0;
      if (!rst_mem_n) begin
        reads.delete();
      end else begin
        if (reads.size() > 0 && wait_cycles == 0) begin
          head = reads.pop_front();
          l2_rsp_valid[s] <= 1'b1;
          l2_rsp_tag[s] <= head[50:48];
          l2_rsp_data[s] <= page_table_entry(head[47:0]);
          l2_credit[s] <= 1'b1;
          wait_cycles = L2_LATENCY;
        end else if (wait_cycles > 0) begin
          wait_cycles = wait_cycles - 1;
        end
        if (l2_valid[s] === 1'b1) begin
          l2_reads++;
          reads.push_back({l2_data[s][63:61], l2_data[s][47:0]});
        end
      end
    end
  end

  // one response credit back for every response
  always @(posedge clk_mem) begin
    for (int p = 0; p < PORTS; p++) begin
      rsp_credit[p] <= rst_mem_n && rsp_valid[p] === 1'b1;
    end
  end

  task automatic send(input int port, input logic [63:0] flit);
    req_valid[port] <= 1'b1;
    req_data[port] <= flit;
    sent++;
  endtask

  initial begin
    req_valid = '0;
    req_data = '0;
    rsp_credit = '0;
    l2_credit = '0;
    l2_rsp_valid = '0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    sd_req_valid = 1'b0;
    sd_req_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // reset of the minimum length, from power-up
    repeat (reset_cycles) @(posedge clk_mem);
    #0.1 rst_mem_n = 1'b1;

    // first cycle after reset: a configuration read and two translates, which
    // wait in their queues through the sweep
    send(0, config_read(1, REG_UNIT_ID));
    send(1, translate(2, 1, 3, 36'h0_1234_5678));
    send(2, translate(3, 2, 4, 36'h0_0abc_def0));
    @(posedge clk_mem);
    #0.1 req_valid = '0;

    // a page shootdown once the slices are up, over the first page's walk
    wait (sd_req_ready === 1'b1);
    @(posedge clk_mem);
    #0.1 sd_req_valid = 1'b1;
    sd_req_data = {SD_PAGE, 6'd0, 4'd1, 16'd3, 36'h0_1234_5678};
    @(posedge clk_mem);
    #0.1 sd_req_valid = 1'b0;

    // after the acknowledge the first page again
    wait (acks > 0);
    @(posedge clk_mem);
    #0.1 send(3, translate(4, 1, 3, 36'h0_1234_5678));
    @(posedge clk_mem);
    #0.1 req_valid = '0;
  end

  initial begin
    wait (edge_count == RUN_CYCLES);
    #0.2;
    $display("cycles %0d, reset %0d cycles, sd_req_ready from edge %0d", edge_count, reset_cycles, first_ready);
    $display("requests %0d, responses %0d, L2 reads %0d, shootdowns %0d, acknowledged %0d",
             sent, answered, l2_reads, shootdowns_taken, acks);
    $display("unknown control outputs %0d", unknown_count);
    if (unknown_count != 0) begin
      $display("RESET X FAIL: unknown control output after reset");
    end else if (first_ready == 0 || acks != 1 || answered != sent || l2_reads == 0) begin
      $display("RESET X FAIL: traffic did not complete");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
