# ECO 1 on release 2.1's routed top
#
# Release 2.1's RTL, testbench and layout scripts stay as they are, so that the stages above
# rebuild its routed top. The ECO's RTL and test changes are patches in eco/, applied here to a
# copy, and its layout change is a script on the routed database.

ECO1 := $(BUILD)/torus_router_eco1
ECO1_SOURCES := $(BUILD)/eco1/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tests.patch

.PHONY: eco1-sources synth-eco1 eco1

# The ECO's layout stages run as the top's do, under a level name of their own
torus_router_eco1_THREADS := $(torus_router_THREADS)
torus_router_eco1_ENV = $(torus_router_ENV)
torus_router_eco1_NETLIST = $(torus_router_NETLIST)
torus_router_eco1_SDC = $(torus_router_SDC)

# Copy the RTL and the testbench, and apply the patches to the copy
# The copy is made again when the list of patches or the content of a source changes, so that
# ECO1_PATCHES=eco/eco1_tests.patch gives the new tests on release 2.1's RTL.
eco1-sources: $(ECO1_SOURCES)/stamp

$(BUILD)/eco1/sources.key: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(ECO1_PATCHES); sha256sum $(ECO1_PATCHES) $(sort $(shell find rtl tb -type f)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: sources or patches changed"; fi

$(ECO1_SOURCES)/stamp: $(BUILD)/eco1/sources.key
	@rm -rf $(ECO1_SOURCES) && mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 -s -d $(ECO1_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# Find the nets that the change joins, in release 2.1's routed netlist
$(ECO1)/eco1_signals.tcl: $(TR)/6_final.v flow/torus_router/eco1_signals.py
	@mkdir -p $(@D)
	python3 flow/torus_router/eco1_signals.py $< --libraries $(PLATFORM_DIR)/lib/NLDM --output $@ > $(@D)/eco1_signals.log 2>&1 \
	  || { tail -5 $(@D)/eco1_signals.log; exit 1; }
	@tail -1 $(@D)/eco1_signals.log

# Make the change on the spare cells of the routed database, before its notch pins are drawn out
$(ECO1)/5_4_eco1.key: $(TR)/5_3_eco.odb $(TR)/5_3_eco.spef $(ECO1)/eco1_signals.tcl flow/torus_router/eco1.tcl $(TR_REPAIRED) FORCE
	$(stamp)
$(ECO1)/5_4_eco1.odb: $(ECO1)/5_4_eco1.key
	$(call run_stage,torus_router_eco1,flow/torus_router/eco1.tcl,5_4_eco1,ECO_START=$(abspath $(TR)/5_3_eco.odb) ECO_SPEF=$(abspath $(TR)/5_3_eco.spef) ECO_SIGNALS=$(abspath $(ECO1)/eco1_signals.tcl))

# Finish the changed layout as the release's was finished
# The finish stage reads its input by the release's stage name.
$(ECO1)/6_final.key: $(ECO1)/5_4_eco1.odb flow/torus_router/finish.tcl $(TR_REPAIRED) FORCE
	$(stamp)
$(ECO1)/6_final.odb: $(ECO1)/6_final.key
	ln -sfn 5_4_eco1.odb $(ECO1)/5_3_eco.odb
	$(call run_stage,torus_router_eco1,flow/torus_router/finish.tcl,6_final)

$(ECO1)/6_final.gds: $(ECO1)/6_final.odb $(LP)/6_final.gds flow/merge_gds.py
	$(call stream,$(ECO1)/6_final.def,$@,$(abspath $(PARTITION_LEF) $(PLL_LEF)),$(abspath $(LP)/6_final.gds))

eco1: $(ECO1)/6_final.odb $(ECO1)/6_final.gds

.PRECIOUS: $(ECO1)/%.key $(ECO1)/%.odb

# Time the paths through the joined spares in both modes at SS and FF
.PHONY: eco1-report
eco1-report: $(ECO1)/6_final.odb flow/torus_router/eco1_report.tcl
	$(call run_stage,torus_router_eco1,flow/torus_router/eco1_report.tcl,eco1_report)
	@grep '^eco1_report' $(ECO1)/logs/eco1_report.out

# its checks, reports and hand-off views
include tools/eco1.mk

include flow/eco1_checks.mk
