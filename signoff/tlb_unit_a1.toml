# Revision A1 of the unit, on the patched RTL copy that make a1-rtl writes
# under build/a1. The layout files, the A1 slice's views and the [frozen]
# table follow from the metal change on the A0 databases and are not set yet,
# so only the function checks can run. The slice's views named here are A0's.
include = ["signoff/tlb_unit.limits.toml", "signoff/tlb_unit.sources.toml"]
design = "designs/tlb_unit_a1.json"

[vars]
slice_views = "build/tlb_slice/views"

[[mode]]
name = "func"
sdc = ["constraints/tlb_unit.sdc", "constraints/tlb_unit_views.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_unit.sdc", "constraints/tlb_unit_views.sdc"]

# the locked budgets hold in shift mode too
[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sd_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock from the chip's clock tree
[[timing.port]]
name = "clk_mem"
driver = "BUFx4_ASAP7_75t_R"

# reset and scan come from the chip's reset and test controllers across the die
[[timing.port]]
name = "rst_mem_n"
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The hardened slice, placed four times, from the routed slice's views
[[macro]]
name = "tlb_slice"
lef = "$slice_views/tlb_slice.lef"
gds = "$slice_views/tlb_slice.gds"
lib = { slow = "$slice_views/tlb_slice_slow.lib", typical = "$slice_views/tlb_slice_typical.lib", fast = "$slice_views/tlb_slice_fast.lib" }

# fixed fields of the flits
[[allow]]
what = "constant_output"
names = [
  "xbar_rsp0_data[48]", "xbar_rsp0_data[49]", "xbar_rsp0_data[50]",
  "xbar_rsp0_data[51]", "xbar_rsp0_data[52]", "xbar_rsp0_data[53]",
  "xbar_rsp0_data[54]", "xbar_rsp1_data[48]", "xbar_rsp1_data[49]",
  "xbar_rsp1_data[50]", "xbar_rsp1_data[51]", "xbar_rsp1_data[52]",
  "xbar_rsp1_data[53]", "xbar_rsp1_data[54]", "xbar_rsp2_data[48]",
  "xbar_rsp2_data[49]", "xbar_rsp2_data[50]", "xbar_rsp2_data[51]",
  "xbar_rsp2_data[52]", "xbar_rsp2_data[53]", "xbar_rsp2_data[54]",
  "xbar_rsp3_data[48]", "xbar_rsp3_data[49]", "xbar_rsp3_data[50]",
  "xbar_rsp3_data[51]", "xbar_rsp3_data[52]", "xbar_rsp3_data[53]",
  "xbar_rsp3_data[54]", "xbar_rsp4_data[48]", "xbar_rsp4_data[49]",
  "xbar_rsp4_data[50]", "xbar_rsp4_data[51]", "xbar_rsp4_data[52]",
  "xbar_rsp4_data[53]", "xbar_rsp4_data[54]", "xbar_rsp5_data[48]",
  "xbar_rsp5_data[49]", "xbar_rsp5_data[50]", "xbar_rsp5_data[51]",
  "xbar_rsp5_data[52]", "xbar_rsp5_data[53]", "xbar_rsp5_data[54]",
  "xbar_rsp6_data[48]", "xbar_rsp6_data[49]", "xbar_rsp6_data[50]",
  "xbar_rsp6_data[51]", "xbar_rsp6_data[52]", "xbar_rsp6_data[53]",
  "xbar_rsp6_data[54]", "xbar_rsp7_data[48]", "xbar_rsp7_data[49]",
  "xbar_rsp7_data[50]", "xbar_rsp7_data[51]", "xbar_rsp7_data[52]",
  "xbar_rsp7_data[53]", "xbar_rsp7_data[54]"
]
reason = "bits 54:48 of a response flit are zero (Edremit-TLB interface, Response flit)"

[[allow]]
what = "unread_input"
names = ["sd_req_data[56]", "sd_req_data[57]", "sd_req_data[58]", "sd_req_data[59]", "sd_req_data[60]", "sd_req_data[61]"]
reason = "bits 61:56 of a shootdown flit are reserved (Edremit-TLB interface, Shootdown)"
