# Power and static drop at the workload's activity

# The grade's workload runs ref_clk at 8.942 ns, which the PLL's x8.5 takes to the 1.052 ns core
# clock, as the grade's sign-off configurations ask. The bench still checks the core period
# against 850 MHz there, and that one failure of the run is expected.
POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 4
POWER_LABEL ?= $(or $(GRADE),850)
POWER_REF_PERIOD ?= $(if $(GRADE),8.942,10)
POWER_CORE_PERIOD ?= $(if $(GRADE),1.052,1.1765)
POWER_PLUSARGS ?= +test=workload +period_ns=$(POWER_REF_PERIOD)
POWER_SUPPLY_V := 0.7
POWER_PARTITIONS := u_port_xp u_port_xn u_port_yp u_port_yn u_port_zp u_port_zn
POWER_ACTIVITY = $(POWER_DIR)/activity
POWER_DUMP = $(POWER_ACTIVITY)/workload.vcd
POWER_PARTITION_LIMITS := signoff/link_port$(grade_suffix).limits.toml
POWER_TOP_LIMITS := signoff/torus_router$(grade_suffix).limits.toml

# macro estimates of a locked limits file, as master and mW pairs
power_estimates = $(shell python3 -c 'import sys, tomllib; \
  [print(master, mw) for master, mw in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()]' $(1))
POWER_SRAM_MW = $(call power_estimates,$(POWER_PARTITION_LIMITS))
POWER_PLL_MW = $(lastword $(call power_estimates,$(POWER_TOP_LIMITS)))

# Measure one level's layout: $(1) level, $(2) result name, $(3) activity scope, $(4) activity,
# $(5) results folder, $(6) further environment
power_run = DESIGN=$(1) POWER_NAME=$(2) POWER_OUT=$(abspath $(5)/$(1)) FLOW_DIR=$(CURDIR)/flow \
  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(BUILD)/$(1)) SDC_FILE=$(abspath $(BUILD)/$(1)/1_synth.sdc) \
  ACTIVITY_DUMP=$(abspath $(4)) ACTIVITY_WINDOW=$(abspath $(POWER_ACTIVITY)/window.txt) ACTIVITY_SCOPE=$(3) \
  SUPPLY_V=$(POWER_SUPPLY_V) THREADS=$(POWER_THREADS) $(6) \
  $(PNR) -exit -no_init -threads $(POWER_THREADS) -log $(5)/$(1)/$(2).log scripts/power_level.tcl \
    > $(5)/$(1)/$(2).out 2>&1 || { tail -5 $(5)/$(1)/$(2).out; exit 1; }; \
  grep '^power_level: [^ ]* \(power level\|activity\|drop\)' $(5)/$(1)/$(2).out

.PHONY: power-activity power-levels power-check power-selftest

# Run the workload on the routed netlists and keep the window's activity. The layouts are read
# where they stand and are no prerequisites, so that nothing here rebuilds them.
power-activity:
	@mkdir -p $(POWER_ACTIVITY)
	python3 scripts/power_activity.py --design designs/torus_router$(grade_suffix).json \
	  --netlist $(BUILD)/torus_router/6_final.v --partition $(BUILD)/link_port/6_final.v \
	  $(addprefix --model ,$(MACRO_MODELS) models/core_pll.sv) --cells $(CELL_MODEL_DIR) \
	  --plusargs '$(POWER_PLUSARGS)' --core-period $(POWER_CORE_PERIOD) \
	  $(addprefix --scope ,torus_router_tb.dut $(POWER_PARTITIONS:%=torus_router_tb.dut.%)) \
	  --simulator "env THREADS=$(POWER_THREADS) $(FOUR_STATE_SIM)" --work $(POWER_ACTIVITY)

# Each partition under its own activity, then the top with the partitions' power
power-levels: power-activity
	@rm -rf $(POWER_DIR)/link_port $(POWER_DIR)/torus_router
	@mkdir -p $(POWER_DIR)/link_port $(POWER_DIR)/torus_router
	@for instance in $(POWER_PARTITIONS); do \
	  echo "power: link_port as $$instance"; \
	  $(call power_run,link_port,$$instance,torus_router_tb/dut/$$instance,$(POWER_DUMP),$(POWER_DIR),\
	    POWER_NETS='VDD VSS' FEED_LAYER=M6 MACRO_MW='$(POWER_SRAM_MW)') || exit 1; \
	done
	@echo "power: torus_router"
	@$(call power_run,torus_router,torus_router,torus_router_tb/dut,$(POWER_DUMP),$(POWER_DIR),\
	  POWER_NETS='VDD VSS VDDA' FEED_LAYER=M9 MACRO_MW='core_pll $(POWER_PLL_MW)' \
	  INSTANCE_MW="$$(for instance in $(POWER_PARTITIONS); do \
	    echo $$instance $$(awk '$$1 == "power" && $$2 == "level" { print $$4 }' $(POWER_DIR)/link_port/$$instance.txt); done)" \
	  BUMPS_FILE=$(abspath $(BUILD)/torus_router/reports/2_1_bumps.txt) $(torus_router_ENV))

# The stand-in for sign-off's power and ir where its workload cannot pass: total, top, partitions
# and leakage by threshold, and the drop of each rail against its share
power-check: power-levels
	python3 scripts/power_summary.py --label $(POWER_LABEL) --activity $(POWER_ACTIVITY) \
	  $(POWER_PARTITIONS:%=--partition $(POWER_DIR)/link_port/%.txt) --top $(POWER_DIR)/torus_router/torus_router.txt \
	  --partition-limits $(POWER_PARTITION_LIMITS) --top-limits $(POWER_TOP_LIMITS) --pll-mw $(POWER_PLL_MW) \
	  | tee $(POWER_DIR)/summary.txt

# The first partition at ten times the workload's toggle rate must miss its 1% drop. The dump's
# time unit is cut from 1 ps to 100 fs for that, and the window is read at the same steps.
POWER_SELFTEST = $(POWER_DIR)/selftest

power-selftest: power-activity
	@test -s $(POWER_DUMP) || { echo "selftest: FAIL no activity in $(POWER_DUMP)"; exit 1; }
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)/link_port
	@echo "selftest: power check of u_port_xp at ten times the toggle rate"
	@sed '1,10s/^\$$timescale 1 ps \$$end$$/$$timescale 100 fs $$end/' $(POWER_DUMP) > $(POWER_SELFTEST)/faster.vcd
	@grep -q '^\$$timescale 100 fs \$$end$$' $(POWER_SELFTEST)/faster.vcd || { echo "selftest: FAIL cannot rescale $(POWER_DUMP)"; exit 1; }
	@status=0; \
	( $(call power_run,link_port,u_port_xp,torus_router_tb/dut/u_port_xp,$(POWER_SELFTEST)/faster.vcd,$(POWER_SELFTEST),\
	    POWER_NETS='VDD VSS' FEED_LAYER=M6 MACRO_MW='$(POWER_SRAM_MW)') && \
	  python3 scripts/power_summary.py --label $(POWER_LABEL) --activity $(POWER_ACTIVITY) \
	    --partition $(POWER_SELFTEST)/link_port/u_port_xp.txt \
	    --partition-limits $(POWER_PARTITION_LIMITS) --top-limits $(POWER_TOP_LIMITS) ) \
	  > $(POWER_SELFTEST)/selftest.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^ir_$(POWER_LABEL): link_port u_port_xp VDD .* FAIL$$' $(POWER_SELFTEST)/selftest.log; then \
	  grep '^\(power\|ir\)_$(POWER_LABEL):' $(POWER_SELFTEST)/selftest.log; \
	  echo "selftest: PASS the power check refused ten times the toggle rate"; \
	else \
	  tail -5 $(POWER_SELFTEST)/selftest.log; \
	  echo "selftest: FAIL the power check exited $$status without a drop over its limit"; exit 1; \
	fi
