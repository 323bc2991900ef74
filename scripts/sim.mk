# Four-state reset simulation of the unit and scan shift simulation of the placed slice

CHECKS_DIR := build/checks
RESET_X_SOURCES = $(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) scripts/check_reset_x.sv

# Icarus warns that it cannot narrow the sensitivity of always_comb blocks
# with constant selects; the wider sensitivity is harmless, so the log keeps them.
# The sources are listed when the recipe runs, since the rejection case writes
# its copy of the RTL in the same recipe.
reset_x_build = iverilog -g2012 -o $(2)/reset_x.vvp -s check_reset_x_tb \
	$(1)/tlb_pkg.sv $$(ls $(1)/*.sv | grep -v /tlb_pkg.sv | sort) $(RESET_X_SOURCES) \
	> $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }

.PHONY: check-reset-x
check-reset-x:
	rm -rf $(CHECKS_DIR)/reset_x
	mkdir -p $(CHECKS_DIR)/reset_x
	$(call reset_x_build,rtl,$(CHECKS_DIR)/reset_x)
	vvp -n $(CHECKS_DIR)/reset_x/reset_x.vvp > $(CHECKS_DIR)/reset_x/run.log 2>&1; \
	grep -v '\$$finish' $(CHECKS_DIR)/reset_x/run.log; \
	[ "$$(grep -v '\$$finish' $(CHECKS_DIR)/reset_x/run.log | tail -n 1)" = "RESET X PASS" ]

# The check must reject RTL in which one flag has lost its reset.
.PHONY: check-reset-x-rejects
check-reset-x-rejects:
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	tests/cases/lost_reset.sh $(CHECKS_DIR)/reset_x_bad/rtl
	$(call reset_x_build,$(CHECKS_DIR)/reset_x_bad/rtl,$(CHECKS_DIR)/reset_x_bad)
	! vvp -n $(CHECKS_DIR)/reset_x_bad/reset_x.vvp > $(CHECKS_DIR)/reset_x_bad/run.log 2>&1 \
		|| ! grep -q '^RESET X PASS$$' $(CHECKS_DIR)/reset_x_bad/run.log
	grep -E '^(X at|RESET X)' $(CHECKS_DIR)/reset_x_bad/run.log
	grep -q '^X at edge [0-9]*: sd_req_ready' $(CHECKS_DIR)/reset_x_bad/run.log
	grep -q '^RESET X FAIL' $(CHECKS_DIR)/reset_x_bad/run.log

# The same check on the A1 copy, with the bounce flag among the outputs. It
# must reject two bad A1 copies: one in which the flag has lost its reset, and
# one whose response pin registers load only when their port sends.
check_reset_x_a1 = rm -rf $(2) && mkdir -p $(2) && \
	iverilog -g2012 -DCHECK_BOUNCE_FLAG -o $(2)/reset_x.vvp -s check_reset_x_tb \
	$(1)/tlb_pkg.sv $$(ls $(1)/*.sv | grep -v /tlb_pkg.sv | sort) $(RESET_X_SOURCES) \
	> $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }; \
	vvp -n $(2)/reset_x.vvp > $(2)/run.log 2>&1; grep -v '\$$finish' $(2)/run.log

.PHONY: check-reset-x-a1 check-reset-x-a1-rejects
check-reset-x-a1: $(A1_DIR)/rtl.stamp
	$(call check_reset_x_a1,$(A1_DIR)/rtl,$(CHECKS_DIR)/reset_x_a1)
	[ "$$(grep -v '\$$finish' $(CHECKS_DIR)/reset_x_a1/run.log | tail -n 1)" = "RESET X PASS" ]

check-reset-x-a1-rejects: $(A1_DIR)/rtl.stamp
	rm -rf $(CHECKS_DIR)/reset_x_a1_bad_rtl
	cp -r $(A1_DIR)/rtl $(CHECKS_DIR)/reset_x_a1_bad_rtl
	sed -i "s/      bounce_flag <= 1'b0;/      bounce_flag <= bounce_flag;/" $(CHECKS_DIR)/reset_x_a1_bad_rtl/unit_config_decoder.sv
	! cmp -s $(A1_DIR)/rtl/unit_config_decoder.sv $(CHECKS_DIR)/reset_x_a1_bad_rtl/unit_config_decoder.sv
	$(call check_reset_x_a1,$(CHECKS_DIR)/reset_x_a1_bad_rtl,$(CHECKS_DIR)/reset_x_a1_bad)
	grep -q '^X at edge [0-9]*: bounce_flag' $(CHECKS_DIR)/reset_x_a1_bad/run.log
	grep -q '^RESET X FAIL' $(CHECKS_DIR)/reset_x_a1_bad/run.log
	rm -rf $(CHECKS_DIR)/reset_x_a1_hold_rtl
	cp -r $(A1_DIR)/rtl $(CHECKS_DIR)/reset_x_a1_hold_rtl
	sed -i "s/      xbar_rsp_data\[p\] <= selected;/      if (taken) xbar_rsp_data[p] <= selected;/" \
		$(CHECKS_DIR)/reset_x_a1_hold_rtl/unit_response_crossbar.sv
	! cmp -s $(A1_DIR)/rtl/unit_response_crossbar.sv $(CHECKS_DIR)/reset_x_a1_hold_rtl/unit_response_crossbar.sv
	$(call check_reset_x_a1,$(CHECKS_DIR)/reset_x_a1_hold_rtl,$(CHECKS_DIR)/reset_x_a1_hold)
	grep -q '^X at edge [0-9]*: xbar_rsp_data\[63:61\]' $(CHECKS_DIR)/reset_x_a1_hold/run.log
	grep -q '^RESET X FAIL' $(CHECKS_DIR)/reset_x_a1_hold/run.log

# simulation models of the kit's cells, all three threshold voltages
ASAP7_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
SCAN_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))))
SCAN_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v

# Yosys leaves out the clock gate, whose model is in tb/cells.
$(SCAN_CELLS): scripts/sim.mk
	mkdir -p $(dir $@)
	test $(words $(SCAN_CELL_LIBS)) -eq 15
	yosys -q -l $(dir $@)/yosys.log -p '$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

SCAN_ODB ?= build/tlb_slice/placed.odb
# Chains are stitched at placement and again, leaf by leaf, after the tree.
SCAN_REPORT ?= build/tlb_slice/reports/asap7/tlb_slice/base/$(if $(filter %placed.odb,$(SCAN_ODB)),scan_chains,scan_chains_leaf).rpt

.PHONY: check-scan-shift
check-scan-shift: $(SCAN_ODB) $(SCAN_CELLS)
	scripts/check_scan_shift.sh $(SCAN_ODB) $(SCAN_REPORT) $(SCAN_CELLS) $(CHECKS_DIR)/scan

# The check must reject a database in which one scan connection of chain 2 is cut.
.PHONY: check-scan-shift-rejects
check-scan-shift-rejects: $(SCAN_ODB) $(SCAN_CELLS)
	mkdir -p $(CHECKS_DIR)/scan_cut
	CUT_ODB_IN=$(SCAN_ODB) CUT_ODB_OUT=$(CHECKS_DIR)/scan_cut.odb \
		openroad -no_init -no_splash -exit tests/cases/cut_scan_chain.tcl
	! scripts/check_scan_shift.sh $(CHECKS_DIR)/scan_cut.odb $(SCAN_REPORT) $(SCAN_CELLS) $(CHECKS_DIR)/scan_cut \
		> $(CHECKS_DIR)/scan_cut.log 2>&1
	cat $(CHECKS_DIR)/scan_cut.log
	grep -q '^FAIL: chain 2 in the database' $(CHECKS_DIR)/scan_cut.log
	grep -q '^FAIL: chain 2 does not shift' $(CHECKS_DIR)/scan_cut.log
	! grep -q '^FAIL: chain [013]' $(CHECKS_DIR)/scan_cut.log
