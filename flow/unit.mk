# tlb_unit on ORFS: synthesis with the slices as macros, floorplan, placement,
# clock tree and routing
#
# Uses orfs, orfs_results and stage_hash from the flow's main make file.

UNIT_RTL = $(or $(VERILOG_FILES),rtl/tlb_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/sram_*.sv)) \
	$(sort $(wildcard rtl/unit_*.sv rtl/slice_*.sv)) rtl/tlb_slice.sv rtl/tlb_unit.sv)

# The slice abstract (LEF, and Liberty at the slow and fast corners) is the
# released copy of the routed slice's views (views/tlb_slice), so the top's
# layout does not wait for the slice's own build, and check-slice-views holds
# the copy to the slice that the top merges. The tree-stage views
# (build/tlb_slice/views/cts) are not used, since their clock-to-output at SS
# is 22 ps longer on average than the routed slice's (s12) and a top tree
# balanced to them is off at the final views.
UNIT_SLICE_VIEWS_DIR ?= views/tlb_slice
UNIT_SLICE_LEF ?= $(UNIT_SLICE_VIEWS_DIR)/tlb_slice.lef
UNIT_SLICE_LIB_SLOW ?= $(UNIT_SLICE_VIEWS_DIR)/tlb_slice_slow.lib
UNIT_SLICE_LIB_FAST ?= $(UNIT_SLICE_VIEWS_DIR)/tlb_slice_fast.lib
# The ECO and the final stage take the routed slice's views, whose size and
# pins must match the LEF that the top was laid out with (the same file unless
# the early views were named).
UNIT_FINAL_VIEWS_DIR ?= build/tlb_slice/views
UNIT_SLICE_GDS ?= $(UNIT_FINAL_VIEWS_DIR)/tlb_slice.gds
UNIT_FINAL_VIEWS = $(addprefix $(UNIT_FINAL_VIEWS_DIR)/tlb_slice,.lef _slow.lib _fast.lib .gds)
unit_final_views = UNIT_SLICE_LIB_SLOW=$(abspath $(UNIT_FINAL_VIEWS_DIR)/tlb_slice_slow.lib) \
	UNIT_SLICE_LIB_FAST=$(abspath $(UNIT_FINAL_VIEWS_DIR)/tlb_slice_fast.lib)
UNIT_SLICE_VIEWS = $(UNIT_SLICE_LEF) $(UNIT_SLICE_LIB_SLOW) $(UNIT_SLICE_LIB_FAST)

# Stages after synthesis take the netlist as made, so a newer slice view
# never starts synthesis again inside ORFS.
unit_orfs = $(call orfs,tlb_unit) SYNTH_NETLIST_FILES=build/tlb_unit/synth.v \
	UNIT_SLICE_LEF=$(abspath $(UNIT_SLICE_LEF)) \
	UNIT_SLICE_LIB_SLOW=$(abspath $(UNIT_SLICE_LIB_SLOW)) \
	UNIT_SLICE_LIB_FAST=$(abspath $(UNIT_SLICE_LIB_FAST)) \
	UNIT_SLICE_GDS=$(abspath $(UNIT_SLICE_GDS))
UNIT_RESULTS = $(call orfs_results,tlb_unit)

# The netlist does not depend on the slice's views or the flow's later
# settings, so synthesis hashes its own inputs only.
UNIT_SYNTH_INPUTS = flow/tlb_unit/config.mk flow/tlb_unit/synth_canonicalize.tcl $(UNIT_RTL)
UNIT_FLOORPLAN_INPUTS = flow/tlb_unit/floorplan.mk flow/tlb_unit/setup.tcl \
	flow/tlb_unit/floorplan.tcl flow/tlb_unit/pdn.tcl constraints/tlb_unit.sdc \
	$(addprefix flow/lib/,macros.tcl pins.tcl scan.tcl tapcell.tcl wire_rc.tcl) $(UNIT_SLICE_VIEWS)
UNIT_PLACE_INPUTS = flow/tlb_unit/place.mk flow/tlb_unit/global_place_pre.tcl flow/tlb_unit/place.tcl flow/tlb_unit/place_repair.tcl \
	flow/lib/fanout_limit.tcl
UNIT_CLOCK_INPUTS = flow/tlb_unit/clock.mk flow/tlb_unit/clock_pre.tcl flow/tlb_unit/clock.tcl \
	flow/tlb_unit/clock_tree.tcl flow/lib/clock_tree.tcl
UNIT_ROUTE_INPUTS = flow/tlb_unit/route.mk flow/tlb_unit/global_route_pre.tcl flow/tlb_unit/global_route_repair.tcl \
	flow/tlb_unit/detail_route_pre.tcl flow/lib/connect_supplies.tcl

build/tlb_unit/synth.hash: flow-force
	$(call stage_hash,$(UNIT_SYNTH_INPUTS))
# The views are read, never made, from here: the slice flow's own rules would
# otherwise run the slice's stages again under the top's make.
build/tlb_unit/floorplan.hash: flow-force
	@for view in $(UNIT_SLICE_VIEWS); do \
		test -s $$view || { echo "$$view: no released slice view (make release-slice-views)"; exit 1; }; \
	done
	$(call stage_hash,$(UNIT_FLOORPLAN_INPUTS))
build/tlb_unit/place.hash: flow-force
	$(call stage_hash,$(UNIT_PLACE_INPUTS))
build/tlb_unit/clock.hash: flow-force
	$(call stage_hash,$(UNIT_CLOCK_INPUTS))
build/tlb_unit/route.hash: flow-force
	$(call stage_hash,$(UNIT_ROUTE_INPUTS))

build/tlb_unit/synth.v: build/tlb_unit/synth.hash
	$(call orfs,tlb_unit) do-yosys-canonicalize do-yosys
	cp $(UNIT_RESULTS)/1_2_yosys.v $@
	cp build/tlb_unit/reports/asap7/tlb_unit/base/synth_stat.txt build/tlb_unit/synth_stat.txt

# ORFS copies the constraints at synthesis only, which the netlist may
# predate, so they are copied again here.
build/tlb_unit/floorplan.odb: build/tlb_unit/synth.v build/tlb_unit/floorplan.hash
	mkdir -p $(UNIT_RESULTS)
	cp constraints/tlb_unit.sdc $(UNIT_RESULTS)/1_2_yosys.sdc
	$(unit_orfs) do-1_synth do-floorplan
	cp $(UNIT_RESULTS)/2_floorplan.odb $@

# Placement repairs setup only. The slice's hold arcs carry its insertion
# delay, which an ideal top clock does not match, so hold waits for the tree.
build/tlb_unit/placed.odb: build/tlb_unit/floorplan.odb build/tlb_unit/place.hash
	rm -f $(UNIT_RESULTS)/3_6_place_repair_timing.odb
	$(unit_orfs) do-place
	$(unit_orfs) run RUN_SCRIPT=flow/tlb_unit/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(UNIT_RESULTS)/3_6_place_repair_timing.odb $@
	cp $(UNIT_RESULTS)/3_place.sdc build/tlb_unit/placed.sdc

# The tree starts from the repaired placement, whatever ORFS left in 3_place.
build/tlb_unit/cts.odb: build/tlb_unit/placed.odb build/tlb_unit/clock.hash
	cp build/tlb_unit/placed.odb $(UNIT_RESULTS)/3_place.odb
	cp build/tlb_unit/placed.sdc $(UNIT_RESULTS)/3_place.sdc
	$(unit_orfs) do-cts
	cp $(UNIT_RESULTS)/4_cts.odb $@
	cp $(UNIT_RESULTS)/4_cts.sdc build/tlb_unit/cts.sdc

build/tlb_unit/grt.odb: build/tlb_unit/cts.odb build/tlb_unit/route.hash
	$(unit_orfs) do-5_1_grt
	cp $(UNIT_RESULTS)/5_1_grt.odb $@

# The top's detailed route is the longest step of the two levels.
UNIT_ROUTE_CORES ?= 12
build/tlb_unit/detail.hash: flow-force
	$(call stage_hash,flow/tlb_unit/route.mk, route-threads $(UNIT_ROUTE_CORES))

build/tlb_unit/routed.odb: build/tlb_unit/grt.odb build/tlb_unit/detail.hash
	$(unit_orfs) NUM_CORES=$(UNIT_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(UNIT_RESULTS)/5_route.odb $@

# timing ECO on the routed top, on extracted parasitics: threshold-voltage
# swaps for setup, then hold buffers on the nets that still miss; last, as in
# the slice, a VIA12 and an M2 stub on every spare and unloaded output, so that
# revision A1 needs no change on M1 or V0
# The slice instances' early derate, 0.95 less 6.8%, covers the largest gap
# between the slice views and flat timing that t26 showed at either corner
# (23.7 ps of a 350 ps arc at SS, 12.4 ps of 209 ps at FF).
UNIT_ECO_SETTINGS = ECO_SETUP_MARGIN=5 ECO_HOLD_GUARD=25 ECO_HOLD_MARGIN=3 ECO_HOLD_BUFFERS=0 \
	ECO_SPEF_BY_CORNER=1 ECO_HOLD_SWAP_MARGIN=3 ECO_SLICE_EARLY_DERATE=0.885
build/tlb_unit/eco.hash: flow-force
	@for view in $(UNIT_FINAL_VIEWS); do \
		test -s $$view || { echo "$$view: no routed slice view; build the slice's views first"; exit 1; }; \
	done
	@diff <(sed -e '/^#/d' -e '/^ *OBS/,/^ *END/d' $(UNIT_SLICE_LEF)) \
		<(sed -e '/^#/d' -e '/^ *OBS/,/^ *END/d' $(UNIT_FINAL_VIEWS_DIR)/tlb_slice.lef) \
		> /dev/null || { echo "the routed slice's size or pins differ from $(UNIT_SLICE_LEF)"; exit 1; }
	$(call stage_hash,flow/lib/eco_timing.tcl flow/lib/eco_apply.tcl flow/lib/eco_hold.tcl flow/lib/spare_stubs.tcl constraints/tlb_unit.sdc $(UNIT_FINAL_VIEWS), route-threads $(UNIT_ROUTE_CORES) $(UNIT_ECO_SETTINGS))

build/tlb_unit/eco.odb: build/tlb_unit/routed.odb build/tlb_unit/eco.hash
	cp build/tlb_unit/routed.odb $(UNIT_RESULTS)/5_route.odb
	$(unit_orfs) $(unit_final_views) NUM_CORES=$(UNIT_ROUTE_CORES) ECO_SDC=constraints/tlb_unit.sdc $(UNIT_ECO_SETTINGS) \
		run RUN_SCRIPT=flow/lib/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SWAPS=$(UNIT_RESULTS)/5_4_eco_swaps.txt
	$(unit_orfs) $(unit_final_views) run RUN_SCRIPT=flow/lib/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
		ECO_SWAPS=$(UNIT_RESULTS)/5_4_eco_swaps.txt
	$(unit_orfs) $(unit_final_views) NUM_CORES=$(UNIT_ROUTE_CORES) ECO_SDC=constraints/tlb_unit.sdc $(UNIT_ECO_SETTINGS) \
		run RUN_SCRIPT=flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold \
		ECO_SPEF=$(UNIT_RESULTS)/5_4_eco.spef
	$(unit_orfs) $(unit_final_views) run RUN_SCRIPT=flow/lib/spare_stubs.tcl RUN_LOG_NAME_STEM=5_7_spare_stubs
	cp $(UNIT_RESULTS)/5_route.odb $@

# final database, netlist, parasitics and layout
UNIT_FINAL = $(addprefix build/tlb_unit/final.,odb gds v spef sdc)
$(filter-out %.odb,$(UNIT_FINAL)): build/tlb_unit/final.odb
build/tlb_unit/final.odb: build/tlb_unit/eco.odb
	test -s $(UNIT_SLICE_GDS) || { echo "$(UNIT_SLICE_GDS): no slice layout"; exit 1; }
	cp build/tlb_unit/eco.odb $(UNIT_RESULTS)/5_route.odb
	$(unit_orfs) $(unit_final_views) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for kind in gds v spef sdc; do cp $(UNIT_RESULTS)/6_final.$$kind build/tlb_unit/final.$$kind; done
	python3 flow/lib/gds_fixed_date.py build/tlb_unit/final.gds
	cp $(UNIT_RESULTS)/6_final.odb $@

# Hand-off views: the abstract, a timing model per corner and the SDC of each
# sign-off mode, beside copies of the layout, netlist and parasitics. Each
# timing model is written in a session of its own corner, because with several
# corners loaded the fast model takes the slow delays. The slices are macros
# with the routed slice's Liberty, read and never made here, as for the ECO.
# A rehearsal names an earlier stage, with its parasitics estimated from
# placement (UNIT_VIEWS_STAGE=placed UNIT_VIEWS_SPEF= UNIT_VIEWS_DIR=...); that
# stage has no layout or parasitics to copy.
UNIT_VIEWS_DIR ?= build/tlb_unit/views
UNIT_VIEWS_STAGE ?= final
UNIT_VIEWS_ODB = build/tlb_unit/$(UNIT_VIEWS_STAGE).odb
UNIT_VIEWS_SPEF ?= build/tlb_unit/$(UNIT_VIEWS_STAGE).spef
UNIT_VIEWS_SLICE_LIBS ?= $(addprefix $(UNIT_FINAL_VIEWS_DIR)/tlb_slice_,slow.lib typical.lib fast.lib)
UNIT_VIEW_SDC = constraints/tlb_unit.sdc constraints/tlb_unit_views.sdc
UNIT_VIEW_SCRIPTS = flow/lib/views.tcl flow/lib/views_sdc.tcl flow/lib/wire_rc.tcl $(UNIT_VIEW_SDC)
UNIT_VIEWS_MADE = $(addprefix $(UNIT_VIEWS_DIR)/tlb_unit,.lef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc)
UNIT_VIEWS = $(UNIT_VIEWS_MADE) $(addprefix $(UNIT_VIEWS_DIR)/tlb_unit,.v .spef .gds)

# timing model, and the abstract with it: $(1) database, $(2) parasitics or
# empty, $(3) corner, $(4) Liberty, $(5) LEF or empty, $(6) slice Liberty at
# that corner, $(7) threads
unit_view_model = mkdir -p $(dir $(4)) && VIEW_ODB=$(1) VIEW_SPEF=$(2) VIEW_CORNER=$(3) VIEW_LIB=$(4) VIEW_LEF=$(5) \
	VIEW_LEF_LAYERS="M1 M2 M3 M4 M5 M6 M7" VIEW_SDC="$(UNIT_VIEW_SDC)" VIEW_MACRO_LIBS=$(6) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(7) -exit flow/lib/views.tcl > $(basename $(4)).log 2>&1 \
	|| { tail -20 $(basename $(4)).log; exit 1; }
# SDC of one mode: $(1) database, $(2) parasitics or empty, $(3) mode, $(4) SDC,
# $(5) slice Liberty at SS, TT and FF, $(6) threads
unit_view_sdc = mkdir -p $(dir $(4)) && VIEW_ODB=$(1) VIEW_SPEF=$(2) VIEW_MODE=$(3) VIEW_SDC_OUT=$(4) \
	VIEW_SDC="$(UNIT_VIEW_SDC)" VIEW_MACRO_LIBS_SS=$(word 1,$(5)) VIEW_MACRO_LIBS_TT=$(word 2,$(5)) \
	VIEW_MACRO_LIBS_FF=$(word 3,$(5)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(6) -exit flow/lib/views_sdc.tcl > $(basename $(4)).log 2>&1 \
	|| { tail -20 $(basename $(4)).log; exit 1; }
unit_view_slice_libs = for view in $(1); do \
	test -s $$view || { echo "$$view: no routed slice view; build the slice's views first"; exit 1; }; done

UNIT_VIEW_INPUTS = $(UNIT_VIEWS_ODB) $(UNIT_VIEWS_SPEF) $(UNIT_VIEW_SCRIPTS)
$(UNIT_VIEWS_DIR)/tlb_unit.lef: $(UNIT_VIEWS_DIR)/tlb_unit_slow.lib
$(UNIT_VIEWS_DIR)/tlb_unit_slow.lib: $(UNIT_VIEW_INPUTS)
	$(call unit_view_slice_libs,$(UNIT_VIEWS_SLICE_LIBS))
	$(call unit_view_model,$(UNIT_VIEWS_ODB),$(UNIT_VIEWS_SPEF),SS,$@,$(UNIT_VIEWS_DIR)/tlb_unit.lef,$(word 1,$(UNIT_VIEWS_SLICE_LIBS)),$(NUM_CORES))
$(UNIT_VIEWS_DIR)/tlb_unit_typical.lib: $(UNIT_VIEW_INPUTS)
	$(call unit_view_slice_libs,$(UNIT_VIEWS_SLICE_LIBS))
	$(call unit_view_model,$(UNIT_VIEWS_ODB),$(UNIT_VIEWS_SPEF),TT,$@,,$(word 2,$(UNIT_VIEWS_SLICE_LIBS)),$(NUM_CORES))
$(UNIT_VIEWS_DIR)/tlb_unit_fast.lib: $(UNIT_VIEW_INPUTS)
	$(call unit_view_slice_libs,$(UNIT_VIEWS_SLICE_LIBS))
	$(call unit_view_model,$(UNIT_VIEWS_ODB),$(UNIT_VIEWS_SPEF),FF,$@,,$(word 3,$(UNIT_VIEWS_SLICE_LIBS)),$(NUM_CORES))
$(UNIT_VIEWS_DIR)/tlb_unit_%.sdc: $(UNIT_VIEW_INPUTS)
	$(call unit_view_slice_libs,$(UNIT_VIEWS_SLICE_LIBS))
	$(call unit_view_sdc,$(UNIT_VIEWS_ODB),$(UNIT_VIEWS_SPEF),$*,$@,$(UNIT_VIEWS_SLICE_LIBS),$(NUM_CORES))
$(UNIT_VIEWS_DIR)/tlb_unit.%: build/tlb_unit/$(UNIT_VIEWS_STAGE).%
	mkdir -p $(dir $@)
	cp $< $@

# netlist of the placed top, for a rehearsal
build/tlb_unit/placed.v: build/tlb_unit/placed.odb
	openroad -no_init -no_splash -exit /dev/stdin <<< "read_db $<; write_verilog $@" > /dev/null

.PHONY: views-unit
views-unit: $(UNIT_VIEWS)

# The check judges the folder as it is, so a view that was never made fails
# it. Its SDC sessions read the netlist of the folder with the kit's slow
# cells, the page-walk cache SRAM and the slice at SS: $(1) views folder,
# $(2) views, $(3) slice Liberty at SS, $(4) folder for the sessions
unit_views_check = python3 scripts/check_views.py $(1) tlb_unit --views $(notdir $(2)) \
	--layers M1 M2 M3 M4 M5 M6 M7 --clock clk_mem --supplies VDD VSS --work $(4) \
	--liberty $(A1_SLOW_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(3)

.PHONY: check-views-unit
check-views-unit:
	mkdir -p $(UNIT_VIEWS_DIR)_check
	$(call unit_views_check,$(UNIT_VIEWS_DIR),$(UNIT_VIEWS),$(word 1,$(UNIT_VIEWS_SLICE_LIBS)),$(UNIT_VIEWS_DIR)_check) \
		> $(UNIT_VIEWS_DIR)_check/check.log 2>&1; status=$$?; cat $(UNIT_VIEWS_DIR)_check/check.log; exit $$status

# It must reject a copy of the views with the sd_ack pin and the M7
# obstruction taken out of the LEF, the slow model marked at the typical
# corner, the typical model emptied, the func SDC sourcing the sign-off
# installation, and the shift SDC naming a port that the top does not have.
UNIT_VIEWS_REJECTS = $(UNIT_VIEWS_DIR)_rejects
.PHONY: check-views-unit-rejects
check-views-unit-rejects:
	rm -rf $(UNIT_VIEWS_REJECTS) && mkdir -p $(UNIT_VIEWS_REJECTS)/views
	cp $(UNIT_VIEWS_DIR)/tlb_unit* $(UNIT_VIEWS_REJECTS)/views/
	tests/cases/edit_unit_views.sh $(UNIT_VIEWS_REJECTS)/views
	! $(call unit_views_check,$(UNIT_VIEWS_REJECTS)/views,$(UNIT_VIEWS),$(word 1,$(UNIT_VIEWS_SLICE_LIBS)),$(UNIT_VIEWS_REJECTS)) \
		> $(UNIT_VIEWS_REJECTS)/check.log 2>&1
	cat $(UNIT_VIEWS_REJECTS)/check.log
	grep -q '^FAIL: .*/tlb_unit.lef: netlist ports without a pin: 1 (sd_ack)$$' $(UNIT_VIEWS_REJECTS)/check.log
	grep -q '^FAIL: .*/tlb_unit.lef: no obstruction on M7$$' $(UNIT_VIEWS_REJECTS)/check.log
	grep -q '^FAIL: .*/tlb_unit_slow.lib: corner 0.7 V 25.0 C, not the slow corner' $(UNIT_VIEWS_REJECTS)/check.log
	grep -q '^FAIL: .*/tlb_unit_typical.lib: empty$$' $(UNIT_VIEWS_REJECTS)/check.log
	grep -q '^FAIL: .*/tlb_unit_func.sdc: reads a file or the environment (source ' $(UNIT_VIEWS_REJECTS)/check.log
	grep -q '^FAIL: .*/tlb_unit_shift.sdc: does not read cleanly alone' $(UNIT_VIEWS_REJECTS)/check.log

# congestion map of the placed top, from a global route of its own
build/tlb_unit/placed_congestion.png: build/tlb_unit/placed.odb flow/tlb_unit/congestion.tcl
	IMAGE_ODB=build/tlb_unit/placed.odb IMAGE_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) \
		-exit flow/tlb_unit/congestion.tcl > build/tlb_unit/placed_congestion.log 2>&1 \
		|| { tail -20 build/tlb_unit/placed_congestion.log; exit 1; }

# clock figures at both corners, on placement estimates
UNIT_CLOCK_REPORTS = $(addprefix build/tlb_unit/clock_,SS.rpt FF.rpt)
$(UNIT_CLOCK_REPORTS): build/tlb_unit/clock_%.rpt: build/tlb_unit/cts.odb flow/tlb_unit/clock_report.tcl
	REPORT_ODB=build/tlb_unit/cts.odb REPORT_SDC=constraints/tlb_unit.sdc REPORT_CORNER=$* \
		REPORT_SLICE_LIB=$(abspath $(if $(filter SS,$*),$(UNIT_SLICE_LIB_SLOW),$(UNIT_SLICE_LIB_FAST))) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/tlb_unit/clock_report.tcl > $@ 2>&1 \
		|| { tail -20 $@; exit 1; }

# the same figures on the routed top, its parasitics and the routed slice's views
UNIT_FINAL_CLOCK_REPORTS = $(addprefix build/tlb_unit/clock_final_,SS.rpt FF.rpt)
$(UNIT_FINAL_CLOCK_REPORTS): build/tlb_unit/clock_final_%.rpt: build/tlb_unit/final.odb flow/tlb_unit/clock_report.tcl
	REPORT_ODB=build/tlb_unit/final.odb REPORT_SPEF=build/tlb_unit/final.spef REPORT_SDC=constraints/tlb_unit.sdc \
		REPORT_CORNER=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		REPORT_SLICE_LIB=$(abspath $(UNIT_FINAL_VIEWS_DIR)/tlb_slice_$(if $(filter SS,$*),slow,fast).lib) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/tlb_unit/clock_report.tcl > $@ 2>&1 \
		|| { tail -20 $@; exit 1; }

.PHONY: unit-synth unit-floorplan unit-place unit-cts unit-grt unit-route unit-eco unit-final unit-congestion unit-clock-reports unit-final-clock-reports
unit-synth: build/tlb_unit/synth.v
unit-floorplan: build/tlb_unit/floorplan.odb
unit-place: build/tlb_unit/placed.odb
unit-cts: build/tlb_unit/cts.odb
unit-grt: build/tlb_unit/grt.odb
unit-route: build/tlb_unit/routed.odb
unit-eco: build/tlb_unit/eco.odb
unit-final: build/tlb_unit/final.odb
unit-congestion: build/tlb_unit/placed_congestion.png
unit-clock-reports: $(UNIT_CLOCK_REPORTS)
unit-final-clock-reports: $(UNIT_FINAL_CLOCK_REPORTS)

.PHONY: clean-unit
clean-unit:
	rm -rf build/tlb_unit

# placement picture, cells coloured by unit
build/tlb_unit/%_units.png: build/tlb_unit/%.odb flow/tlb_unit/unit_boxes.tcl flow/tlb_unit/unit_image.py
	IMAGE_ODB=$< IMAGE_BOXES=build/tlb_unit/$*_units.boxes \
		openroad -no_init -no_splash -exit flow/tlb_unit/unit_boxes.tcl > /dev/null
	klayout -zz -r flow/tlb_unit/unit_image.py -rd boxes=build/tlb_unit/$*_units.boxes \
		-rd image_file=$@ -rd width=900 -rd height=460
