# Pampas-RTR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# settings
THREADS ?= 4
BUILD := build
LEVELS := link_port torus_router

export THREADS

# installed kit and flow, where the machine puts them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# tool choice, synthesis and equivalence
include tools/tools.mk

# layout stages
include flow/flow.mk

# ECO 1 on the routed top
include flow/eco1.mk

# the project's own checks of targets that sign-off does not measure
include scripts/checks.mk

# protocol models, outside CI
-include model/model.mk

.PHONY: ci lock bench-check eco1-bench-check early-check signoff clean

# checks that every landing runs
ci: lock bench-check eco1-bench-check gpl-link_port early-check check-floorplan-link_port check-reset-outputs checks-selftest
	$(MAKE) equiv-link_port EQUIV_NETLIST=$(BUILD)/link_port/3_1_global_place.v
	@echo "ci: all checks passed"

lock:
	signoff lock

bench-check:
	@for level in $(LEVELS); do \
	  echo "bench-check: $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$$level.bench; \
	done

# ECO 1's patches must keep applying, and its tests must pass on the patched RTL
eco1-bench-check: eco1-sources
	signoff run signoff/torus_router_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/torus_router_eco1.bench

# constraints and taps of each level before routing
early-check: gpl-link_port synth-torus_router
	signoff run signoff/link_port.toml --early $(BUILD)/link_port/3_1_global_place.def --out $(BUILD)/signoff/link_port.early
	signoff run signoff/torus_router.toml --early $(BUILD)/torus_router/1_synth.v --out $(BUILD)/signoff/torus_router.early

# every level from a clean checkout to GDS and its hand-off views, ECO 1 on release 2.1's routed
# top among them, then the whole sign-off, the project's checks and the crosstalk report of both
# tops
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, for a release run.
SIGNOFF_FLAGS ?=
signoff: finish-link_port views-link_port finish-torus_router handoff eco1 synth-eco1 eco1-handoff
	@status=0; \
	for level in $(LEVELS) torus_router_eco1; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k project-checks || status=1; \
	$(MAKE) crosstalk || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	$(MAKE) eco1-crosstalk || status=1; \
	$(MAKE) eco1-report || status=1; \
	exit $$status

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

clean:
	rm -rf $(BUILD)/*
