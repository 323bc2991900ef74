# Revision A1: a copy of the frozen A0 RTL with the metal change applied

A1_DIR := build/a1
A1_RTL_FILES := $(patsubst rtl/%,$(A1_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))

# The patch must apply exactly, without fuzz, or the copy is not A1.
$(A1_DIR)/rtl.stamp: $(sort $(wildcard rtl/*.sv)) eco/a1/rtl.patch
	rm -rf $(A1_DIR)/rtl
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_DIR)/rtl
	patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(A1_DIR) < eco/a1/rtl.patch
	touch $@

$(A1_RTL_FILES): $(A1_DIR)/rtl.stamp

.PHONY: a1-rtl
a1-rtl: $(A1_DIR)/rtl.stamp

# Revision A1, slice: the metal change on A0's routed slice
A1_SLICE_DIR := build/tlb_slice_a1
A1_THREADS ?= 2
A1_SPARE_LIMIT := 30
A1_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
A1_SLICE_RTL := $(addprefix $(A1_DIR)/rtl/,tlb_pkg.sv sram_256x34.sv sram_256x64.sv clock_gate.sv \
	$(notdir $(sort $(wildcard rtl/slice_*.sv))) tlb_slice.sv)
A1_MACRO_LIBS = $(A1_PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(A1_PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
A1_SLOW_LIBS = $(foreach flavour,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword \
	$(sort $(wildcard $(A1_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_2*.lib*)))))

# A1 netlist by the flow's synthesis steps, so that its registers carry A0's names
$(A1_SLICE_DIR)/a1.v: $(A1_DIR)/rtl.stamp eco/a1/synth.tcl
	mkdir -p $(A1_SLICE_DIR)/logs
	ECO_DESIGN=tlb_slice ECO_RTL="$(A1_SLICE_RTL)" ECO_LIBS="$(A1_SLOW_LIBS) $(A1_MACRO_LIBS)" ECO_BLACKBOXES= \
		ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_HIERARCHICAL=1 ECO_KEEP_SIZE=1000 ECO_NETLIST=$@ FLOW_HOME=$(FLOW_HOME) \
		yosys -q -l $(A1_SLICE_DIR)/logs/synth.log -c eco/a1/synth.tcl > $(A1_SLICE_DIR)/logs/synth.out 2>&1 \
		|| { tail -20 $(A1_SLICE_DIR)/logs/synth.log; exit 1; }

# A0's final database is a prerequisite only while it is missing. Its own rule
# hangs on stage digests that a build folder seeded with A0's results lacks,
# and would rebuild A0 from synthesis, so a digest of its content stands in for
# its date.
A1_SLICE_BASE := build/tlb_slice/final.odb
$(A1_SLICE_DIR)/base.hash: flow-force $(if $(wildcard $(A1_SLICE_BASE)),,$(A1_SLICE_BASE))
	$(call stage_hash,$(A1_SLICE_BASE))

A1_SLICE_SCRIPTS = eco/a1/slice.tcl eco/a1/metal.tcl eco/a1/cone.py eco/a1/map.tcl eco/a1/route_held.tcl eco/a1/check_route.tcl \
	flow/lib/spares.tcl flow/lib/wire_rc.tcl constraints/tlb_slice.sdc
$(A1_SLICE_DIR)/final.odb: $(A1_SLICE_DIR)/base.hash $(A1_SLICE_DIR)/a1.v $(A1_SLICE_SCRIPTS)
	mkdir -p $(A1_SLICE_DIR)/logs
	ECO_ODB=$(A1_SLICE_BASE) ECO_A1_NETLIST=$(A1_SLICE_DIR)/a1.v ECO_DIR=$(A1_SLICE_DIR)/work \
		ECO_RESULTS=$(A1_SLICE_DIR) ECO_SDC=constraints/tlb_slice.sdc ECO_SPARE_LIMIT=$(A1_SPARE_LIMIT) \
		ECO_THREADS=$(A1_THREADS) PLATFORM_DIR=$(A1_PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads $(A1_THREADS) -exit eco/a1/slice.tcl \
		> $(A1_SLICE_DIR)/logs/slice.log 2>&1 || { tail -20 $(A1_SLICE_DIR)/logs/slice.log; exit 1; }
	grep -E '^eco: (no_fill|  |check|route round)|^compare:' $(A1_SLICE_DIR)/logs/slice.log
$(A1_SLICE_DIR)/final.def $(A1_SLICE_DIR)/final.v: $(A1_SLICE_DIR)/final.odb

# parasitics and the patched paths' timing, a session a corner
a1_slice_timing = ECO_ODB=$(A1_SLICE_DIR)/final.odb ECO_SDC=constraints/tlb_slice.sdc ECO_CORNER=$(1) \
	ECO_SPEF=$(A1_SLICE_DIR)/final.spef ECO_DIR=$(A1_SLICE_DIR)/work ECO_THREADS=$(A1_THREADS) \
	PLATFORM_DIR=$(A1_PLATFORM_DIR) openroad -no_init -no_splash -threads $(A1_THREADS) -exit eco/a1/extract.tcl \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
	grep -E '^eco: ' $(2).log; mv $(2).log $(2).rpt
$(A1_SLICE_DIR)/final.spef: $(A1_SLICE_DIR)/final.odb eco/a1/extract.tcl eco/a1/metal.tcl
	$(call a1_slice_timing,SS,$(A1_SLICE_DIR)/timing_slow)
$(A1_SLICE_DIR)/timing_slow.rpt: $(A1_SLICE_DIR)/final.spef
$(A1_SLICE_DIR)/timing_fast.rpt: $(A1_SLICE_DIR)/final.spef
	$(call a1_slice_timing,FF,$(A1_SLICE_DIR)/timing_fast)

# layout by the flow's own merge, with fixed dates
A1_SLICE_ORFS_RESULTS = $(A1_SLICE_DIR)/results/asap7/tlb_slice/base
$(A1_SLICE_DIR)/final.gds: $(A1_SLICE_DIR)/final.def
	mkdir -p $(A1_SLICE_ORFS_RESULTS) $(A1_SLICE_DIR)/logs/asap7/tlb_slice/base
	cp $(A1_SLICE_DIR)/final.def $(A1_SLICE_ORFS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tlb_slice/config.mk \
		WORK_HOME=$(A1_SLICE_DIR) FLOW_HOME=$(FLOW_HOME) do-gds > $(A1_SLICE_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(A1_SLICE_DIR)/logs/gds.log; exit 1; }
	cp $(A1_SLICE_ORFS_RESULTS)/6_final.gds $@
	python3 flow/lib/gds_fixed_date.py $@

# The compare must reject A0's own netlist, which lacks the change.
.PHONY: eco-a1-slice-rejects
eco-a1-slice-rejects: $(A1_SLICE_DIR)/final.odb
	python3 eco/a1/cone.py compare --a0 $(A1_SLICE_DIR)/work/a0.v --a1 $(A1_SLICE_DIR)/a1.v \
		--liberty $(A1_SLOW_LIBS) --out $(A1_SLICE_DIR)/rejects --ignore 'port:scan_out*' \
		> $(A1_SLICE_DIR)/logs/rejects.log 2>&1; test $$? -ne 0
	grep '^compare' $(A1_SLICE_DIR)/logs/rejects.log
	grep -q '^compare: ABC counterexample at' $(A1_SLICE_DIR)/logs/rejects.log

# Revision A1, unit: the sticky bounce flag on A0's routed top
A1_UNIT_DIR := build/tlb_unit_a1
A1_UNIT_RTL := $(patsubst rtl/%,$(A1_DIR)/rtl/%,rtl/tlb_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/sram_*.sv)) \
	$(sort $(wildcard rtl/unit_*.sv rtl/slice_*.sv)) rtl/tlb_slice.sv rtl/tlb_unit.sv)
A1_UNIT_MACRO_LIBS = $(A1_PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(A1_MACRO_LIBS)

# The top's synthesis is flat, with the slice a black box and its SRAMs named
# by their views, as ORFS runs it for A0.
$(A1_UNIT_DIR)/a1.v: $(A1_DIR)/rtl.stamp eco/a1/synth.tcl
	mkdir -p $(A1_UNIT_DIR)/logs
	ECO_DESIGN=tlb_unit ECO_RTL="$(A1_UNIT_RTL)" ECO_LIBS="$(A1_SLOW_LIBS) $(A1_UNIT_MACRO_LIBS)" ECO_BLACKBOXES=tlb_slice \
		ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_HIERARCHICAL=0 ECO_KEEP_SIZE=0 ECO_NETLIST=$@ FLOW_HOME=$(FLOW_HOME) \
		yosys -q -l $(A1_UNIT_DIR)/logs/synth.log -c eco/a1/synth.tcl > $(A1_UNIT_DIR)/logs/synth.out 2>&1 \
		|| { tail -20 $(A1_UNIT_DIR)/logs/synth.log; exit 1; }

# A0's top, and the views of the slices that A1's top holds: A1's own, since
# both revisions ship whole. A rehearsal may name another database and views.
A1_UNIT_BASE ?= build/tlb_unit/final.odb
A1_UNIT_SLICE_VIEWS ?= $(A1_SLICE_DIR)/views
A1_UNIT_SLICE_FILES = $(addprefix $(A1_UNIT_SLICE_VIEWS)/tlb_slice,.lef _slow.lib _fast.lib)
A1_UNIT_SDC = constraints/tlb_unit.sdc constraints/tlb_unit_views.sdc
A1_UNIT_SPARE_FLOPS = 1
$(A1_UNIT_DIR)/base.hash: flow-force $(if $(wildcard $(A1_UNIT_BASE)),,$(A1_UNIT_BASE))
	$(call stage_hash,$(A1_UNIT_BASE))

A1_UNIT_SCRIPTS = eco/a1/unit.tcl eco/a1/metal.tcl eco/a1/cone.py eco/a1/map.tcl eco/a1/unit_plan.tcl \
	eco/a1/spare_plan.py eco/a1/unit_route_held.tcl eco/a1/check_route.tcl flow/lib/spares.tcl flow/lib/wire_rc.tcl $(A1_UNIT_SDC)
a1_unit_stage = mkdir -p $(2)/logs && ECO_ODB=$(A1_UNIT_BASE) ECO_A1_NETLIST=$(A1_UNIT_DIR)/a1.v ECO_DIR=$(2)/work \
	ECO_RESULTS=$(2) ECO_SDC="$(A1_UNIT_SDC)" ECO_SLICE_LEF=$(A1_UNIT_SLICE_VIEWS)/tlb_slice.lef \
	ECO_SLICE_LIB_SLOW=$(A1_UNIT_SLICE_VIEWS)/tlb_slice_slow.lib ECO_SLICE_LIB_FAST=$(A1_UNIT_SLICE_VIEWS)/tlb_slice_fast.lib \
	ECO_SPARE_LIMIT=$(A1_SPARE_LIMIT) ECO_SPARE_FLOPS=$(A1_UNIT_SPARE_FLOPS) ECO_THREADS=$(A1_THREADS) ECO_ESTIMATE=$(1) PLATFORM_DIR=$(A1_PLATFORM_DIR) \
	FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(A1_THREADS) -exit eco/a1/unit.tcl \
	> $(2)/logs/unit.log 2>&1; status=$$?; \
	grep -E '^eco: (bounce|  |register|spare|clock of|patch input|_[0-9]+_ |placement estimate|check|route round|[0-9]+ (nets|touched|loads|instances))|^compare:|^plan: (model|groups)' \
	$(2)/logs/unit.log; [ $$status -eq 0 ] || { tail -20 $(2)/logs/unit.log; exit 1; }
$(A1_UNIT_DIR)/final.odb: $(A1_UNIT_DIR)/base.hash $(A1_UNIT_DIR)/a1.v $(A1_UNIT_SCRIPTS) $(A1_UNIT_SLICE_FILES)
	$(call a1_unit_stage,0,$(A1_UNIT_DIR))
$(A1_UNIT_DIR)/final.def $(A1_UNIT_DIR)/final.v: $(A1_UNIT_DIR)/final.odb

# parasitics and the patched paths' timing, a session a corner and mode; the
# SS session in func mode extracts, the others read its parasitics. A report
# takes its name only when no patch pin misses, so a miss is never up to date.
a1_unit_timing_run = for mode in func shift; do \
	ECO_ODB=$(1) ECO_SDC="$(A1_UNIT_SDC)" ECO_CORNER=$(2) ECO_MODE=$$mode ECO_SPEF=$(3) ECO_DIR=$(dir $(1))work \
	ECO_SLICE_LIB=$(A1_UNIT_SLICE_VIEWS)/tlb_slice_$(if $(filter SS,$(2)),slow,fast).lib ECO_THREADS=$(A1_THREADS) \
	PLATFORM_DIR=$(A1_PLATFORM_DIR) openroad -no_init -no_splash -threads $(A1_THREADS) -exit eco/a1/unit_timing.tcl \
	> $(4)_$$mode.log 2>&1 || { tail -20 $(4)_$$mode.log; exit 1; }; grep -E '^eco: ' $(4)_$$mode.log; done; \
	cat $(4)_func.log $(4)_shift.log > $(4).log; rm $(4)_func.log $(4)_shift.log
a1_unit_timing_judge = if grep -q '^eco: .* misses .* by ' $(1).log; then \
	echo "$(1).log: the patched paths miss"; exit 1; fi; mv $(1).log $(1).rpt
A1_UNIT_TIMING_INPUTS = eco/a1/unit_timing.tcl eco/a1/metal.tcl flow/lib/wire_rc.tcl $(A1_UNIT_SDC) $(A1_UNIT_SLICE_FILES)
$(A1_UNIT_DIR)/final.spef: $(A1_UNIT_DIR)/final.odb $(A1_UNIT_TIMING_INPUTS)
	$(call a1_unit_timing_run,$(A1_UNIT_DIR)/final.odb,SS,$(A1_UNIT_DIR)/work/final.spef,$(A1_UNIT_DIR)/timing_slow)
	$(call a1_unit_timing_judge,$(A1_UNIT_DIR)/timing_slow)
	mv $(A1_UNIT_DIR)/work/final.spef $@
$(A1_UNIT_DIR)/timing_slow.rpt: $(A1_UNIT_DIR)/final.spef
$(A1_UNIT_DIR)/timing_fast.rpt: $(A1_UNIT_DIR)/final.spef
	$(call a1_unit_timing_run,$(A1_UNIT_DIR)/final.odb,FF,$<,$(A1_UNIT_DIR)/timing_fast)
	$(call a1_unit_timing_judge,$(A1_UNIT_DIR)/timing_fast)

# Layout by the flow's own merge, with fixed dates. The slices merged in are
# A1's, so that the unit's XOR judges both levels against A0's unit.
A1_UNIT_ORFS_RESULTS = $(A1_UNIT_DIR)/results/asap7/tlb_unit/base
A1_UNIT_SLICE_GDS ?= $(A1_UNIT_SLICE_VIEWS)/tlb_slice.gds
$(A1_UNIT_DIR)/final.gds: $(A1_UNIT_DIR)/final.def $(A1_UNIT_SLICE_GDS)
	mkdir -p $(A1_UNIT_ORFS_RESULTS) $(A1_UNIT_DIR)/logs/asap7/tlb_unit/base
	cp $(A1_UNIT_DIR)/final.def $(A1_UNIT_ORFS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tlb_unit/config.mk \
		WORK_HOME=$(A1_UNIT_DIR) FLOW_HOME=$(FLOW_HOME) UNIT_SLICE_LEF=$(abspath $(A1_UNIT_SLICE_VIEWS)/tlb_slice.lef) \
		UNIT_SLICE_GDS=$(abspath $(A1_UNIT_SLICE_GDS)) do-gds > $(A1_UNIT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(A1_UNIT_DIR)/logs/gds.log; exit 1; }
	cp $(A1_UNIT_ORFS_RESULTS)/6_final.gds $@
	python3 flow/lib/gds_fixed_date.py $@

# Hand-off views: the netlist, layout, parasitics and DEF as they are, and the
# abstract, timing models and SDC of each mode made as for A0 (flow/unit.mk),
# on A1's database with A1's slices
A1_UNIT_VIEWS_DIR = $(A1_UNIT_DIR)/views
A1_UNIT_VIEW_SLICE_LIBS = $(addprefix $(A1_UNIT_SLICE_VIEWS)/tlb_slice_,slow.lib typical.lib fast.lib)
A1_UNIT_VIEW_INPUTS = $(A1_UNIT_DIR)/final.odb $(A1_UNIT_DIR)/final.spef $(A1_UNIT_VIEW_SLICE_LIBS) \
	flow/lib/views.tcl flow/lib/views_sdc.tcl flow/lib/wire_rc.tcl $(A1_UNIT_SDC)
A1_UNIT_VIEWS = $(addprefix $(A1_UNIT_VIEWS_DIR)/tlb_unit,.v .def .spef .gds .lef _slow.lib _typical.lib _fast.lib \
	_func.sdc _shift.sdc)
$(A1_UNIT_VIEWS_DIR)/tlb_unit.%: $(A1_UNIT_DIR)/final.%
	mkdir -p $(dir $@)
	cp $< $@
$(A1_UNIT_VIEWS_DIR)/tlb_unit.lef: $(A1_UNIT_VIEWS_DIR)/tlb_unit_slow.lib
$(A1_UNIT_VIEWS_DIR)/tlb_unit_slow.lib: $(A1_UNIT_VIEW_INPUTS)
	$(call unit_view_model,$(A1_UNIT_DIR)/final.odb,$(A1_UNIT_DIR)/final.spef,SS,$@,$(A1_UNIT_VIEWS_DIR)/tlb_unit.lef,$(word 1,$(A1_UNIT_VIEW_SLICE_LIBS)),$(A1_THREADS))
$(A1_UNIT_VIEWS_DIR)/tlb_unit_typical.lib: $(A1_UNIT_VIEW_INPUTS)
	$(call unit_view_model,$(A1_UNIT_DIR)/final.odb,$(A1_UNIT_DIR)/final.spef,TT,$@,,$(word 2,$(A1_UNIT_VIEW_SLICE_LIBS)),$(A1_THREADS))
$(A1_UNIT_VIEWS_DIR)/tlb_unit_fast.lib: $(A1_UNIT_VIEW_INPUTS)
	$(call unit_view_model,$(A1_UNIT_DIR)/final.odb,$(A1_UNIT_DIR)/final.spef,FF,$@,,$(word 3,$(A1_UNIT_VIEW_SLICE_LIBS)),$(A1_THREADS))
$(A1_UNIT_VIEWS_DIR)/tlb_unit_%.sdc: $(A1_UNIT_VIEW_INPUTS)
	$(call unit_view_sdc,$(A1_UNIT_DIR)/final.odb,$(A1_UNIT_DIR)/final.spef,$*,$@,$(A1_UNIT_VIEW_SLICE_LIBS),$(A1_THREADS))

# The compare must reject A0's own netlist, which lacks the change.
.PHONY: eco-a1-unit eco-a1-unit-rejects views-a1-unit check-views-a1-unit
eco-a1-unit: $(A1_UNIT_DIR)/final.odb $(A1_UNIT_DIR)/final.gds $(A1_UNIT_DIR)/timing_slow.rpt \
	$(A1_UNIT_DIR)/timing_fast.rpt
views-a1-unit: $(A1_UNIT_VIEWS)
check-views-a1-unit:
	mkdir -p $(A1_UNIT_VIEWS_DIR)_check
	$(call unit_views_check,$(A1_UNIT_VIEWS_DIR),$(A1_UNIT_VIEWS),$(word 1,$(A1_UNIT_VIEW_SLICE_LIBS)),$(A1_UNIT_VIEWS_DIR)_check) \
		> $(A1_UNIT_VIEWS_DIR)_check/check.log 2>&1; status=$$?; cat $(A1_UNIT_VIEWS_DIR)_check/check.log; exit $$status
eco-a1-unit-rejects: $(A1_UNIT_DIR)/final.odb
	python3 eco/a1/cone.py compare --a0 $(A1_UNIT_DIR)/work/a0.v --a1 $(A1_UNIT_DIR)/a1.v \
		--liberty $(A1_SLOW_LIBS) --out $(A1_UNIT_DIR)/rejects --ignore 'port:scan_out*' \
		> $(A1_UNIT_DIR)/logs/rejects.log 2>&1; test $$? -ne 0
	grep '^compare' $(A1_UNIT_DIR)/logs/rejects.log
	grep -q '^compare: ABC counterexample at' $(A1_UNIT_DIR)/logs/rejects.log

# Rehearsal of the top's change on a placed database: the netlist edit, the
# spares and the patched paths on placement estimates, without the route.
A1_UNIT_ESTIMATE_DIR = $(A1_UNIT_DIR)/estimate
.PHONY: eco-a1-unit-estimate
eco-a1-unit-estimate: $(A1_UNIT_DIR)/base.hash $(A1_UNIT_DIR)/a1.v $(A1_UNIT_SCRIPTS) $(A1_UNIT_SLICE_FILES) \
	$(A1_UNIT_TIMING_INPUTS)
	rm -rf $(A1_UNIT_ESTIMATE_DIR)
	$(call a1_unit_stage,1,$(A1_UNIT_ESTIMATE_DIR))
	$(call a1_unit_timing_run,$(A1_UNIT_ESTIMATE_DIR)/estimate.odb,SS,,$(A1_UNIT_ESTIMATE_DIR)/timing_slow)
	$(call a1_unit_timing_run,$(A1_UNIT_ESTIMATE_DIR)/estimate.odb,FF,,$(A1_UNIT_ESTIMATE_DIR)/timing_fast)
	$(call a1_unit_timing_judge,$(A1_UNIT_ESTIMATE_DIR)/timing_fast)
	$(call a1_unit_timing_judge,$(A1_UNIT_ESTIMATE_DIR)/timing_slow)

# A1 against A0 on every layer through M1, which a metal-only revision must
# leave as they are. The unit's layouts hold the slice's own, merged in by the
# unit's GDS step, so the unit XOR covers both levels.
PYTHON_EXE ?= python3
XOR_DECK = $(A1_PLATFORM_DIR)/drc/asap7.lydrc
XOR_THREADS ?= $(A1_THREADS)
XOR_SLICE_A0 := build/tlb_slice/final.gds
XOR_SLICE_A1 := $(A1_SLICE_DIR)/final.gds
XOR_UNIT_A0 := build/tlb_unit/final.gds
XOR_UNIT_A1 := $(A1_UNIT_DIR)/final.gds

# A layout is a prerequisite only while it is missing, as A0's database is for
# base.hash above. The unit's A1 layout comes from its stage, on A0's routed
# top and A1's slice; A0's unit layout merges A0's slice, so the unit XOR
# judges the slices' change and the top's together.
xor_missing = $(foreach layout,$(1),$(if $(wildcard $(layout)),,$(layout)))
xor_run = mkdir -p $(3) && $(PYTHON_EXE) eco/xor.py --deck $(XOR_DECK) --threads $(XOR_THREADS) --report $(3) \
	$(1) $(2) > $(3)/xor.log 2>&1; status=$$?; cat $(3)/xor.log; exit $$status

.PHONY: xor-a1-slice xor-a1-unit
xor-a1-slice: $(call xor_missing,$(XOR_SLICE_A1) $(XOR_SLICE_A0))
	$(call xor_run,$(XOR_SLICE_A0),$(XOR_SLICE_A1),$(A1_SLICE_DIR)/xor)
xor-a1-unit: $(call xor_missing,$(XOR_UNIT_A1) $(XOR_UNIT_A0))
	$(call xor_run,$(XOR_UNIT_A0),$(XOR_UNIT_A1),$(A1_UNIT_DIR)/xor)

# The XOR must reject two bad copies of the good A1: one with a spare gate
# moved by a site (every XOR2x1 in the slice is a spare) and one with an extra
# M1 rectangle. A third copy, with a via whose M1 landing lies inside a pin of
# that gate, must pass. Each copy is held against the good A1 rather than A0,
# so that only its own change can fail it, and an error of the script is no
# reject.
XOR_REJECTS_DIR = $(A1_SLICE_DIR)/xor/rejects
xor_copy = $(PYTHON_EXE) eco/xor.py --deck $(XOR_DECK) --threads $(XOR_THREADS) --report $(XOR_REJECTS_DIR)/$(1) \
	$(XOR_SLICE_A1) $(XOR_REJECTS_DIR)/$(1).gds > $(XOR_REJECTS_DIR)/$(1).log 2>&1; \
	status=$$?; cat $(XOR_REJECTS_DIR)/$(1).log; [ $$status -eq $(2) ]

.PHONY: xor-a1-slice-rejects
xor-a1-slice-rejects: $(call xor_missing,$(XOR_SLICE_A1))
	rm -rf $(XOR_REJECTS_DIR)
	mkdir -p $(XOR_REJECTS_DIR)
	$(PYTHON_EXE) eco/xor_rejects.py --deck $(XOR_DECK) --spare XOR2x1_ASAP7_75t_R $(XOR_SLICE_A1) $(XOR_REJECTS_DIR)
	$(call xor_copy,via_in_pin,0)
	$(call xor_copy,moved_spare,1)
	$(call xor_copy,extra_m1,1)
	grep -q '^FAIL: tlb_slice: XOR not empty on [0-9]* of [0-9]* layers (.*\b7/0\b' $(XOR_REJECTS_DIR)/moved_spare.log
	grep -q '^FAIL: tlb_slice: XOR not empty on 1 of [0-9]* layers (19/0)$$' $(XOR_REJECTS_DIR)/extra_m1.log

# hand-off views, each timing model in a session of its own corner
a1_slice_view = mkdir -p $(dir $(3)) && VIEW_ODB=$(A1_SLICE_DIR)/final.odb VIEW_SPEF=$(A1_SLICE_DIR)/final.spef \
	VIEW_CORNER=$(1) VIEW_LIB=$(3) VIEW_LEF=$(2) VIEW_LEF_LAYERS="M1 M2 M3 M4 M5 M6" VIEW_SDC=constraints/tlb_slice.sdc \
	PLATFORM_DIR=$(A1_PLATFORM_DIR) \
	openroad -no_init -no_splash -threads $(A1_THREADS) -exit flow/lib/views.tcl > $(basename $(3)).log 2>&1 \
	|| { tail -20 $(basename $(3)).log; exit 1; }
A1_SLICE_VIEW_INPUTS = $(A1_SLICE_DIR)/final.odb $(A1_SLICE_DIR)/final.spef flow/lib/views.tcl constraints/tlb_slice.sdc
A1_SLICE_VIEWS = $(addprefix $(A1_SLICE_DIR)/views/tlb_slice,.lef _slow.lib _typical.lib _fast.lib .v .spef .gds .sdc)
$(A1_SLICE_DIR)/views/tlb_slice.lef: $(A1_SLICE_DIR)/views/tlb_slice_slow.lib
$(A1_SLICE_DIR)/views/tlb_slice_slow.lib: $(A1_SLICE_VIEW_INPUTS)
	$(call a1_slice_view,SS,$(A1_SLICE_DIR)/views/tlb_slice.lef,$@)
$(A1_SLICE_DIR)/views/tlb_slice_typical.lib: $(A1_SLICE_VIEW_INPUTS)
	$(call a1_slice_view,TT,,$@)
$(A1_SLICE_DIR)/views/tlb_slice_fast.lib: $(A1_SLICE_VIEW_INPUTS)
	$(call a1_slice_view,FF,,$@)
$(A1_SLICE_DIR)/views/tlb_slice.%: $(A1_SLICE_DIR)/final.%
	mkdir -p $(dir $@)
	cp $< $@
$(A1_SLICE_DIR)/views/tlb_slice.sdc: constraints/tlb_slice.sdc
	mkdir -p $(dir $@)
	cp $< $@

.PHONY: eco-a1-slice views-a1-slice
eco-a1-slice: $(A1_SLICE_DIR)/final.odb $(A1_SLICE_DIR)/final.gds $(A1_SLICE_DIR)/timing_slow.rpt \
	$(A1_SLICE_DIR)/timing_fast.rpt
views-a1-slice: $(A1_SLICE_VIEWS)
