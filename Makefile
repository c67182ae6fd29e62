# Pampas-RTR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# settings
THREADS ?= 4
# The speed grade: empty for the 850 MHz grade, GRADE=950 for the 950 MHz one, which builds the
# same stages from its own functional constraints and designs in a folder of its own.
GRADE ?=
grade_suffix := $(if $(GRADE),_$(GRADE))
BUILD := build$(if $(GRADE),/grade_$(GRADE))
LEVELS := link_port torus_router

export THREADS GRADE

# installed kit and flow, where the machine puts them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# tool choice, synthesis and equivalence
include tools/tools.mk

# layout stages
include flow/flow.mk

# the project's own checks of targets that sign-off does not measure
include scripts/checks.mk

# protocol models, outside CI
-include model/model.mk

# power by level and threshold from sign-off's runs
include scripts/power.mk

.PHONY: ci lock bench-check grade-950-bench-check early-check signoff signoff-950 clean

# checks that every landing runs
ci: lock bench-check grade-950-bench-check gpl-link_port early-check grade-950-early check-floorplan-link_port check-reset-outputs checks-selftest
	$(MAKE) equiv-link_port EQUIV_NETLIST=$(BUILD)/link_port/3_1_global_place.v
	@echo "ci: all checks passed"

lock:
	signoff lock

bench-check:
	@for level in $(LEVELS); do \
	  echo "bench-check: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$$level.bench; \
	done

# the bench at the 950 MHz grade's clock, brought up at its PLL_CONFIG
grade-950-bench-check:
	@for level in link_port_950 torus_router_950; do \
	  echo "bench-check: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench; \
	done

# constraints and taps of each level before routing
early-check: gpl-link_port synth-torus_router
	signoff run signoff/link_port.toml --early $(BUILD)/link_port/3_1_global_place.def --out $(BUILD)/signoff/link_port.early
	signoff run signoff/torus_router.toml --early $(BUILD)/torus_router/1_synth.v --out $(BUILD)/signoff/torus_router.early

# every level of both grades from a clean checkout to GDS and its hand-off views, then the whole
# sign-off of all four configurations, the project's checks, crosstalk and flat timing of each
# top, and the power report of each grade
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, for a release run.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := $(LEVELS) link_port_950 torus_router_950
signoff: finish-link_port views-link_port finish-torus_router handoff grade-950
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k grade-850-checks || status=1; \
	$(MAKE) crosstalk || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) -k grade-950-checks || status=1; \
	$(GRADE_950_MAKE) crosstalk || status=1; \
	$(GRADE_950_MAKE) flat-timing || status=1; \
	$(MAKE) power-report || status=1; \
	$(GRADE_950_MAKE) power-report || status=1; \
	exit $$status

# the 950 MHz grade's part of the above, for a release whose changes reach only that grade's
# layouts: both its levels to GDS with the hand-off views, the sign-off of its two configurations,
# its project checks, crosstalk, flat timing and power report
signoff-950: grade-950-handoff
	@status=0; \
	for level in link_port_950 torus_router_950; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k grade-950-checks || status=1; \
	$(GRADE_950_MAKE) crosstalk || status=1; \
	$(GRADE_950_MAKE) flat-timing || status=1; \
	$(GRADE_950_MAKE) power-report || status=1; \
	exit $$status

# The 950 MHz grade: both levels to GDS under build/grade_950, by the same stages from the same
# RTL. GRADE_TARGETS picks other stages.
GRADE_950_MAKE := $(MAKE) --no-print-directory GRADE=950
GRADE_TARGETS ?= finish-link_port views-link_port finish-torus_router
.PHONY: grade-850-checks grade-950 grade-950-checks grade-950-handoff grade-950-early

grade-950:
	$(GRADE_950_MAKE) $(GRADE_TARGETS)

# the project's checks of the 850 MHz grade's routed levels, with VDDA from its own sign-off
# drop analysis
grade-850-checks: finish-link_port finish-torus_router
	@$(MAKE) --no-print-directory -k project-checks VDDA_VOLTAGE_FILE=$(BUILD)/signoff/torus_router/ir/VDDA.voltage.csv \
	  || { echo "checks: FAIL on the 850 MHz grade, see the lines above"; exit 1; }
	@echo "checks: all passed on the 850 MHz grade"

# the project's checks of the grade's routed levels, with the grade's clock in the four-state run
# and VDDA from the grade's own sign-off drop analysis
GRADE_950_CHECK_INPUTS := VDDA_VOLTAGE_FILE=$(BUILD)/signoff/torus_router_950/ir/VDDA.voltage.csv \
  RESET_OUTPUTS_DESIGN=designs/torus_router_950.json

grade-950-checks: grade-950
	@$(GRADE_950_MAKE) -k project-checks port-groups $(GRADE_950_CHECK_INPUTS) \
	  || { echo "checks: FAIL on the 950 MHz grade, see the lines above"; exit 1; }
	@echo "checks: all passed on the 950 MHz grade"

# the grade's hand-off views, in a folder of their own
grade-950-handoff: grade-950
	$(GRADE_950_MAKE) handoff HANDOFF_DIR=$(BUILD)/handoff_950

ifeq ($(GRADE),)
handoff: grade-950-handoff
endif

# the grade's constraints and taps before routing: the partition placed, the top synthesized
grade-950-early:
	$(GRADE_950_MAKE) gpl-link_port synth-torus_router
	signoff run signoff/link_port_950.toml --early $(BUILD)/grade_950/link_port/3_1_global_place.def --out $(BUILD)/signoff/link_port_950.early
	signoff run signoff/torus_router_950.toml --early $(BUILD)/grade_950/torus_router/1_synth.v --out $(BUILD)/signoff/torus_router_950.early

# the README's picture, drawn from the routed partition at a quarter micron a pixel
runs/link_port_route.png: $(BUILD)/link_port/6_final.odb flow/picture.tcl
	$(call draw,$(BUILD)/link_port/6_final.def,$@,$(SRAM_LEFS),0.25)
	@mv $(@:.png=.log) $(BUILD)/link_port/reports/readme_picture.log

# the top's picture, drawn from its merged stream on M4, M6 and the cell outlines, so that the
# partitions' insides and the PLL show; a few tens of kilobytes
PYTHON_EXE ?= python3
runs/torus_router_route.png: $(BUILD)/torus_router/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@ > $(BUILD)/torus_router/reports/readme_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/torus_router/reports/readme_picture.log; exit 1; }

# the 950 MHz grade's top, drawn the same way
runs/torus_router_950_route.png: $(BUILD)/grade_950/torus_router/6_final.gds flow/picture_gds.py
	$(PYTHON_EXE) flow/picture_gds.py $< $@ > $(BUILD)/grade_950/torus_router/reports/readme_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/grade_950/torus_router/reports/readme_picture.log; exit 1; }

clean:
	rm -rf $(BUILD)/*
