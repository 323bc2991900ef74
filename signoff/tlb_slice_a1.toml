# Revision A1 of the slice: the metal change of eco/a1 on A0's routed slice.
# Equivalence compares the patched layout with the resynthesised A1 netlist.
include = "signoff/tlb_slice.limits.toml"
design = "designs/tlb_slice_a1.json"

[files]
synth = "build/tlb_slice_a1/a1.v"
odb = "build/tlb_slice_a1/final.odb"
gds = "build/tlb_slice_a1/final.gds"

# A metal-only change: every cell, fill and clock-tree element stays where A0
# has it, and nothing on M1 or below differs.
[frozen]
start = "build/tlb_slice/final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]
layers = ["V0", "M1"]

# slice budgets from the plan: the L2 port abuts the L2 slice, the top takes
# 0.70 ns of every other path for its wire and its own register or queue
[[timing.port]]
name = "l2_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/tlb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_slice.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# the bench instantiates the whole unit, so the top's cache SRAM needs its model too
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# An L2 read names an 8-byte entry in the 48-bit physical space
[[allow]]
what = "constant_output"
names = [
  "l2_req_data[0]", "l2_req_data[1]", "l2_req_data[2]", "l2_req_data[48]",
  "l2_req_data[49]", "l2_req_data[50]", "l2_req_data[51]", "l2_req_data[52]",
  "l2_req_data[53]", "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]",
  "l2_req_data[57]", "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]"
]
reason = "page-table entries are 8-byte aligned below 2^48, so the address's low three bits and bits 60:48 are zero (Edremit-TLB interface, Page-table walk)"

# a slice answers translated, fault or retry only
[[allow]]
what = "constant_output"
names = ["rsp_data[52]"]
reason = "status bit 2 of a slice's response is tied low, since a slice sends only statuses 0, 1 and 3 (Edremit-TLB interface, Response flit)"

[[allow]]
what = "unread_input"
names = [
  "l2_rsp_data[10]", "l2_rsp_data[11]", "l2_rsp_data[48]", "l2_rsp_data[49]",
  "l2_rsp_data[50]", "l2_rsp_data[51]", "l2_rsp_data[52]", "l2_rsp_data[53]",
  "l2_rsp_data[54]", "l2_rsp_data[55]", "l2_rsp_data[56]", "l2_rsp_data[57]",
  "l2_rsp_data[58]", "l2_rsp_data[59]", "l2_rsp_data[60]", "l2_rsp_data[61]",
  "l2_rsp_data[62]", "l2_rsp_data[63]", "sd_data[56]", "sd_data[57]",
  "sd_data[58]", "sd_data[59]", "sd_data[60]", "sd_data[61]"
]
reason = "a walk ignores entry bits 11:10 and 63:48, and shootdown flit bits 61:56 are reserved (Edremit-TLB interface, sections Page-table walk and Shootdown)"
