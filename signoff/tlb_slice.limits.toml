# tlb_slice: one of the four hardened slices of tlb_unit
kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000

[limits]
ir_drop_pct = 1.5              # the slice's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 2.5
macro_mw.fakeram_256x64 = 2.5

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

# Outline at RTL freeze: 56% routed utilization (standard cells, spares included,
# over core less SRAM area). Routed cell area 4,588 um2 and SRAM area 4,309 um2
# give a free core of 8,193 um2; with the 1.08 um core margin and 141.21 um height
# the die is 13,002 um2. The bound allows 1% for the site grid and for ECO growth.
[[goal]]
figure = "die_area_um2"
max = 13130
