# Project checks

# Layout checks read the routed stage unless CHECK_STAGE names another (3_2_place, say).
# CLOCK_TREE_HOOK, REG_PORT_HOOK and RESET_OUTPUTS_EXTRA bring in a test's change of the input.
CHECK_STAGE ?= 6_final
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
FOUR_STATE_SIM ?= tools/four_state.sh

# the top's layout that the checks read
CHECK_TOP ?= $(BUILD)/torus_router

CHECK_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
CHECK_PARTITION_LEF ?= $(BUILD)/link_port/2_1_floorplan.lef
CHECK_PLL_LEF = views/core_pll/core_pll.lef
CHECK_TOP_LEFS = $(addprefix --lef ,$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) $(CHECK_PARTITION_LEF) $(CHECK_PLL_LEF))
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v

.PHONY: project-checks check-slvt check-channels check-pll check-pll-placed check-vdda \
  check-clock-tree check-clock-tree-link_port check-clock-tree-torus_router check-forwarded-clocks check-reset-outputs \
  check-scan-link_port check-scan-torus_router checks-selftest selftest-slvt selftest-channels selftest-pll selftest-vdda \
  selftest-vdda-net selftest-clock-tree selftest-forwarded-clocks selftest-reset-outputs selftest-scan selftest-scan-top selftest-scan-spare \
  selftest-handoff

# checks of the routed levels and the sign-off run, for make signoff
project-checks: check-floorplan-torus_router check-slvt check-channels check-pll check-vdda check-clock-tree check-forwarded-clocks check-scan-link_port \
  check-scan-torus_router check-reset-outputs check-reg-port selftest-reg-port
	@echo "checks: all passed"

check-slvt:
	python3 scripts/check_slvt.py $(BUILD)/link_port/$(CHECK_STAGE).def $(CHECK_TOP)/$(CHECK_STAGE).def

check-channels:
	python3 scripts/check_channels.py $(CHECK_TOP)/$(CHECK_STAGE).def --lef $(CHECK_PARTITION_LEF)

check-pll:
	python3 scripts/check_pll.py $(CHECK_TOP)/6_final.def $(CHECK_TOP_LEFS)

# Before routing only the halo and the straps can be judged.
check-pll-placed:
	python3 scripts/check_pll.py $(BUILD)/torus_router/3_2_place.def $(CHECK_TOP_LEFS) --placed

VDDA_VOLTAGE_FILE ?= $(BUILD)/signoff/torus_router/ir/VDDA.voltage.csv
VDDA_DEF ?= $(CHECK_TOP)/6_final.def

# The sign-off's analysis of the net must draw the PLL's current, and the drop is also
# computed here from the routed net. Both run, so that one failure does not hide the other.
check-vdda:
	@status=0; \
	python3 scripts/check_vdda.py $(VDDA_VOLTAGE_FILE) --def $(VDDA_DEF) --lef $(CHECK_PLL_LEF) || status=1; \
	python3 scripts/check_vdda_net.py $(VDDA_DEF) --lef $(CHECK_TECH_LEF) --lef $(CHECK_PLL_LEF) || status=1; \
	exit $$status

check-clock-tree: check-clock-tree-link_port check-clock-tree-torus_router

# Measure a level's routed trees, the functional ones and the scan tree: $(1) level, $(2) its
# layout's folder, $(3) the trees that it must have, $(4) further environment
define clock_tree_check
	@mkdir -p $(CHECKS_DIR)/$(1)
	@echo "checks: clock trees of $(1)"
	@status=0; \
	DESIGN=$(1) \
	FLOW_DIR=$(CURDIR)/flow \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	RESULTS_DIR=$(abspath $(2)) \
	SDC_FILE=$(abspath $(BUILD)/$(1)/1_synth.sdc) \
	SCAN_SDC_FILE=$(abspath $(BUILD)/$(1)/1_synth_scan.sdc) \
	CLOCK_TREES='$(3)' \
	THREADS=$(CHECK_THREADS) \
	$(if $(CLOCK_TREE_HOOK),CHECK_HOOK=$(abspath $(CLOCK_TREE_HOOK))) \
	$(4) \
	$(PNR) -exit -no_init -threads $(CHECK_THREADS) -log $(CHECKS_DIR)/$(1)/check_clock_tree.log scripts/check_clock_tree.tcl \
	  > $(CHECKS_DIR)/$(1)/check_clock_tree.out 2>&1 || status=$$?; \
	grep '^check_clock_tree' $(CHECKS_DIR)/$(1)/check_clock_tree.out || tail -5 $(CHECKS_DIR)/$(1)/check_clock_tree.out; \
	exit $$status
endef

check-clock-tree-link_port:
	$(call clock_tree_check,link_port,$(BUILD)/link_port,clk_core clk_scan,)

# The top's insertion runs from the PLL through a partition's own tree. Its target, 646.8 ps,
# comes from the route to the farthest partition (specification, Clock tree): 55% of the
# 1176 ps period, and 61.48% of the 950 MHz grade's 1052 ps. Another grade needs a share of its own.
TOP_CLOCK_INSERTION_SHARE_950 := 0.6148
TOP_CLOCK_INSERTION_SHARE ?= $(if $(GRADE),$(TOP_CLOCK_INSERTION_SHARE_$(GRADE)),0.55)

check-clock-tree-torus_router:
	$(call clock_tree_check,torus_router,$(CHECK_TOP),clk_core clk_mgmt clk_scan,$(torus_router_ENV) CLOCK_INSERTION_SHARE=$(TOP_CLOCK_INSERTION_SHARE))

# Time the forwarded clocks of the routed top against their interfaces' registers, one corner a session.
# CHECK_DB and CHECK_SPEF name another layout, FORWARDED_CLOCKS_HOOK a test's change of it.
FORWARDED_CLOCKS_CORNERS ?= SS FF
FORWARDED_CLOCKS_SDC ?= $(BUILD)/torus_router/1_synth.sdc

check-forwarded-clocks:
	@mkdir -p $(CHECKS_DIR)/torus_router
	@echo "checks: forwarded clocks of torus_router"
	@status=0; \
	for corner in $(FORWARDED_CLOCKS_CORNERS); do \
	  out=$(CHECKS_DIR)/torus_router/check_forwarded_clocks_$$corner.out; \
	  DESIGN=torus_router \
	  FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  RESULTS_DIR=$(abspath $(CHECK_TOP)) \
	  SDC_FILE=$(abspath $(FORWARDED_CLOCKS_SDC)) \
	  LIB_CORNER=$$corner \
	  THREADS=$(CHECK_THREADS) \
	  $(if $(CHECK_DB),CHECK_DB=$(abspath $(CHECK_DB))) \
	  $(if $(CHECK_SPEF),CHECK_SPEF=$(abspath $(CHECK_SPEF))) \
	  $(if $(FORWARDED_CLOCKS_HOOK),CHECK_HOOK=$(abspath $(FORWARDED_CLOCKS_HOOK))) \
	  $(torus_router_ENV) \
	  $(PNR) -exit -no_init -threads $(CHECK_THREADS) -log $(CHECKS_DIR)/torus_router/check_forwarded_clocks_$$corner.log \
	    scripts/check_forwarded_clocks.tcl > $$out 2>&1 || status=1; \
	  grep '^check_forwarded_clocks' $$out || tail -5 $$out; \
	done; \
	echo "check_forwarded_clocks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) torus_router at $(FORWARDED_CLOCKS_CORNERS)"; \
	exit $$status

# With +status_lock_lost the bench expects STATUS[2] to read 1 after start-up, as the RTL does.
RESET_OUTPUTS_DESIGN ?= designs/torus_router.json
RESET_OUTPUTS_PLUSARGS ?= +status_lock_lost

check-reset-outputs:
	python3 scripts/check_reset_outputs.py --design $(RESET_OUTPUTS_DESIGN) $(addprefix --plusarg ,$(RESET_OUTPUTS_PLUSARGS)) \
	  --model models/core_pll.sv $(addprefix --model ,$(MACRO_MODELS)) \
	  $(addprefix --extra ,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(RESET_OUTPUTS_EXTRA)) \
	  --work $(CHECKS_DIR)/reset_outputs --simulator "env THREADS=$(CHECK_THREADS) $(FOUR_STATE_SIM)"

SCAN_NETLIST ?= $(BUILD)/link_port/6_final.v

check-scan-link_port:
	python3 scripts/check_scan.py $(SCAN_NETLIST) --top link_port $(addprefix --model ,$(MACRO_MODELS)) \
	  --work $(CHECKS_DIR)/link_port/scan --simulator "env THREADS=$(CHECK_THREADS) $(FOUR_STATE_SIM)"

SCAN_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v

# Spare flops of the top that a change has wired into the logic, with SE and SI left tied
SCAN_USED_SPARES ?=
SCAN_CHANGE ?= a change

# Shift every chain of the top through its six partitions, as scan mode sets it up: ref_clk
# through the test clock mux and both resets held high.
# The PLL's outputs are driven unknown, because its setting registers shift too and its model
# hangs the simulator on a partly unknown setting. The test clock mux must keep them out.
check-scan-torus_router:
	python3 scripts/check_scan.py $(SCAN_TOP_NETLIST) --top torus_router --partition $(SCAN_NETLIST) --clock ref_clk \
	  --hold core_rst_n=1 --hold mgmt_rst_n=1 --unknown models/core_pll.sv $(addprefix --model ,$(MACRO_MODELS)) \
	  $(if $(SCAN_USED_SPARES),--change '$(SCAN_CHANGE)' $(addprefix --used-spare ,$(SCAN_USED_SPARES))) \
	  --work $(CHECKS_DIR)/torus_router/scan --simulator "env THREADS=$(CHECK_THREADS) $(FOUR_STATE_SIM)"

# Run a check on a bad input, which passes only when the check fails on the expected item:
# $(1) name, $(2) command, $(3) pattern of the expected failure
define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "selftest: $(1) on a bad input"
	@status=0; $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- '$(3)' $(CHECKS_DIR)/selftest/$(1).log; then \
	  grep FAIL $(CHECKS_DIR)/selftest/$(1).log | head -4; \
	  echo "selftest: PASS $(1) refused its bad input"; \
	else \
	  tail -5 $(CHECKS_DIR)/selftest/$(1).log; \
	  echo "selftest: FAIL $(1) exited $$status without the failure '$(3)'"; exit 1; \
	fi
endef

checks-selftest: selftest-slvt selftest-channels selftest-pll selftest-vdda selftest-vdda-net selftest-forwarded-clocks \
  selftest-reset-outputs selftest-scan selftest-scan-top selftest-scan-spare selftest-handoff \
  power-report-selftest
	@echo "selftest: every check failed on its bad input"

selftest-slvt:
	$(call expect_failure,check_slvt,python3 scripts/check_slvt.py tests/cases/slvt_over_limit.def,FAIL slvt_case: SLVT 30.0%)

selftest-channels:
	$(call expect_failure,check_channels,python3 scripts/check_channels.py tests/cases/channels_too_wide.def \
	  --lef tests/cases/channels_partition.lef,FAIL channel u_port_xn / u_port_yp: 14.000 um)

selftest-pll:
	$(call expect_failure,check_pll,python3 scripts/check_pll.py tests/cases/pll_keepout.def \
	  $(addprefix --lef ,$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_PLL_LEF)),FAIL (3 failed))

selftest-vdda:
	$(call expect_failure,check_vdda,python3 scripts/check_vdda.py tests/cases/vdda_drop.voltage.csv \
	  --def tests/cases/vdda_pll.def --lef $(CHECK_PLL_LEF),FAIL drop: 7.520 mV)
	$(call expect_failure,check_vdda_current,python3 scripts/check_vdda.py tests/cases/vdda_no_current.voltage.csv \
	  --def tests/cases/vdda_pll.def --lef $(CHECK_PLL_LEF),FAIL current: 0.000 mA)

# a bump fed over long thin straps, and bump pins drawn over the PLL's own
selftest-vdda-net:
	$(call expect_failure,check_vdda_net,python3 scripts/check_vdda_net.py tests/cases/vdda_long_strap.def \
	  --lef $(CHECK_TECH_LEF) --lef $(CHECK_PLL_LEF),FAIL drop: 35.944 mV)
	$(call expect_failure,check_vdda_net_on_pins,python3 scripts/check_vdda_net.py tests/cases/vdda_pll.def \
	  --lef $(CHECK_TECH_LEF) --lef $(CHECK_PLL_LEF),FAIL current: 0.000 mA)

# These need the routed levels. The top fails on its core skew as built, so each of its cases is
# known by the item that it must fail.
CLOCK_TREE_CASE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_DIR=$(CHECKS_DIR)/selftest

selftest-clock-tree:
	$(call expect_failure,check_clock_tree,$(CLOCK_TREE_CASE) check-clock-tree-link_port \
	  CLOCK_TREE_HOOK=tests/cases/clock_tree_late_register.tcl,FAIL link_port clk_core skew)
	$(call expect_failure,check_clock_tree_scan,$(CLOCK_TREE_CASE) check-clock-tree-link_port \
	  CLOCK_TREE_HOOK=tests/cases/clock_tree_late_scan_register.tcl,FAIL link_port clk_scan skew)
	$(call expect_failure,check_clock_tree_management,$(CLOCK_TREE_CASE) check-clock-tree-torus_router \
	  CLOCK_TREE_HOOK=tests/cases/clock_tree_late_management_register.tcl,FAIL torus_router clk_mgmt skew)
	$(call expect_failure,check_clock_tree_balance,$(CLOCK_TREE_CASE) check-clock-tree-torus_router \
	  CLOCK_TREE_HOOK=tests/cases/clock_tree_late_management_test_path.tcl,FAIL torus_router clk_scan balance)

# A small top with a stand-in partition view, which passes as built and fails with its host
# clock delayed. It needs no layout of the flow, so that it runs wherever the others do.
FORWARDED_CLOCKS_CASE = $(CHECKS_DIR)/selftest/forwarded_clocks
FORWARDED_CLOCKS_CASE_INPUTS = CHECKS_DIR=$(CHECKS_DIR)/selftest FORWARDED_CLOCKS_CORNERS=SS \
  CHECK_DB=$(FORWARDED_CLOCKS_CASE)/case.odb CHECK_SPEF=tests/cases/forwarded_clocks_case.spef \
  FORWARDED_CLOCKS_SDC=tests/cases/forwarded_clocks_case.sdc PARTITION_LEF=tests/cases/forwarded_clocks_link_port.lef \
  PARTITION_LIB=tests/cases/forwarded_clocks_link_port_SS.lib

selftest-forwarded-clocks:
	@mkdir -p $(FORWARDED_CLOCKS_CASE)
	@echo "selftest: forwarded clock case"
	@DESIGN=torus_router \
	FLOW_DIR=$(CURDIR)/flow \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	LIB_CORNER=SS \
	CASE_NETLIST=$(abspath tests/cases/forwarded_clocks_case.v) \
	CASE_DB=$(abspath $(FORWARDED_CLOCKS_CASE)/case.odb) \
	PARTITION_LEF=$(abspath tests/cases/forwarded_clocks_link_port.lef) \
	PARTITION_LIB=$(abspath tests/cases/forwarded_clocks_link_port_SS.lib) \
	PLL_LEF=$(abspath $(PLL_LEF)) PLL_LIB=$(abspath $(PLL_LIB)) \
	$(PNR) -exit -no_init -threads $(CHECK_THREADS) tests/cases/forwarded_clocks_case.tcl \
	  > $(FORWARDED_CLOCKS_CASE)/case.out 2>&1 || { tail -5 $(FORWARDED_CLOCKS_CASE)/case.out; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-forwarded-clocks $(FORWARDED_CLOCKS_CASE_INPUTS) \
	  || { echo "selftest: FAIL check_forwarded_clocks refused the case as built"; exit 1; }
	$(call expect_failure,check_forwarded_clocks,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-forwarded-clocks \
	  $(FORWARDED_CLOCKS_CASE_INPUTS) FORWARDED_CLOCKS_HOOK=tests/cases/forwarded_clocks_late_host.tcl,FAIL torus_router SS clk_core_host)

# The second run expects STATUS[2] clear after start-up, which the RTL sets.
selftest-reset-outputs:
	$(call expect_failure,check_reset_outputs,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-outputs \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest RESET_OUTPUTS_EXTRA=tests/cases/reset_outputs_lost_reset.sv,FAIL reg_ack: unknown)
	$(call expect_failure,check_reset_outputs_lock_lost,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-outputs \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/lock_lost RESET_OUTPUTS_DESIGN=designs/torus_router.json \
	  RESET_OUTPUTS_PLUSARGS=,after start-up: reads 1$(comma) expected 0)

selftest-scan:
	$(call expect_failure,check_scan,python3 scripts/check_scan.py tests/cases/scan_enable_tied_low.v --top scan_case \
	  --work $(CHECKS_DIR)/selftest/scan --simulator "env THREADS=$(CHECK_THREADS) $(FOUR_STATE_SIM)",FAIL chain 1:)

# A spare flop wired into the logic passes only when a change names it, and a named one must be wired.
SCAN_SPARE_CASE = python3 scripts/check_scan.py tests/cases/scan_spare_used.v --top scan_spare_case \
  --work $(CHECKS_DIR)/selftest/scan_spare --simulator "env THREADS=$(CHECK_THREADS) $(FOUR_STATE_SIM)"

selftest-scan-spare:
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "selftest: spare flop case"
	@$(SCAN_SPARE_CASE) --used-spare spare_1_1_SDFHx1 --change 'the case' > $(CHECKS_DIR)/selftest/check_scan_spare_named.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/selftest/check_scan_spare_named.log; echo "selftest: FAIL check_scan refused the named spare flop"; exit 1; }
	$(call expect_failure,check_scan_spare,$(SCAN_SPARE_CASE),spare_1_1_SDFHx1: a spare flop with inputs off its tie net spare_1_low)
	$(call expect_failure,check_scan_spare_free,$(SCAN_SPARE_CASE) --used-spare spare_1_1_SDFHx1 \
	  --used-spare spare_0_1_SDFHx1,spare_0_1_SDFHx1: named as used by a change$(comma) but every input)

# A small top whose chain 1 is cut between its two partitions
selftest-scan-top:
	$(call expect_failure,check_scan_top,python3 scripts/check_scan.py tests/cases/scan_chain_cut.v --top scan_top_case \
	  --partition tests/cases/scan_chain_cut_partition.v --work $(CHECKS_DIR)/selftest/scan_top \
	  --simulator "env THREADS=$(CHECK_THREADS) $(FOUR_STATE_SIM)",FAIL scan_top_case chain 1: after 3 flops)

# Stand-ins for every hand-off view, which pass as written and fail with an empty abstract and
# constraints that source the sign-off helper. They need no layout.
HANDOFF_CASE = $(CHECKS_DIR)/selftest/handoff
HANDOFF_CASE_CHECK = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff HANDOFF_DIR=$(HANDOFF_CASE)

selftest-handoff:
	@rm -rf $(HANDOFF_CASE)
	@echo "selftest: hand-off case"
	@for view in $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_CASE)/%,$(HANDOFF_VIEWS)); do \
	  mkdir -p $$(dirname $$view); \
	  printf '/* Estimate: stand-in */\n  PIN VDD\n  PIN VSS\n  PIN VDDA\n  PIN VSSA\n' > $$view; \
	done
	@$(HANDOFF_CASE_CHECK) || { echo "selftest: FAIL check-handoff refused the stand-ins"; exit 1; }
	@: > $(HANDOFF_CASE)/link_port/link_port.lef
	@echo 'source /opt/signoff/sdc.tcl' >> $(HANDOFF_CASE)/torus_router/torus_router_scan.sdc
	$(call expect_failure,check_handoff_empty,$(HANDOFF_CASE_CHECK),FAIL $(HANDOFF_CASE)/link_port/link_port.lef is missing or empty)
	$(call expect_failure,check_handoff_source,$(HANDOFF_CASE_CHECK),FAIL $(HANDOFF_CASE)/torus_router/torus_router_scan.sdc sources)

# Time the register port of the routed top from the ref_clk edge at its pin, one corner a session.
# make reg-port-window reports the window for the integration notes and fails only when it
# cannot measure. make check-reg-port also fails where a value driven for an edge may not appear
# at the pins right after it (design review, K7); CHECK_DB and CHECK_SPEF name another layout.
REG_PORT_CORNERS ?= SS FF
REG_PORT_EARLIEST_LIMIT ?= 0

define reg_port_window
	@mkdir -p $(CHECKS_DIR)/torus_router
	@status=0; \
	for corner in $(REG_PORT_CORNERS); do \
	  out=$(CHECKS_DIR)/torus_router/$(1)_$$corner.out; \
	  DESIGN=torus_router \
	  FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  RESULTS_DIR=$(abspath $(CHECK_TOP)) \
	  SDC_FILE=$(abspath $(FORWARDED_CLOCKS_SDC)) \
	  LIB_CORNER=$$corner \
	  THREADS=$(CHECK_THREADS) \
	  $(if $(CHECK_DB),CHECK_DB=$(abspath $(CHECK_DB))) \
	  $(if $(CHECK_SPEF),CHECK_SPEF=$(abspath $(CHECK_SPEF))) \
	  $(if $(REG_PORT_HOOK),CHECK_HOOK=$(abspath $(REG_PORT_HOOK))) \
	  $(2) \
	  $(torus_router_ENV) \
	  $(PNR) -exit -no_init -threads $(CHECK_THREADS) -log $(CHECKS_DIR)/torus_router/$(1)_$$corner.log \
	    scripts/reg_port_window.tcl > $$out 2>&1 || status=1; \
	  grep '^reg_port_window' $$out || tail -5 $$out; \
	done; \
	exit $$status
endef

.PHONY: reg-port-window check-reg-port selftest-reg-port
reg-port-window:
	$(call reg_port_window,reg_port_window,)

check-reg-port:
	$(call reg_port_window,check_reg_port,REG_PORT_EARLIEST_LIMIT=$(REG_PORT_EARLIEST_LIMIT))

# The routed top with the clock of the register that the earliest input path reaches held
# 300 ps late is refused. (The routed top before its ECO served until the 950 MHz grade's
# layout of release 4.2, whose inputs met the window before the ECO padded them.)
selftest-reg-port:
	$(call expect_failure,check_reg_port,$(MAKE) --no-print-directory check-reg-port REG_PORT_CORNERS=SS \
	  REG_PORT_HOOK=tests/cases/reg_port_late_register.tcl \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/reg_port,reg_port_window: FAIL SS: inputs must not change before)

# Least setup and hold slack of each partition port group on the routed top, one corner a session.
# A report for the integration notes' budget table, not a check; it fails only when it cannot measure.
PORT_GROUP_CORNERS ?= SS FF

.PHONY: port-groups
port-groups:
	@mkdir -p $(CHECKS_DIR)/torus_router
	@status=0; \
	for corner in $(PORT_GROUP_CORNERS); do \
	  out=$(CHECKS_DIR)/torus_router/port_groups_$$corner.out; \
	  DESIGN=torus_router \
	  FLOW_DIR=$(CURDIR)/flow \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  RESULTS_DIR=$(abspath $(BUILD)/torus_router) \
	  SDC_FILE=$(abspath $(FORWARDED_CLOCKS_SDC)) \
	  LIB_CORNER=$$corner \
	  THREADS=$(CHECK_THREADS) \
	  $(torus_router_ENV) \
	  $(PNR) -exit -no_init -threads $(CHECK_THREADS) -log $(CHECKS_DIR)/torus_router/port_groups_$$corner.log \
	    scripts/port_groups.tcl > $$out 2>&1 || status=1; \
	  grep '^port_groups' $$out || tail -5 $$out; \
	done; \
	exit $$status

# Worst setup at SS and hold at FF of each path class, with both levels timed flat in the
# functional mode, one corner a session and the two side by side. A report, not a check: it
# fails only where a class matches no pin or no timed path. PATH_CLASSES_TOP names another
# routed top, and PATH_CLASSES_EXTRA adds classes in the script's form.
PATH_CLASSES_DIR ?= $(CHECKS_DIR)/path_classes
PATH_CLASSES_CORNERS ?= SS FF
PATH_CLASSES_THREADS := 4
PATH_CLASSES_TOP ?= $(TR)
PATH_CLASSES_PARTITION ?= $(LP)
PATH_CLASSES_SDC ?= $(FLAT_SDC_func)
PATH_CLASSES_NEAR_PLL ?= 60
PATH_CLASSES_EXTRA ?=
PATH_CLASSES_INPUTS = $(addprefix $(PATH_CLASSES_TOP)/6_final.,v spef def) $(addprefix $(PATH_CLASSES_PARTITION)/6_final.,v spef) \
  $(PATH_CLASSES_SDC)

.PHONY: path-classes selftest-path-classes

# The layouts are read where they stand and never rebuilt from here, so the inputs are looked
# for in the recipe rather than named as prerequisites.
path-classes: scripts/path_classes.tcl scripts/cells_near.py
	@for input in $(PATH_CLASSES_INPUTS); do \
	  [ -s $$input ] || { echo "path_classes: FAIL $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(PATH_CLASSES_DIR)
	@rm -f $(PATH_CLASSES_DIR)/path_classes_*.txt $(PATH_CLASSES_DIR)/path_classes.txt
	@echo "path_classes: top $(PATH_CLASSES_TOP), partition $(PATH_CLASSES_PARTITION)"
	@python3 scripts/cells_near.py $(PATH_CLASSES_TOP)/6_final.def --lef $(PLL_LEF) --instance u_pll \
	  --distance $(PATH_CLASSES_NEAR_PLL) --output $(PATH_CLASSES_DIR)/near_pll.txt
	@status=0; \
	for corner in $(PATH_CLASSES_CORNERS); do \
	  echo "path_classes: timing $$corner"; \
	  LIB_CORNER=$$corner FLAT_SDC=$(abspath $(PATH_CLASSES_SDC)) \
	  FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(abspath $(PATH_CLASSES_DIR)) \
	  THREADS=$(PATH_CLASSES_THREADS) PLL_VIEWS=$(abspath views/core_pll) \
	  TOP_NETLIST=$(abspath $(PATH_CLASSES_TOP)/6_final.v) TOP_SPEF=$(abspath $(PATH_CLASSES_TOP)/6_final.spef) \
	  PARTITION_NETLIST=$(abspath $(PATH_CLASSES_PARTITION)/6_final.v) PARTITION_SPEF=$(abspath $(PATH_CLASSES_PARTITION)/6_final.spef) \
	  NEAR_PLL_CELLS=$(abspath $(PATH_CLASSES_DIR)/near_pll.txt) PATH_CLASSES_EXTRA='$(PATH_CLASSES_EXTRA)' \
	  $(pnr) -exit -no_init -threads $(PATH_CLASSES_THREADS) -log $(PATH_CLASSES_DIR)/path_classes_$$corner.log \
	    scripts/path_classes.tcl > $(PATH_CLASSES_DIR)/path_classes_$$corner.out 2>&1 & \
	done; \
	for corner in $(PATH_CLASSES_CORNERS); do wait -n || status=1; done; \
	for corner in $(PATH_CLASSES_CORNERS); do \
	  out=$(PATH_CLASSES_DIR)/path_classes_$$corner.out; \
	  grep '^path_classes' $$out || tail -5 $$out; \
	  grep -q '^path_classes: FAIL' $$out && status=1; \
	  [ -s $(PATH_CLASSES_DIR)/path_classes_$$corner.txt ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "path_classes: FAIL, a class could not be measured"; exit 1; fi
	@if [ -s $(PATH_CLASSES_DIR)/path_classes_SS.txt ] && [ -s $(PATH_CLASSES_DIR)/path_classes_FF.txt ]; then \
	  awk -F'\t' 'FNR == 1 { file++ } \
	    file == 1 { order[++count] = $$1; setup[$$1] = $$2; setup_end[$$1] = $$4; next } \
	    { hold[$$1] = $$2; hold_end[$$1] = $$4 } \
	    END { printf "%-38s %9s %9s  %s\n", "class", "setup SS", "hold FF", "worst setup endpoint / worst hold endpoint"; \
	      for (i = 1; i <= count; i++) { class = order[i]; \
	        printf "%-38s %9s %9s  %s / %s\n", class, setup[class], hold[class], setup_end[class], hold_end[class] } }' \
	    $(PATH_CLASSES_DIR)/path_classes_SS.txt $(PATH_CLASSES_DIR)/path_classes_FF.txt | tee $(PATH_CLASSES_DIR)/path_classes.txt; \
	fi

# A class named after a block that does not exist, and one whose only endpoints are the scan
# outputs, which the functional mode leaves untimed, must each stop the report.
selftest-path-classes:
	$(call expect_failure,path_classes_pattern,$(MAKE) --no-print-directory path-classes PATH_CLASSES_CORNERS=FF \
	  PATH_CLASSES_DIR=$(CHECKS_DIR)/selftest/path_classes_pattern \
	  PATH_CLASSES_EXTRA='{misnamed allocator} {{{u_switch_allocator.*/CLK} {} {}}}',FAIL FF: misnamed allocator: no pin or port matches)
	$(call expect_failure,path_classes_untimed,$(MAKE) --no-print-directory path-classes PATH_CLASSES_CORNERS=FF \
	  PATH_CLASSES_DIR=$(CHECKS_DIR)/selftest/path_classes_untimed \
	  PATH_CLASSES_EXTRA='{scan outputs} {{{} {} {scan_out*}}}',FAIL FF: scan outputs: no timed hold path)
