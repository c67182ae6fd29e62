# Layout stages

# The place-and-route tool is named in tools/tools.mk. Pictures come from OpenROAD's viewer, and
# the layout stream from KLayout.
VIEWER ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

# Each level runs at a thread count of its own, since the router's results follow the count.
link_port_THREADS ?= 4
torus_router_THREADS ?= 8

pnr = $(or $(PNR),$(error PNR names no place-and-route tool, and tools/tools.mk should set it))

# Rewrite a stage's key only when the content of its inputs changes, so that a new date alone
# rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage script: $(1) level, $(2) script, $(3) log name, $(4) further environment
define run_stage
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "flow: $(1) $(3)"
	@DESIGN=$(1) \
	FLOW_DIR=$(CURDIR)/flow \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(abspath $(BUILD)/$(1)) \
	REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
	NETLIST=$(abspath $($(1)_NETLIST)) \
	SDC_FILE=$(abspath $($(1)_SDC)) \
	THREADS=$($(1)_THREADS) \
	$($(1)_ENV) $(4) \
	$(pnr) -exit -no_init -threads $($(1)_THREADS) -log $(BUILD)/$(1)/logs/$(3).log $(2) \
	  > $(BUILD)/$(1)/logs/$(3).out 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(3).out; exit 1; }
	@grep -E '^(floorplan|scan_swap|scan_stitch|global_place|views|check_floorplan|eco|worst slack|tns)' $(BUILD)/$(1)/logs/$(3).out || true
endef

# Draw a DEF: $(1) DEF, $(2) picture, $(3) macro LEFs, $(4) microns a pixel
define draw
	@echo "flow: picture $(2)"
	@QT_QPA_PLATFORM=offscreen \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LEFS="$(3)" \
	PICTURE_DEF=$(1) \
	PICTURE_FILE=$(2) \
	PICTURE_RESOLUTION=$(4) \
	$(VIEWER) -exit -no_init flow/picture.tcl > $(2:.png=.log) 2>&1 || { tail -5 $(2:.png=.log); exit 1; }
endef

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Stream a final DEF with the kit's cell layouts: $(1) DEF, $(2) GDS, $(3) macro LEFs, $(4) macro GDS
define stream
	@echo "flow: stream $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) \
	CELL_LEFS="$(CELL_LEFS)" \
	CELL_GDS="$(CELL_GDS)" \
	MACRO_LEFS="$(3)" \
	MACRO_GDS="$(4)" \
	FINAL_DEF=$(abspath $(1)) \
	FINAL_GDS=$(abspath $(2)) \
	$(KLAYOUT) -zz -r flow/merge_gds.py > $(2:.gds=_gds.log) 2>&1 || { tail -5 $(2:.gds=_gds.log); exit 1; }
	@grep '^merge_gds' $(2:.gds=_gds.log)
endef

# link port
LP := $(BUILD)/link_port
link_port_NETLIST ?= $(LP)/1_synth.v
link_port_SDC ?= $(LP)/1_synth.sdc
LP_SETTINGS := flow/link_port/settings.tcl flow/libraries.tcl $(if $(GRADE),flow/link_port/grade_$(GRADE).tcl)
LP_TIMED := $(link_port_SDC) flow/timing.tcl $(LP_SETTINGS)

.PHONY: floorplan-link_port gpl-link_port place-link_port cts-link_port route-link_port finish-link_port views-link_port check-floorplan-link_port

floorplan-link_port: $(LP)/2_1_floorplan.odb $(LP)/reports/2_1_floorplan.png
gpl-link_port: $(LP)/3_1_global_place.odb
place-link_port: $(LP)/3_2_place.odb $(LP)/reports/3_2_place.png
cts-link_port: $(LP)/4_cts.odb
route-link_port: $(LP)/5_route.odb $(LP)/reports/5_route.png
finish-link_port: $(LP)/6_final.odb $(LP)/6_final.gds
views-link_port: $(foreach corner,SS TT FF,$(LP)/views/link_port_$(corner).lib)

$(LP)/2_1_floorplan.key: $(link_port_NETLIST) flow/link_port/floorplan.tcl $(LP_SETTINGS) FORCE
	$(stamp)
$(LP)/2_1_floorplan.odb: $(LP)/2_1_floorplan.key
	$(call run_stage,link_port,flow/link_port/floorplan.tcl,2_1_floorplan)

$(LP)/2_2_scan_swap.key: $(LP)/2_1_floorplan.odb flow/scan_swap.tcl $(LP_SETTINGS) FORCE
	$(stamp)
$(LP)/2_2_scan_swap.odb: $(LP)/2_2_scan_swap.key
	$(call run_stage,link_port,flow/scan_swap.tcl,2_2_scan_swap)

$(LP)/3_1_global_place.key: $(LP)/2_2_scan_swap.odb flow/global_place.tcl flow/scan_stitch.tcl $(LP_TIMED) FORCE
	$(stamp)
$(LP)/3_1_global_place.odb: $(LP)/3_1_global_place.key
	$(call run_stage,link_port,flow/global_place.tcl,3_1_global_place)

$(LP)/3_2_place.key: $(LP)/3_1_global_place.odb flow/place.tcl flow/spares.tcl $(LP_TIMED) FORCE
	$(stamp)
$(LP)/3_2_place.odb: $(LP)/3_2_place.key
	$(call run_stage,link_port,flow/place.tcl,3_2_place)

$(LP)/4_cts.key: $(LP)/3_2_place.odb flow/cts.tcl $(LP_TIMED) FORCE
	$(stamp)
$(LP)/4_cts.odb: $(LP)/4_cts.key
	$(call run_stage,link_port,flow/cts.tcl,4_cts)

$(LP)/5_route.key: $(LP)/4_cts.odb flow/route.tcl $(LP_TIMED) FORCE
	$(stamp)
$(LP)/5_route.odb: $(LP)/5_route.key
	$(call run_stage,link_port,flow/route.tcl,5_route)

# A speed grade's partition is repaired once more on its routed database, before it is finished.
LP_FINISH_START := $(if $(GRADE),5_3_eco,5_route)

$(LP)/5_3_eco.key: $(LP)/5_route.odb flow/eco.tcl $(LP_TIMED) FORCE
	$(stamp)
$(LP)/5_3_eco.odb: $(LP)/5_3_eco.key
	$(call run_stage,link_port,flow/eco.tcl,5_3_eco)

$(LP)/6_final.key: $(LP)/$(LP_FINISH_START).odb flow/finish.tcl $(LP_TIMED) FORCE
	$(stamp)
$(LP)/6_final.odb: $(LP)/6_final.key
	$(call run_stage,link_port,flow/finish.tcl,6_final,FINISH_START=$(LP_FINISH_START))

$(LP)/6_final.gds: $(LP)/6_final.odb flow/merge_gds.py
	$(call stream,$(LP)/6_final.def,$@,$(SRAM_LEFS))

# The views are timed without the driving cell on the inputs, in one session for each corner.
$(LP)/views/views.sdc: $(link_port_SDC) constraints/link_port_common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/link_port_common.sdc > $(@D)/common.sdc
	sed 's|^source .*link_port_common.sdc.*|source $(abspath $(@D))/common.sdc|' $(link_port_SDC) > $@

$(LP)/views/link_port_%.lib: $(LP)/6_final.odb $(LP)/views/views.sdc flow/views.tcl flow/timing.tcl $(LP_SETTINGS)
	$(call run_stage,link_port,flow/views.tcl,views_$*,LIB_CORNER=$* SDC_FILE=$(abspath $(LP)/views/views.sdc))

$(LP)/reports/%.png: $(LP)/%.odb flow/picture.tcl
	$(call draw,$(LP)/$*.def,$@,$(SRAM_LEFS),0.05)

# Hold the placed partition to its floorplan and scan targets
check-floorplan-link_port: $(LP)/3_2_place.odb
	$(call run_stage,link_port,scripts/check_floorplan.tcl,check_floorplan)

# top
TR := $(BUILD)/torus_router
torus_router_NETLIST ?= $(TR)/1_synth.v
torus_router_SDC ?= $(TR)/1_synth.sdc
PARTITION_LEF ?= $(LP)/2_1_floorplan.lef
PARTITION_LIB ?= $(LP)/views/link_port_SS.lib
PLL_LEF := views/core_pll/core_pll.lef
PLL_LIB := views/core_pll/core_pll_ss.lib
torus_router_ENV = PARTITION_LEF=$(abspath $(PARTITION_LEF)) PARTITION_LIB=$(abspath $(PARTITION_LIB)) \
  PLL_LEF=$(abspath $(PLL_LEF)) PLL_LIB=$(abspath $(PLL_LIB)) SCAN_SDC_FILE=$(abspath $(TR)/1_synth_scan.sdc)
TR_SETTINGS := flow/torus_router/settings.tcl flow/libraries.tcl $(if $(GRADE),flow/torus_router/grade_$(GRADE).tcl)
TR_TIMED := $(torus_router_SDC) $(PARTITION_LIB) flow/timing.tcl $(TR_SETTINGS)

.PHONY: floorplan-torus_router gpl-torus_router place-torus_router cts-torus_router grt-torus_router route-torus_router eco-torus_router finish-torus_router check-floorplan-torus_router

floorplan-torus_router: $(TR)/2_1_floorplan.odb $(TR)/reports/2_1_floorplan.png
gpl-torus_router: $(TR)/3_1_global_place.odb
place-torus_router: $(TR)/3_2_place.odb $(TR)/reports/3_2_place.png
cts-torus_router: $(TR)/4_cts.odb
grt-torus_router: $(TR)/5_1_global_route.odb
route-torus_router: $(TR)/5_route.odb $(TR)/reports/5_route.png
eco-torus_router: $(TR)/5_3_eco.odb
finish-torus_router: $(TR)/6_final.odb $(TR)/6_final.gds

# Hold the placed top to its floorplan and scan targets
check-floorplan-torus_router: $(TR)/3_2_place.odb
	$(call run_stage,torus_router,scripts/check_floorplan.tcl,check_floorplan)

# The top starts from the partition's floorplan abstract, which keeps its outline and pins, and
# is timed with the slow view of the routed partition.
$(LP)/2_1_floorplan.lef: $(LP)/2_1_floorplan.odb

$(TR)/2_1_floorplan.key: $(torus_router_NETLIST) $(PARTITION_LEF) $(PARTITION_LIB) $(PLL_LEF) $(PLL_LIB) flow/torus_router/floorplan.tcl $(TR_SETTINGS) FORCE
	$(stamp)
$(TR)/2_1_floorplan.odb: $(TR)/2_1_floorplan.key
	$(call run_stage,torus_router,flow/torus_router/floorplan.tcl,2_1_floorplan)

$(TR)/2_2_scan_swap.key: $(TR)/2_1_floorplan.odb flow/scan_swap.tcl $(PARTITION_LIB) $(TR_SETTINGS) FORCE
	$(stamp)
$(TR)/2_2_scan_swap.odb: $(TR)/2_2_scan_swap.key
	$(call run_stage,torus_router,flow/scan_swap.tcl,2_2_scan_swap)

$(TR)/3_1_global_place.key: $(TR)/2_2_scan_swap.odb flow/torus_router/global_place.tcl flow/torus_router/scan_stitch.tcl $(TR_TIMED) FORCE
	$(stamp)
$(TR)/3_1_global_place.odb: $(TR)/3_1_global_place.key
	$(call run_stage,torus_router,flow/torus_router/global_place.tcl,3_1_global_place)

$(TR)/3_2_place.key: $(TR)/3_1_global_place.odb flow/torus_router/place.tcl flow/torus_router/regions.tcl flow/spares.tcl $(TR_TIMED) FORCE
	$(stamp)
$(TR)/3_2_place.odb: $(TR)/3_2_place.key
	$(call run_stage,torus_router,flow/torus_router/place.tcl,3_2_place)

# From the tree on, each repair corner reads its own views of the partition and the PLL.
TR_CORNER_VIEWS := $(LP)/views/link_port_FF.lib views/core_pll/core_pll_ff.lib
TR_REPAIRED := $(TR_TIMED) $(TR)/1_synth_scan.sdc $(TR_CORNER_VIEWS) flow/torus_router/regions.tcl flow/torus_router/repair_scope.tcl flow/torus_router/spacing.tcl $(PNR_SETTINGS:$(CURDIR)/%=%)

$(TR)/4_cts.key: $(TR)/3_2_place.odb flow/torus_router/cts.tcl flow/torus_router/partition_clock.tcl flow/torus_router/scan_reorder.tcl $(TR_REPAIRED) FORCE
	$(stamp)
$(TR)/4_cts.odb: $(TR)/4_cts.key
	$(call run_stage,torus_router,flow/torus_router/cts.tcl,4_cts)

$(TR)/5_1_global_route.key: $(TR)/4_cts.odb flow/torus_router/global_route.tcl $(TR_REPAIRED) FORCE
	$(stamp)
$(TR)/5_1_global_route.odb: $(TR)/5_1_global_route.key
	$(call run_stage,torus_router,flow/torus_router/global_route.tcl,5_1_global_route)

$(TR)/5_route.key: $(TR)/5_1_global_route.odb flow/torus_router/route.tcl $(TR_REPAIRED) FORCE
	$(stamp)
$(TR)/5_route.odb: $(TR)/5_route.key
	$(call run_stage,torus_router,flow/torus_router/route.tcl,5_route)

$(TR)/5_3_eco.key: $(TR)/5_route.odb flow/torus_router/eco.tcl flow/torus_router/partition_clock.tcl $(TR_REPAIRED) FORCE
	$(stamp)
$(TR)/5_3_eco.odb: $(TR)/5_3_eco.key
	$(call run_stage,torus_router,flow/torus_router/eco.tcl,5_3_eco)

$(TR)/6_final.key: $(TR)/5_3_eco.odb flow/torus_router/finish.tcl $(TR_REPAIRED) FORCE
	$(stamp)
$(TR)/6_final.odb: $(TR)/6_final.key
	$(call run_stage,torus_router,flow/torus_router/finish.tcl,6_final)

# The top's layout takes in the routed partition's, with the PLL left as a black box.
$(TR)/6_final.gds: $(TR)/6_final.odb $(LP)/6_final.gds flow/merge_gds.py
	$(call stream,$(TR)/6_final.def,$@,$(abspath $(PARTITION_LEF) $(PLL_LEF)),$(abspath $(LP)/6_final.gds))

$(TR)/reports/%.png: $(TR)/%.odb flow/picture.tcl
	$(call draw,$(TR)/$*.def,$@,$(abspath $(PARTITION_LEF) $(PLL_LEF)),0.25)

.PRECIOUS: $(LP)/%.key $(LP)/%.odb $(TR)/%.key $(TR)/%.odb

# The top's placed cells by kind at each stage from placement on
CELL_KIND_STAGES := 3_2_place 4_cts 5_1_global_route 6_final

.PHONY: cell-kinds
cell-kinds: $(TR)/6_final.odb
	@for stage in $(CELL_KIND_STAGES); do \
	  CHECK_STAGE=$$stage RESULTS_DIR=$(abspath $(TR)) $(pnr) -exit -no_init -threads 1 scripts/cell_kinds.tcl | grep '^cell_kinds'; \
	done

# The top's hold buffers by the loads they feed, on the routed top
.PHONY: hold-loads
hold-loads: $(TR)/6_final.odb
	@RESULTS_DIR=$(abspath $(TR)) $(pnr) -exit -no_init -threads 1 scripts/hold_loads.tcl > $(TR)/reports/hold_loads.txt 2>&1; \
	status=$$?; grep '^hold_loads' $(TR)/reports/hold_loads.txt || tail -5 $(TR)/reports/hold_loads.txt; exit $$status

# Hand-off views of both levels
# They are written from the routed layouts and their extraction, which are read and never
# written. Each corner's model and each mode's constraints come from a session of their own.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
# the routed layout of each level, and the partition views that the top's are timed with
link_port_ROUTED := $(LP)
torus_router_ROUTED ?= $(TR)
HANDOFF_PARTITION ?= $(HANDOFF_DIR)/link_port
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func scan
link_port_func_SDC := $(link_port_SDC)
link_port_scan_SDC := $(LP)/1_synth_scan.sdc
torus_router_func_SDC := $(torus_router_SDC)
torus_router_scan_SDC := $(TR)/1_synth_scan.sdc
link_port_SUPPLIES := VDD VSS
torus_router_SUPPLIES := VDD VSS VDDA VSSA
PLL_LIBS := $(foreach corner,ss tt ff,views/core_pll/core_pll_$(corner).lib)
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef _spares.txt $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_VIEWS = $(call handoff_views,link_port) $(call handoff_views,torus_router)

# Run a hand-off script on a routed level: $(1) level, $(2) script, $(3) log name, $(4) further environment
define run_handoff
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "handoff: $(1) $(3)"
	@DESIGN=$(1) \
	FLOW_DIR=$(CURDIR)/flow \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(abspath $($(1)_ROUTED)) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
	THREADS=$(THREADS) \
	$($(1)_ENV) $(4) \
	$(pnr) -exit -no_init -threads $(THREADS) -log $(HANDOFF_WORK)/$(1)/$(3).log $(2) \
	  > $(HANDOFF_WORK)/$(1)/$(3).out 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$(3).out; exit 1; }
	@grep -E '^(handoff|timing)' $(HANDOFF_WORK)/$(1)/$(3).out || true
endef

.PHONY: handoff check-handoff

handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-handoff

# Copy the layout streams and the extraction as the flow wrote them
$(LP)/6_final.spef: $(LP)/6_final.odb ;
$(TR)/6_final.spef: $(TR)/6_final.odb ;
$(HANDOFF_DIR)/link_port/link_port.gds: $(LP)/6_final.gds
$(HANDOFF_DIR)/link_port/link_port.spef: $(LP)/6_final.spef
$(HANDOFF_DIR)/torus_router/torus_router.gds: $(torus_router_ROUTED)/6_final.gds
$(HANDOFF_DIR)/torus_router/torus_router.spef: $(torus_router_ROUTED)/6_final.spef

$(HANDOFF_DIR)/%.gds:
	@mkdir -p $(@D)
	cp $^ $@

$(HANDOFF_DIR)/%.spef:
	@mkdir -p $(@D)
	cp $^ $@

# Time the models without the driving cell on the inputs, as the partition's views are timed
$(HANDOFF_WORK)/link_port/model.sdc: $(link_port_SDC)
$(HANDOFF_WORK)/torus_router/model.sdc: $(torus_router_SDC)
$(HANDOFF_WORK)/%/model.sdc: constraints/%_common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $(@D)/common.sdc
	sed 's|^source .*$*_common.sdc.*|source $(abspath $(@D))/common.sdc|' $($*_SDC) > $@
	@grep -q '^source $(abspath $(@D))/common.sdc' $@ || { echo "handoff: $($*_SDC) does not source $*_common.sdc"; exit 1; }

# Models, with the abstract and the netlist from the slow session
$(HANDOFF_DIR)/link_port/link_port_%.lib: $(LP)/6_final.odb $(LP)/6_final.spef $(HANDOFF_WORK)/link_port/model.sdc \
  flow/handoff.tcl flow/timing.tcl $(LP_SETTINGS)
	$(call run_handoff,link_port,flow/handoff.tcl,model_$*,LIB_CORNER=$* SDC_FILE=$(abspath $(HANDOFF_WORK)/link_port/model.sdc))

# The top reads the partition's model and the PLL's view of its own corner.
$(HANDOFF_DIR)/torus_router/torus_router_%.lib: $(torus_router_ROUTED)/6_final.odb $(torus_router_ROUTED)/6_final.spef $(HANDOFF_WORK)/torus_router/model.sdc \
  $(HANDOFF_PARTITION)/link_port_%.lib $(PLL_LIBS) flow/handoff.tcl flow/timing.tcl $(TR_SETTINGS)
	$(call run_handoff,torus_router,flow/handoff.tcl,model_$*,LIB_CORNER=$* SDC_FILE=$(abspath $(HANDOFF_WORK)/torus_router/model.sdc) \
	  PARTITION_LIB=$(abspath $(HANDOFF_PARTITION)/link_port_SS.lib))

$(HANDOFF_DIR)/link_port/link_port.lef $(HANDOFF_DIR)/link_port/link_port.v $(HANDOFF_DIR)/link_port/link_port_spares.txt: $(HANDOFF_DIR)/link_port/link_port_SS.lib ;
$(HANDOFF_DIR)/torus_router/torus_router.lef $(HANDOFF_DIR)/torus_router/torus_router.v $(HANDOFF_DIR)/torus_router/torus_router_spares.txt: $(HANDOFF_DIR)/torus_router/torus_router_SS.lib ;

# Constraints of each mode, as the timer holds them against the built trees
$(HANDOFF_DIR)/link_port/link_port_%.sdc: $(LP)/6_final.odb $(LP)/6_final.spef $(link_port_func_SDC) $(link_port_scan_SDC) \
  constraints/link_port_common.sdc flow/handoff_constraints.tcl flow/timing.tcl $(LP_SETTINGS)
	$(call run_handoff,link_port,flow/handoff_constraints.tcl,constraints_$*,HANDOFF_MODE=$* SDC_FILE=$(abspath $(link_port_$*_SDC)))

$(HANDOFF_DIR)/torus_router/torus_router_%.sdc: $(torus_router_ROUTED)/6_final.odb $(torus_router_ROUTED)/6_final.spef $(torus_router_func_SDC) $(torus_router_scan_SDC) \
  constraints/torus_router_common.sdc $(HANDOFF_PARTITION)/link_port_SS.lib flow/handoff_constraints.tcl flow/timing.tcl $(TR_SETTINGS)
	$(call run_handoff,torus_router,flow/handoff_constraints.tcl,constraints_$*,HANDOFF_MODE=$* SDC_FILE=$(abspath $(torus_router_$*_SDC)) \
	  PARTITION_LIB=$(abspath $(HANDOFF_PARTITION)/link_port_SS.lib))

# Refuse a hand-off with a view missing or empty, a model without its note, an abstract without
# its supply pins, or constraints that lean on a file outside them
check-handoff:
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  [ -s $$view ] || { echo "handoff: FAIL $$view is missing or empty"; status=1; }; \
	done; \
	for model in $(filter %.lib,$(HANDOFF_VIEWS)); do \
	  grep -q '^/\* Estimate: ' $$model 2>/dev/null || { echo "handoff: FAIL $$model has no estimate note"; status=1; }; \
	done; \
	$(foreach level,link_port torus_router,$(foreach supply,$($(level)_SUPPLIES), \
	  grep -q '^  PIN $(supply)$$' $(HANDOFF_DIR)/$(level)/$(level).lef 2>/dev/null \
	    || { echo "handoff: FAIL $(HANDOFF_DIR)/$(level)/$(level).lef has no pin $(supply)"; status=1; };)) \
	for constraints in $(filter %.sdc,$(HANDOFF_VIEWS)); do \
	  if grep -nE '^[[:space:]]*source([[:space:]]|$$)|/opt/' $$constraints 2>/dev/null; then \
	    echo "handoff: FAIL $$constraints sources a file or names /opt"; status=1; \
	  fi; \
	done; \
	echo "handoff: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"; \
	exit $$status

# Flat timing of both levels
# Each mode and corner is timed in a session of its own, the two corners of a mode side by side.
FLAT := $(BUILD)/flat
FLAT_SDC_func ?= $(torus_router_SDC)
FLAT_SDC_scan ?= $(TR)/1_synth_scan.sdc
FLAT_TOP_NETLIST ?= $(TR)/6_final.v
FLAT_TOP_SPEF ?= $(TR)/6_final.spef
FLAT_MODES := func scan
FLAT_CORNERS := SS FF

.PHONY: flat-timing

flat-timing: $(TR)/6_final.odb $(LP)/6_final.odb flow/flat_timing.tcl flow/libraries.tcl
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.summary
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  sdc=$(abspath $(FLAT_SDC_func)); \
	  [ $$mode = scan ] && sdc=$(abspath $(FLAT_SDC_scan)); \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat: $$mode $$corner with $$sdc"; \
	    FLAT_MODE=$$mode LIB_CORNER=$$corner FLAT_SDC=$$sdc \
	    FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(abspath $(FLAT)) THREADS=$(THREADS) \
	    PLL_VIEWS=$(abspath views/core_pll) \
	    TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	    PARTITION_NETLIST=$(abspath $(LP)/6_final.v) PARTITION_SPEF=$(abspath $(LP)/6_final.spef) \
	    $(pnr) -exit -no_init -threads $(THREADS) -log $(FLAT)/flat_$${mode}_$$corner.log flow/flat_timing.tcl \
	      > $(FLAT)/flat_$${mode}_$$corner.out 2>&1 & \
	  done; \
	  for corner in $(FLAT_CORNERS); do wait -n || status=1; done; \
	done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  cat $(FLAT)/flat_$${mode}_$$corner.summary 2>/dev/null || { echo "flat_timing: ERROR $$mode $$corner, see $(FLAT)/flat_$${mode}_$$corner.out"; status=1; }; \
	done; done; \
	echo "flat_timing: $$( [ $$status = 0 ] && echo PASS || echo FAIL ) over modes $(FLAT_MODES) at corners $(FLAT_CORNERS)"; \
	exit $$status
