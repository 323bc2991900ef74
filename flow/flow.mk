# Physical implementation on the installed OpenROAD flow scripts (ORFS)
#
# Each stage of a block keeps its database under build/BLOCK/. A stage runs
# again only when the content of its inputs changes: the stage's .hash file
# is rewritten only when the digest of its inputs differs, so make's date
# test follows content.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# Detailed routing is most of a run; it has its own pinned thread count,
# which joins the digest of that stage only.
ROUTE_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is set here on ORFS's command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CI stops after detailed placement and places without timing, to stay near
# ten minutes; the full run repairs timing after placement.
ifeq ($(CI_FLOW),1)
FLOW_OPTIONS = GPL_TIMING_DRIVEN=0
PLACE_STEPS =
PLACE_RESULT = 3_place.odb
else
FLOW_OPTIONS =
PLACE_STEPS = do-3_6_place_repair_timing
PLACE_RESULT = 3_6_place_repair_timing.odb
endif

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_OPTIONS) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
orfs_results = build/$(1)/results/asap7/$(1)/base

# digest of files and settings, rewritten only on change
define stage_hash
	@mkdir -p $(dir $@)
	@{ cat $(1); echo '$(FLOW_DONT_USE) $(NUM_CORES) $(VERILOG_FILES)$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: flow-force
flow-force:


# tlb_slice
SLICE_RTL = $(or $(VERILOG_FILES),rtl/tlb_pkg.sv rtl/sram_256x34.sv rtl/sram_256x64.sv rtl/clock_gate.sv \
	$(sort $(wildcard rtl/slice_*.sv)) rtl/tlb_slice.sv)
SLICE_SYNTH_INPUTS = flow/tlb_slice/config.mk $(SLICE_RTL)
SLICE_FLOORPLAN_INPUTS = flow/tlb_slice/floorplan.mk flow/tlb_slice/floorplan_pre.tcl flow/tlb_slice/setup.tcl \
	flow/tlb_slice/floorplan.tcl flow/tlb_slice/pdn.tcl constraints/tlb_slice.sdc \
	$(addprefix flow/lib/,macros.tcl pins.tcl scan.tcl tapcell.tcl wire_rc.tcl)
SLICE_PLACE_INPUTS = flow/tlb_slice/place.mk flow/tlb_slice/place.tcl flow/lib/spares.tcl flow/lib/fanout_limit.tcl \
	flow/lib/connect_supplies.tcl

build/tlb_slice/synth.hash: flow-force
	$(call stage_hash,$(SLICE_SYNTH_INPUTS))
build/tlb_slice/floorplan.hash: flow-force
	$(call stage_hash,$(SLICE_FLOORPLAN_INPUTS))
build/tlb_slice/place.hash: flow-force
	$(call stage_hash,$(SLICE_PLACE_INPUTS), $(CI_FLOW))

build/tlb_slice/synth.v: build/tlb_slice/synth.hash
	$(call orfs,tlb_slice) do-yosys-canonicalize do-yosys
	cp $(call orfs_results,tlb_slice)/1_2_yosys.v $@

# The floorplan script places the SRAMs, so ORFS's macro placement is left out.
build/tlb_slice/floorplan.odb: build/tlb_slice/synth.v build/tlb_slice/floorplan.hash
	$(call orfs,tlb_slice) do-1_synth do-2_1_floorplan
	cp $(call orfs_results,tlb_slice)/2_1_floorplan.odb $(call orfs_results,tlb_slice)/2_2_floorplan_macro.odb
	$(call orfs,tlb_slice) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(call orfs_results,tlb_slice)/2_floorplan.odb $@

# Every pin is placed by the floorplan, so the placement without pins is left out.
build/tlb_slice/placed.odb: build/tlb_slice/floorplan.odb build/tlb_slice/place.hash
	cp $(call orfs_results,tlb_slice)/2_floorplan.odb $(call orfs_results,tlb_slice)/3_1_place_gp_skip_io.odb
	$(call orfs,tlb_slice) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
		do-3_place do-3_place.sdc $(PLACE_STEPS)
	cp $(call orfs_results,tlb_slice)/$(PLACE_RESULT) $@
	cp $(call orfs_results,tlb_slice)/3_place.sdc build/tlb_slice/placed.sdc

SLICE_CLOCK_INPUTS = flow/tlb_slice/clock.mk flow/tlb_slice/clock_pre.tcl flow/tlb_slice/clock.tcl \
	flow/lib/clock_tree.tcl
SLICE_ROUTE_INPUTS = flow/tlb_slice/route.mk flow/tlb_slice/global_route_pre.tcl \
	flow/tlb_slice/detail_route_pre.tcl flow/lib/clock_tree.tcl

build/tlb_slice/clock.hash: flow-force
	$(call stage_hash,$(SLICE_CLOCK_INPUTS))
build/tlb_slice/route.hash: flow-force
	$(call stage_hash,$(SLICE_ROUTE_INPUTS))

# The clock tree starts from the repaired placement, whatever ORFS left in 3_place.
build/tlb_slice/cts.odb: build/tlb_slice/placed.odb build/tlb_slice/clock.hash
	cp build/tlb_slice/placed.odb $(call orfs_results,tlb_slice)/3_place.odb
	cp build/tlb_slice/placed.sdc $(call orfs_results,tlb_slice)/3_place.sdc
	$(call orfs,tlb_slice) do-4_1_cts do-4_cts
	cp $(call orfs_results,tlb_slice)/4_cts.odb $@
	cp $(call orfs_results,tlb_slice)/4_cts.sdc build/tlb_slice/cts.sdc

build/tlb_slice/grt.odb: build/tlb_slice/cts.odb build/tlb_slice/route.hash
	$(call orfs,tlb_slice) do-5_1_grt
	cp $(call orfs_results,tlb_slice)/5_1_grt.odb $@

build/tlb_slice/detail.hash: flow-force
	$(call stage_hash,flow/tlb_slice/route.mk, route-threads $(ROUTE_CORES))

build/tlb_slice/routed.odb: build/tlb_slice/grt.odb build/tlb_slice/detail.hash
	$(call orfs,tlb_slice) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call orfs_results,tlb_slice)/5_route.odb $@

# final database, netlist, parasitics and layout
SLICE_FINAL = $(addprefix build/tlb_slice/final.,odb gds v spef sdc)
$(filter-out %.odb,$(SLICE_FINAL)): build/tlb_slice/final.odb
# timing ECO on the routed slice, on extracted parasitics. A swapped cell
# keeps at least 10 ps of hold: the ECO's own hold figure was within 2 ps of
# sign-off's in runs s04 and s05.
SLICE_ECO_SETTINGS = ECO_SETUP_MARGIN=5 ECO_HOLD_GUARD=10 ECO_HOLD_MARGIN=3 ECO_HOLD_BUFFERS=0
build/tlb_slice/eco.hash: flow-force
	$(call stage_hash,flow/lib/eco_timing.tcl flow/lib/eco_apply.tcl flow/lib/eco_hold.tcl flow/lib/spare_stubs.tcl constraints/tlb_slice.sdc, route-threads $(ROUTE_CORES) $(SLICE_ECO_SETTINGS))

build/tlb_slice/eco.odb: build/tlb_slice/routed.odb build/tlb_slice/eco.hash
	cp build/tlb_slice/routed.odb $(call orfs_results,tlb_slice)/5_route.odb
	$(call orfs,tlb_slice) NUM_CORES=$(ROUTE_CORES) ECO_SDC=constraints/tlb_slice.sdc $(SLICE_ECO_SETTINGS) \
		run RUN_SCRIPT=flow/lib/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SWAPS=$(call orfs_results,tlb_slice)/5_4_eco_swaps.txt
	$(call orfs,tlb_slice) run RUN_SCRIPT=flow/lib/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
		ECO_SWAPS=$(call orfs_results,tlb_slice)/5_4_eco_swaps.txt
	$(call orfs,tlb_slice) NUM_CORES=$(ROUTE_CORES) ECO_SDC=constraints/tlb_slice.sdc $(SLICE_ECO_SETTINGS) \
		run RUN_SCRIPT=flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold \
		ECO_SPEF=$(call orfs_results,tlb_slice)/5_4_eco.spef
	$(call orfs,tlb_slice) run RUN_SCRIPT=flow/lib/spare_stubs.tcl RUN_LOG_NAME_STEM=5_7_spare_stubs
	cp $(call orfs_results,tlb_slice)/5_route.odb $@

build/tlb_slice/final.odb: build/tlb_slice/eco.odb
	cp build/tlb_slice/eco.odb $(call orfs_results,tlb_slice)/5_route.odb
	$(call orfs,tlb_slice) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for kind in gds v spef sdc; do cp $(call orfs_results,tlb_slice)/6_final.$$kind build/tlb_slice/final.$$kind; done
	python3 flow/lib/gds_fixed_date.py build/tlb_slice/final.gds
	cp $(call orfs_results,tlb_slice)/6_final.odb $@

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice eco-slice final-slice image-slice
synth-slice: build/tlb_slice/synth.v
floorplan-slice: build/tlb_slice/floorplan.odb
place-slice: build/tlb_slice/placed.odb
cts-slice: build/tlb_slice/cts.odb
grt-slice: build/tlb_slice/grt.odb
route-slice: build/tlb_slice/routed.odb
eco-slice: build/tlb_slice/eco.odb
final-slice: build/tlb_slice/final.odb
image-slice: build/tlb_slice/placed.png

# Hand-off views for the top, each timing model in a session of its own
# corner: $(1) database, $(2) parasitics or empty, $(3) corner, $(4) Liberty,
# $(5) LEF or empty
slice_view = mkdir -p $(dir $(4)) && VIEW_ODB=$(1) VIEW_SPEF=$(2) VIEW_CORNER=$(3) VIEW_LIB=$(4) VIEW_LEF=$(5) \
	VIEW_LEF_LAYERS="M1 M2 M3 M4 M5 M6" \
	VIEW_SDC=constraints/tlb_slice.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/lib/views.tcl > $(basename $(4)).log 2>&1 \
	|| { tail -20 $(basename $(4)).log; exit 1; }
SLICE_VIEW_INPUTS = flow/lib/views.tcl constraints/tlb_slice.sdc

# from the routed slice, with extracted parasitics
SLICE_VIEWS = $(addprefix build/tlb_slice/views/tlb_slice,.lef _slow.lib _typical.lib _fast.lib .v .spef .gds .sdc)
build/tlb_slice/views/tlb_slice.lef: build/tlb_slice/views/tlb_slice_slow.lib
build/tlb_slice/views/tlb_slice_slow.lib: build/tlb_slice/final.odb $(SLICE_VIEW_INPUTS)
	$(call slice_view,build/tlb_slice/final.odb,build/tlb_slice/final.spef,SS,$@,build/tlb_slice/views/tlb_slice.lef)
build/tlb_slice/views/tlb_slice_typical.lib: build/tlb_slice/final.odb $(SLICE_VIEW_INPUTS)
	$(call slice_view,build/tlb_slice/final.odb,build/tlb_slice/final.spef,TT,$@,)
build/tlb_slice/views/tlb_slice_fast.lib: build/tlb_slice/final.odb $(SLICE_VIEW_INPUTS)
	$(call slice_view,build/tlb_slice/final.odb,build/tlb_slice/final.spef,FF,$@,)
build/tlb_slice/views/tlb_slice.%: build/tlb_slice/final.%
	cp $< $@
build/tlb_slice/views/tlb_slice.sdc: constraints/tlb_slice.sdc
	cp $< $@

# An early abstract from the clock tree, with placement estimates. Its clock
# latency is not the routed slice's, so the top rebalances on the final views.
SLICE_EARLY_VIEWS = $(addprefix build/tlb_slice/views/cts/tlb_slice,.lef _slow.lib _typical.lib _fast.lib)
build/tlb_slice/views/cts/tlb_slice.lef: build/tlb_slice/views/cts/tlb_slice_slow.lib
build/tlb_slice/views/cts/tlb_slice_slow.lib: build/tlb_slice/cts.odb $(SLICE_VIEW_INPUTS)
	$(call slice_view,build/tlb_slice/cts.odb,,SS,$@,build/tlb_slice/views/cts/tlb_slice.lef)
build/tlb_slice/views/cts/tlb_slice_typical.lib: build/tlb_slice/cts.odb $(SLICE_VIEW_INPUTS)
	$(call slice_view,build/tlb_slice/cts.odb,,TT,$@,)
build/tlb_slice/views/cts/tlb_slice_fast.lib: build/tlb_slice/cts.odb $(SLICE_VIEW_INPUTS)
	$(call slice_view,build/tlb_slice/cts.odb,,FF,$@,)

.PHONY: views-slice views-cts-slice
views-slice: $(SLICE_VIEWS)
views-cts-slice: $(SLICE_EARLY_VIEWS)

# Released views. The top is laid out on a committed copy of the routed
# slice's LEF and Liberty, so that it can start while the slice is built
# again. The check compares the copy with this build's views and must pass
# before the top's sign-off.
SLICE_RELEASED_VIEWS_DIR = views/tlb_slice
SLICE_VIEWS_RUN ?=
SLICE_VIEWS_CHECKED = $(addprefix build/tlb_slice/views/tlb_slice,.lef _slow.lib _fast.lib)

.PHONY: release-slice-views check-slice-views check-slice-views-rejects
release-slice-views: $(SLICE_VIEWS_CHECKED)
	SLICE_VIEWS_RUN=$(SLICE_VIEWS_RUN) scripts/slice_views.sh release build/tlb_slice/views $(SLICE_RELEASED_VIEWS_DIR)

check-slice-views: $(SLICE_VIEWS_CHECKED)
	scripts/slice_views.sh check build/tlb_slice/views $(SLICE_RELEASED_VIEWS_DIR)

# one slow arc's value changed in a copy of the released views
check-slice-views-rejects: $(SLICE_VIEWS_CHECKED)
	rm -rf build/tlb_slice/views_rejects && mkdir -p build/tlb_slice/views_rejects
	cp $(SLICE_RELEASED_VIEWS_DIR)/* build/tlb_slice/views_rejects/
	tests/cases/edit_slice_view.sh build/tlb_slice/views_rejects/tlb_slice_slow.lib
	! scripts/slice_views.sh check build/tlb_slice/views build/tlb_slice/views_rejects \
		> build/tlb_slice/views_rejects/check.log 2>&1
	cat build/tlb_slice/views_rejects/check.log
	grep -q '^FAIL tlb_slice_slow.lib: differs' build/tlb_slice/views_rejects/check.log

# placement picture
build/tlb_slice/placed.png: build/tlb_slice/placed.odb flow/lib/layout_boxes.tcl flow/lib/layout_image.py
	IMAGE_ODB=build/tlb_slice/placed.odb IMAGE_BOXES=build/tlb_slice/placed.boxes \
		openroad -no_init -no_splash -exit flow/lib/layout_boxes.tcl > /dev/null
	klayout -zz -r flow/lib/layout_image.py -rd boxes=build/tlb_slice/placed.boxes \
		-rd image_file=$@ -rd width=700 -rd height=1000

# congestion map after global routing and the routed layout, from the layout
# viewer without a display
slice_gui_image = QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(1) IMAGE_FILE=$(2) IMAGE_KIND=$(3) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/lib/gui_image.tcl > $(basename $(2)).log 2>&1
build/tlb_slice/congestion.png: build/tlb_slice/grt.odb flow/lib/gui_image.tcl
	$(call slice_gui_image,$<,$@,congestion)
build/tlb_slice/routed.png: build/tlb_slice/final.odb flow/lib/gui_image.tcl
	$(call slice_gui_image,$<,$@,routing)

.PHONY: images-slice
images-slice: build/tlb_slice/placed.png build/tlb_slice/congestion.png build/tlb_slice/routed.png

# flow checks on the placed slice: constraints, macros and supplies
.PHONY: check-flow-slice
check-flow-slice: build/tlb_slice/placed.odb
	for mode in func shift flow; do \
		CHECK_ODB=build/tlb_slice/placed.odb CHECK_SDC=constraints/tlb_slice.sdc CHECK_MODE=$$mode \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(NUM_CORES) \
		-exit flow/lib/check_placed.tcl > build/tlb_slice/check_flow_$$mode.log 2>&1; \
		status=$$?; grep -E '^(FAIL|flow check|  )' build/tlb_slice/check_flow_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done

# CI: synthesis through placement of the slice, then the flow and floorplan checks
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory CI_FLOW=1 check-flow-slice check-floorplan check-floorplan-rejects

.PHONY: clean-flow
clean-flow:
	rm -rf build/tlb_slice
