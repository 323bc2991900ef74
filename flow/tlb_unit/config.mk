# tlb_unit on ORFS, asap7

export DESIGN_NAME = tlb_unit
export DESIGN_NICKNAME = tlb_unit
export PLATFORM = asap7
export KEEP_VARS = 1

# sources, with the slice as a black box whose RTL gives only its ports
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/tlb_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/sram_*.sv)) \
	$(sort $(wildcard rtl/unit_*.sv rtl/slice_*.sv)) rtl/tlb_slice.sv rtl/tlb_unit.sv
export SYNTH_BLACKBOXES = tlb_slice
export SYNTH_CANONICALIZE_TCL = flow/tlb_unit/synth_canonicalize.tcl
export SDC_FILE = constraints/tlb_unit.sdc
# for the hooks that read the constraints again, since ORFS unsets SDC_FILE
export UNIT_SDC = constraints/tlb_unit.sdc

# page-walk cache SRAMs, and the slice abstract from the floorplan on
export PWC_LEF = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export PWC_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export UNIT_SLICE_LEF ?=
export UNIT_SLICE_LIB_SLOW ?=
export UNIT_SLICE_LIB_FAST ?=
export ADDITIONAL_LEFS = $(PWC_LEF) $(UNIT_SLICE_LEF)
export ADDITIONAL_LIBS = $(PWC_LIB) $(UNIT_SLICE_LIB_SLOW)

# Slang compiles a black box's body all the same, so the slice's SRAMs must be
# known by name. Their views are loaded for synthesis only and map nothing.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries: slow corner for synthesis, slow and fast for repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PWC_LIB) $(UNIT_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PWC_LIB) $(UNIT_SLICE_LIB_FAST)
export LAYER_PARASITICS_FILE = flow/lib/wire_rc.tcl

# Synthesis is flat. Registers keep their unit's path in their names, which
# is what the floorplan looks units up by.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

include flow/tlb_unit/floorplan.mk
include flow/tlb_unit/place.mk
include flow/tlb_unit/clock.mk
include flow/tlb_unit/route.mk
