# Project checks on the top and the SLVT share of either level

# The scan check takes its cell models from scripts/sim.mk, included first.

ifndef SCAN_CELLS
$(error scripts/unit_checks.mk needs scripts/sim.mk included before it)
endif

UNIT_CHECKS_DIR := build/unit_checks
CHECK_ODB ?= build/tlb_unit/placed.odb
openroad_check = openroad -no_init -no_splash -threads 2 -exit

# The check passes only on its own last line, so a crash fails it too.
.PHONY: check-unit
check-unit: $(CHECK_ODB)
	mkdir -p $(UNIT_CHECKS_DIR)
	CHECK_ODB=$(CHECK_ODB) $(openroad_check) scripts/check_unit.tcl > $(UNIT_CHECKS_DIR)/unit.log 2>&1; \
	grep -E '^(  |FAIL|Error|unit check)' $(UNIT_CHECKS_DIR)/unit.log; \
	CHECK_ODB=$(CHECK_ODB) $(openroad_check) scripts/check_slvt.tcl > $(UNIT_CHECKS_DIR)/slvt.log 2>&1; \
	grep -E '^(  |FAIL|Error|SLVT check)' $(UNIT_CHECKS_DIR)/slvt.log; \
	[ "$$(tail -n 1 $(UNIT_CHECKS_DIR)/unit.log)" = "unit check: passed" ] \
		&& [ "$$(tail -n 1 $(UNIT_CHECKS_DIR)/slvt.log)" = "SLVT check: passed" ]

# It must reject a top with slice 2 moved 4 um east, one without the spare
# cluster that alone serves the most cells, and one with a wire on M8. The
# dropped cluster must leave more cells out of reach than the database does.
far_cells = $$(sed -n 's/^FAIL: \([0-9]*\) cells are beyond .*/\1/p' $(1) | grep . || echo 0)

.PHONY: check-unit-rejects
check-unit-rejects: $(CHECK_ODB)
	mkdir -p $(UNIT_CHECKS_DIR)/rejects
	CHECK_ODB=$(CHECK_ODB) $(openroad_check) scripts/check_unit.tcl > $(UNIT_CHECKS_DIR)/rejects/original.log 2>&1 \
		|| grep -q '^unit check: [0-9]* failures$$' $(UNIT_CHECKS_DIR)/rejects/original.log
	BAD_ODB_IN=$(CHECK_ODB) BAD_ODB_OUT=$(UNIT_CHECKS_DIR)/rejects/moved_slice.odb \
		$(openroad_check) tests/cases/move_slice.tcl
	! CHECK_ODB=$(UNIT_CHECKS_DIR)/rejects/moved_slice.odb $(openroad_check) scripts/check_unit.tcl \
		> $(UNIT_CHECKS_DIR)/rejects/moved_slice.log 2>&1
	grep -E '^(FAIL|  channels)' $(UNIT_CHECKS_DIR)/rejects/moved_slice.log
	grep -q '^FAIL: channel between u_slice1 and u_slice2 is [0-9.]* um, wider than 10 um$$' \
		$(UNIT_CHECKS_DIR)/rejects/moved_slice.log
	BAD_ODB_IN=$(CHECK_ODB) BAD_ODB_OUT=$(UNIT_CHECKS_DIR)/rejects/dropped_spares.odb \
		$(openroad_check) tests/cases/drop_spare_cluster.tcl
	! CHECK_ODB=$(UNIT_CHECKS_DIR)/rejects/dropped_spares.odb $(openroad_check) scripts/check_unit.tcl \
		> $(UNIT_CHECKS_DIR)/rejects/dropped_spares.log 2>&1
	grep -E '^(FAIL|  spares|  farthest)' $(UNIT_CHECKS_DIR)/rejects/dropped_spares.log
	test $(call far_cells,$(UNIT_CHECKS_DIR)/rejects/dropped_spares.log) \
		-gt $(call far_cells,$(UNIT_CHECKS_DIR)/rejects/original.log)
	BAD_ODB_IN=$(CHECK_ODB) BAD_ODB_OUT=$(UNIT_CHECKS_DIR)/rejects/wire_above_m7.odb \
		$(openroad_check) tests/cases/wire_above_m7.tcl
	! CHECK_ODB=$(UNIT_CHECKS_DIR)/rejects/wire_above_m7.odb $(openroad_check) scripts/check_unit.tcl \
		> $(UNIT_CHECKS_DIR)/rejects/wire_above_m7.log 2>&1
	grep -E '^(FAIL|  routed)' $(UNIT_CHECKS_DIR)/rejects/wire_above_m7.log
	grep -q '^FAIL: net rst_mem_n is routed on M8$$' $(UNIT_CHECKS_DIR)/rejects/wire_above_m7.log

# SLVT share of any block: make check-slvt CHECK_ODB=build/tlb_slice/routed.odb
.PHONY: check-slvt
check-slvt: $(CHECK_ODB)
	mkdir -p $(UNIT_CHECKS_DIR)
	CHECK_ODB=$(CHECK_ODB) $(openroad_check) scripts/check_slvt.tcl > $(UNIT_CHECKS_DIR)/slvt.log 2>&1; \
	grep -E '^(  |FAIL|Error|SLVT check)' $(UNIT_CHECKS_DIR)/slvt.log; \
	[ "$$(tail -n 1 $(UNIT_CHECKS_DIR)/slvt.log)" = "SLVT check: passed" ]

# It must reject the block with every RVT cell swapped to SLVT.
.PHONY: check-slvt-rejects
check-slvt-rejects: $(CHECK_ODB)
	mkdir -p $(UNIT_CHECKS_DIR)/rejects
	BAD_ODB_IN=$(CHECK_ODB) BAD_ODB_OUT=$(UNIT_CHECKS_DIR)/rejects/slvt_swapped.odb \
		$(openroad_check) tests/cases/swap_to_slvt.tcl
	! CHECK_ODB=$(UNIT_CHECKS_DIR)/rejects/slvt_swapped.odb $(openroad_check) scripts/check_slvt.tcl \
		> $(UNIT_CHECKS_DIR)/rejects/slvt_swapped.log 2>&1
	grep -E '^(FAIL|  )' $(UNIT_CHECKS_DIR)/rejects/slvt_swapped.log
	grep -q '^FAIL: SLVT share [0-9.]*% is above 32%$$' $(UNIT_CHECKS_DIR)/rejects/slvt_swapped.log

# Feed points for the top's IR-drop analysis, generated from the M7 straps
# in the database and committed with the generator
UNIT_SOURCES := signoff/tlb_unit.sources.toml

.PHONY: power-sources
power-sources: $(CHECK_ODB)
	SOURCES_ODB=$(CHECK_ODB) SOURCES_TOML=$(UNIT_SOURCES) $(openroad_check) scripts/power_sources.tcl

# The list is held to the integration notes on the database, and sign-off
# must read it beside the locked limits.
define sources_validate
include = ["signoff/tlb_unit.limits.toml", "$(UNIT_SOURCES)"]
endef
export sources_validate

.PHONY: check-power-sources
check-power-sources: $(CHECK_ODB)
	mkdir -p $(UNIT_CHECKS_DIR)
	echo "$$sources_validate" > $(UNIT_CHECKS_DIR)/sources_validate.toml
	signoff validate $(UNIT_CHECKS_DIR)/sources_validate.toml
	SOURCES_CHECK=1 SOURCES_ODB=$(CHECK_ODB) SOURCES_TOML=$(UNIT_SOURCES) \
		$(openroad_check) scripts/power_sources.tcl > $(UNIT_CHECKS_DIR)/sources.log 2>&1; \
	grep -E '^(  |FAIL|Error|power sources)' $(UNIT_CHECKS_DIR)/sources.log; \
	[ "$$(tail -n 1 $(UNIT_CHECKS_DIR)/sources.log)" = "power sources check: passed" ]

# It must reject the list with every point of one VDD strap removed.
.PHONY: check-power-sources-rejects
check-power-sources-rejects: $(CHECK_ODB)
	mkdir -p $(UNIT_CHECKS_DIR)/rejects
	tests/cases/drop_strap_sources.sh $(UNIT_SOURCES) $(UNIT_CHECKS_DIR)/rejects/sources_dropped.toml
	! SOURCES_CHECK=1 SOURCES_ODB=$(CHECK_ODB) SOURCES_TOML=$(UNIT_CHECKS_DIR)/rejects/sources_dropped.toml \
		$(openroad_check) scripts/power_sources.tcl > $(UNIT_CHECKS_DIR)/rejects/sources_dropped.log 2>&1
	grep -E '^(FAIL|  V)' $(UNIT_CHECKS_DIR)/rejects/sources_dropped.log
	test "$$(grep -c '^FAIL: VDD strap at x = [0-9.]* um (y [0-9.]* to [0-9.]*) has no feed point$$' \
		$(UNIT_CHECKS_DIR)/rejects/sources_dropped.log)" -eq 1

# Scan shift through the top and its four slices. The slice netlist comes
# from the slice's clock-tree database until the routed slice exists.
UNIT_SCAN_ODB ?= build/tlb_unit/cts.odb
UNIT_SCAN_REPORT ?= build/tlb_unit/reports/asap7/tlb_unit/base/scan_chains_leaf.rpt
UNIT_SCAN_SLICE_ODB ?= build/tlb_slice/cts.odb
UNIT_SCAN_SLICE_REPORT ?= build/tlb_slice/reports/asap7/tlb_slice/base/scan_chains_leaf.rpt

.PHONY: check-scan-shift-unit
check-scan-shift-unit: $(UNIT_SCAN_ODB) $(UNIT_SCAN_SLICE_ODB) $(SCAN_CELLS)
	scripts/check_scan_shift_unit.sh $(UNIT_SCAN_ODB) $(UNIT_SCAN_REPORT) \
		$(UNIT_SCAN_SLICE_ODB) $(UNIT_SCAN_SLICE_REPORT) $(SCAN_CELLS) $(UNIT_CHECKS_DIR)/scan

# It must reject a top in which one scan connection of chain 17 is cut.
.PHONY: check-scan-shift-unit-rejects
check-scan-shift-unit-rejects: $(UNIT_SCAN_ODB) $(UNIT_SCAN_SLICE_ODB) $(SCAN_CELLS)
	mkdir -p $(UNIT_CHECKS_DIR)/rejects
	CUT_ODB_IN=$(UNIT_SCAN_ODB) CUT_ODB_OUT=$(UNIT_CHECKS_DIR)/rejects/scan_cut.odb \
		$(openroad_check) tests/cases/cut_unit_scan_chain.tcl
	! scripts/check_scan_shift_unit.sh $(UNIT_CHECKS_DIR)/rejects/scan_cut.odb $(UNIT_SCAN_REPORT) \
		$(UNIT_SCAN_SLICE_ODB) $(UNIT_SCAN_SLICE_REPORT) $(SCAN_CELLS) $(UNIT_CHECKS_DIR)/rejects/scan_cut \
		> $(UNIT_CHECKS_DIR)/rejects/scan_cut.log 2>&1
	cat $(UNIT_CHECKS_DIR)/rejects/scan_cut.log
	grep -q '^FAIL: chain 17 in the database' $(UNIT_CHECKS_DIR)/rejects/scan_cut.log
	grep -q '^FAIL: chain 17 does not shift' $(UNIT_CHECKS_DIR)/rejects/scan_cut.log
	! grep -E '^FAIL: chain ([0-9]|1[0-689]) ' $(UNIT_CHECKS_DIR)/rejects/scan_cut.log
	grep -q '^SCAN SHIFT FAIL$$' $(UNIT_CHECKS_DIR)/rejects/scan_cut.log

# The slice abstract that the top was laid out on must cover the routed
# slice's layout on M1 to M6.
PYTHON_EXE ?= python3
ABSTRACT_LEF ?= $(UNIT_SLICE_LEF)
ABSTRACT_GDS ?= build/tlb_slice/final.gds

.PHONY: check-abstract
check-abstract:
	mkdir -p $(UNIT_CHECKS_DIR)
	$(PYTHON_EXE) scripts/check_abstract.py $(ABSTRACT_LEF) $(ABSTRACT_GDS) tlb_slice > $(UNIT_CHECKS_DIR)/abstract.log 2>&1; \
	status=$$?; cat $(UNIT_CHECKS_DIR)/abstract.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(UNIT_CHECKS_DIR)/abstract.log | cut -d' ' -f1)" = "PASS:" ]

# It must reject an abstract whose obstructions stop at the core's edges.
.PHONY: check-abstract-rejects
check-abstract-rejects:
	mkdir -p $(UNIT_CHECKS_DIR)/rejects
	tests/cases/core_only_abstract.sh $(ABSTRACT_LEF) $(UNIT_CHECKS_DIR)/rejects/core_only.lef
	! $(PYTHON_EXE) scripts/check_abstract.py $(UNIT_CHECKS_DIR)/rejects/core_only.lef $(ABSTRACT_GDS) tlb_slice \
		> $(UNIT_CHECKS_DIR)/rejects/core_only_abstract.log 2>&1
	cat $(UNIT_CHECKS_DIR)/rejects/core_only_abstract.log
	grep -q '^FAIL: [0-9]* layers of tlb_slice reach outside' $(UNIT_CHECKS_DIR)/rejects/core_only_abstract.log

# Placed cells by kind and synthesized logic by unit, for the size figures of
# the plan: make cell-count COUNT_ODB=build/tlb_slice/final.odb
COUNT_ODB ?= build/tlb_slice/final.odb

.PHONY: cell-count
cell-count:
	COUNT_ODB=$(COUNT_ODB) $(openroad_check) scripts/cell_count.tcl
