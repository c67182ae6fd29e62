# ECO 1's checks, reports and hand-off views

# Each result is written beside the changed layout, so that release 2.1's stay as they are.
ECO1_CHECKS := $(ECO1)/checks
ECO1_HANDOFF := $(BUILD)/handoff_eco1
ECO1_VDDA_VOLTAGE_FILE ?= $(BUILD)/signoff/torus_router_eco1/ir/VDDA.voltage.csv

.PHONY: eco1-checks eco1-check-floorplan eco1-flat-timing eco1-crosstalk eco1-handoff eco1-cell-kinds

$(ECO1)/6_final.spef $(ECO1)/reports/eco1_changes.txt: $(ECO1)/6_final.odb ;

# the spare registers that the change report gives
ECO1_SPARE_REGISTERS = $(shell sed -n 's/^register .*: spare \(spare_[0-9]*_[0-9]*_[A-Za-z0-9]*\),.*/\1/p' $(ECO1)/reports/eco1_changes.txt)

# Run the project's checks of release 2.1's top on the changed one
# The partition and the constraints are release 2.1's. The sign-off run of the ECO's
# configuration gives the VDDA analysis, so check-vdda fails until that run has been made.
ECO1_CHECK_INPUTS = CHECK_TOP=$(ECO1) CHECKS_DIR=$(ECO1_CHECKS) VDDA_VOLTAGE_FILE=$(ECO1_VDDA_VOLTAGE_FILE) \
  RESET_OUTPUTS_DESIGN=designs/torus_router_eco1.json RESET_OUTPUTS_PLUSARGS=+status_lock_lost \
  SCAN_USED_SPARES="$(ECO1_SPARE_REGISTERS)" SCAN_CHANGE="ECO 1"

eco1-checks: $(ECO1)/6_final.odb $(ECO1)/reports/eco1_changes.txt eco1-sources
	@$(MAKE) --no-print-directory -k eco1-check-floorplan check-slvt check-channels check-pll check-vdda check-clock-tree \
	  check-forwarded-clocks check-scan-link_port check-scan-torus_router check-reset-outputs check-reg-port selftest-reg-port \
	  $(ECO1_CHECK_INPUTS) || { echo "checks: FAIL on ECO 1, see the lines above"; exit 1; }
	@echo "checks: all passed on ECO 1"

# The floorplan check judges the placed top. The change moves no cell and no pin, so the ECO's
# placement is release 2.1's, and the check reads that database. A routed one cannot stand in:
# its hub region is released at the clock tree stage, and its notch pins are drawn out to the edge.
eco1-check-floorplan: $(TR)/3_2_place.odb
	@mkdir -p $(ECO1_CHECKS)/torus_router
	@echo "checks: floorplan of ECO 1, on release 2.1's placement"
	@status=0; \
	DESIGN=torus_router \
	FLOW_DIR=$(CURDIR)/flow \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	RESULTS_DIR=$(abspath $(ECO1)) \
	REPORTS_DIR=$(abspath $(ECO1_CHECKS)/torus_router) \
	CHECK_DB=$(abspath $(TR)/3_2_place.odb) \
	THREADS=1 \
	$(torus_router_ENV) \
	$(pnr) -exit -no_init -threads 1 -log $(ECO1_CHECKS)/torus_router/check_floorplan.log scripts/check_floorplan.tcl \
	  > $(ECO1_CHECKS)/torus_router/check_floorplan.out 2>&1 || status=$$?; \
	grep '^check_floorplan' $(ECO1_CHECKS)/torus_router/check_floorplan.out || tail -5 $(ECO1_CHECKS)/torus_router/check_floorplan.out; \
	exit $$status

# Time the changed top flat with release 2.1's partition
eco1-flat-timing: $(ECO1)/6_final.odb $(ECO1)/6_final.spef
	@$(MAKE) --no-print-directory flat-timing FLAT=$(ECO1)/reports/flat FLAT_TOP_NETLIST=$(ECO1)/6_final.v \
	  FLAT_TOP_SPEF=$(ECO1)/6_final.spef

# The crosstalk report finds the hub in the floorplan report, which the change keeps.
$(ECO1)/reports/2_1_floorplan.rpt: $(TR)/reports/2_1_floorplan.rpt
	@mkdir -p $(@D)
	cp $< $@

eco1-crosstalk: $(ECO1)/6_final.odb $(ECO1)/reports/2_1_floorplan.rpt
	@$(MAKE) --no-print-directory crosstalk CROSSTALK_RESULTS=$(ECO1)

# Write the changed top's hand-off views and check them with the partition's
# The partition is unchanged: its views are release 2.1's, made first in their own folder, to
# which the ECO's links. The top's are timed with them and never remade here.
ECO1_HANDOFF_VIEWS = $(subst $(HANDOFF_DIR)/,$(ECO1_HANDOFF)/,$(call handoff_views,torus_router))
ECO1_HANDOFF_INPUTS = HANDOFF_DIR=$(ECO1_HANDOFF) torus_router_ROUTED=$(ECO1) HANDOFF_PARTITION=$(HANDOFF_DIR)/link_port

eco1-handoff: $(call handoff_views,link_port)
	@mkdir -p $(ECO1_HANDOFF)
	@[ -L $(ECO1_HANDOFF)/link_port ] || [ ! -e $(ECO1_HANDOFF)/link_port ] \
	  || { echo "handoff: $(ECO1_HANDOFF)/link_port is not a link to release 2.1's views"; exit 1; }
	@ln -sfn $$(realpath --relative-to=$(ECO1_HANDOFF) $(HANDOFF_DIR)/link_port) $(ECO1_HANDOFF)/link_port
	@$(MAKE) --no-print-directory eco1-handoff-views $(ECO1_HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory check-handoff $(ECO1_HANDOFF_INPUTS)

# make handoff writes the changed top's views too, in the 850 MHz grade
ifeq ($(GRADE),)
handoff: eco1-handoff
endif

# Only eco1-handoff's own run finds rules for these, since they need its settings.
.PHONY: eco1-handoff-views
eco1-handoff-views: $(ECO1_HANDOFF_VIEWS)

# The changed top's cells by kind, with the spare cells that it uses
eco1-cell-kinds: $(ECO1)/6_final.odb
	@CHECK_STAGE=6_final RESULTS_DIR=$(abspath $(ECO1)) $(pnr) -exit -no_init -threads 1 scripts/cell_kinds.tcl | grep '^cell_kinds'
