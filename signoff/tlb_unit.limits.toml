# tlb_unit: top level with four tlb_slice partitions
kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.5              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# crossbar ports, far side of the die
[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# L2 ports, abutting L2 slices
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# shootdown port
[[timing.port]]
name = "sd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# hits per 1,000 cycles, all-hit window with every slice offered a request each cycle
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3800

# request sampled at the pins to its response launched, lone hit on an idle unit
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# Outline at RTL freeze: four slices of at most 13,130 um2 (92.98 x 141.21 um) in a
# row, three channels of 8 um, 4 um ends, the 45 um band and the 6 um south margin:
# 403.9 x 192.24 um, 77,650 um2.
[[goal]]
figure = "die_area_um2"
max = 77700
