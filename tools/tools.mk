# Synthesis and equivalence with gatesyn and eqcheck, layout with laypnr

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# place and route, which the layout stages run
PNR ?= laypnr
# its own settings, which the top's repair stages source
export PNR_SETTINGS := $(CURDIR)/tools/router_settings.tcl

# slow-corner views of the macros, last on the synthesis command line
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeregfile_64x64.lib
PLL_SLOW_LIB := views/core_pll/core_pll_ss.lib

comma := ,
space := $(subst ,, )

# what each level reads beside its RTL
link_port_MACRO_LIBS := $(SRAM_LIBS)
link_port_BLACK_BOXES :=
link_port_ASYNC_INPUTS :=
torus_router_MACRO_LIBS := $(SRAM_LIBS) $(PLL_SLOW_LIB)
torus_router_BLACK_BOXES := link_port core_pll
torus_router_ASYNC_INPUTS := core_rst_n mgmt_rst_n

# RTL files of a level, from its design description, in the order given there
design_files = $(shell python3 -c 'import glob, json, sys; \
  [print(name) for pattern in json.load(open(sys.argv[1]))["files"] for name in (sorted(glob.glob(pattern)) or [pattern])]' \
  designs/$(1)$(grade_suffix).json)

# every slow-corner library that synthesis and equivalence read
cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

.PRECIOUS: $(BUILD)/%/synth.key $(BUILD)/%/1_synth.v $(BUILD)/%/1_synth.sdc $(BUILD)/%/1_synth_scan.sdc
.PHONY: synth synth-link_port synth-torus_router equiv-link_port equiv-torus_router FORCE

synth: synth-link_port synth-torus_router

synth-link_port synth-torus_router: synth-%: $(BUILD)/%/1_synth.v $(BUILD)/%/1_synth.sdc $(BUILD)/%/1_synth_scan.sdc
	@cat $(BUILD)/$*/synth_counts.txt

# constraints of a level: the grade's own modes, and those that the grades share
synth_func_sdc = constraints/$(1)$(grade_suffix)_func.sdc
synth_scan_sdc = $(firstword $(wildcard constraints/$(1)$(grade_suffix)_scan.sdc) constraints/$(1)_scan.sdc)
synth_sdc = $(call synth_func_sdc,$(1)) constraints/$(1)_common.sdc $(call synth_scan_sdc,$(1))

# Stamp the content of every input, so that a new date alone rebuilds nothing.
$(BUILD)/%/synth.key: FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; \
	   printf '%s\n' $(call design_files,$*) "$($*_BLACK_BOXES)" "$($*_ASYNC_INPUTS)"; \
	   sha256sum tools/synth.tcl $(call synth_sdc,$*) $(call design_files,$*) $($*_MACRO_LIBS) $(cell_libs); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of $* changed"; fi

# The layout reads the functional constraints; the scan copy serves the shift mode.
$(BUILD)/%/1_synth.sdc $(BUILD)/%/1_synth_scan.sdc: $(BUILD)/%/1_synth.v ;

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.key
	@echo "synth: $*"
	@rm -rf $(@D)/stages
	@printf '%s\n' $(call design_files,$*) > $(@D)/synth.files
	$(GATESYN) tools/synth.tcl $* $(@D)/synth.files $(call synth_func_sdc,$*) $(@D) "$($*_MACRO_LIBS)" "$($*_BLACK_BOXES)" "$($*_ASYNC_INPUTS)" \
	  2>&1 | tee $(@D)/synth.log
	@awk -v level=$* 'NF != 3 || $$1 !~ /^[0-9]+$$/ || $$2 !~ /^[0-9.]+$$/ || $$3 == "cells" { next } \
	  $$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1; if ($$3 ~ /DFF|SDF/) flops += $$1; next } \
	  { macros += $$1 } \
	  END { printf "synth: %s %d cells (%d flip-flops), %d macros or blocks, SLVT %.1f%%\n", level, cells, flops, macros, 100 * slvt / cells }' \
	  $(@D)/synth_stat.txt > $(@D)/synth_counts.txt
	sed 's|\[file dirname \[info script\]\]|$(CURDIR)/constraints|' $(call synth_func_sdc,$*) > $(@D)/1_synth.sdc
	sed 's|\[file dirname \[info script\]\]|$(CURDIR)/constraints|' $(call synth_scan_sdc,$*) > $(@D)/1_synth_scan.sdc

# Equivalence of a partition netlist with its RTL, in functional mode.
# eqcheck refuses symbolic links and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below. The scan outputs leave both designs,
# since the chains are stitched after synthesis.
EQUIV_NETLIST ?= $(BUILD)/link_port/1_synth.v

equiv-link_port: $(EQUIV_NETLIST) $(BUILD)/link_port/1_synth.v
	@echo "equiv: $(EQUIV_NETLIST) against the RTL of link_port"
	$(eval EQUIV_DIR := $(realpath $(BUILD))/link_port/equiv)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top link_port $(addprefix --lib ,$(cell_libs) $(SRAM_LIBS)) --ignore-assertions \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(call design_files,link_port) \
	  > $(EQUIV_DIR)/ref.log 2>&1
	python3 tools/drop_ports.py scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/link_port/stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv_link_port.yaml; echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(cell_libs) $(SRAM_LIBS)))]"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	  echo "equiv: link_port exit $$status"; exit $$status

# Equivalence of the top netlist with its RTL, with the partitions and the PLL as boxes
# compared at their pins, as the top is synthesized. The netlist is copied first, because a
# layout run may rewrite the routed one. Both designs take the PLL output from a new input,
# since only inputs can be named as clocks. The partitions' scan inputs are left unconnected
# on both sides: the stitched chains drive them from the top's own flip-flops, which the RTL
# does not, and a partition reads them only while the scan enable is high.
EQUIV_TOP_NETLIST ?= $(BUILD)/torus_router/1_synth.v
EQUIV_TOP_DESIGN ?= torus_router
EQUIV_TOP_SYNTH ?= $(BUILD)/torus_router
EQUIV_TOP_STAGES ?= $(EQUIV_TOP_SYNTH)/stages
EQUIV_TOP_CUTS := --cut u_pll.clk_out=pll_clk_out $(foreach link,xp xn yp yn zp zn,--cut u_port_$(link).scan_in)

equiv-torus_router: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_SYNTH)/1_synth.v
	@echo "equiv: $(EQUIV_TOP_NETLIST) against the RTL of $(EQUIV_TOP_DESIGN)"
	$(eval EQUIV_TOP_DIR := $(realpath $(EQUIV_TOP_SYNTH))/equiv)
	@rm -rf $(EQUIV_TOP_DIR) && mkdir -p $(EQUIV_TOP_DIR)/in
	cp $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_DIR)/in/source.v
	@tail -1 $(EQUIV_TOP_DIR)/in/source.v | grep -qx 'endmodule' || { echo "equiv: $(EQUIV_TOP_NETLIST) is incomplete"; exit 1; }
	$(GATESYN) ref --top torus_router $(addprefix --lib ,$(cell_libs) $(torus_router_MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(torus_router_BLACK_BOXES)) --ignore-assertions --threads 4 \
	  --remove-port scan_out --findings $(EQUIV_TOP_DIR)/in/rtl.findings -o $(EQUIV_TOP_DIR)/in/rtl.v $(call design_files,$(EQUIV_TOP_DESIGN)) \
	  > $(EQUIV_TOP_DIR)/ref.log 2>&1
	python3 tools/drop_ports.py $(EQUIV_TOP_CUTS) < $(EQUIV_TOP_DIR)/in/rtl.v > $(EQUIV_TOP_DIR)/in/ref.v
	python3 tools/drop_ports.py scan_out $(EQUIV_TOP_CUTS) < $(EQUIV_TOP_DIR)/in/source.v > $(EQUIV_TOP_DIR)/in/net.v
	cp -r $(EQUIV_TOP_STAGES) $(EQUIV_TOP_DIR)/in/stages
	for stage in $(notdir $(wildcard $(EQUIV_TOP_STAGES)/*.v)); do \
	  python3 tools/drop_ports.py $(EQUIV_TOP_CUTS) < $(EQUIV_TOP_STAGES)/$$stage > $(EQUIV_TOP_DIR)/in/stages/$$stage; \
	done
	{ cat tools/equiv_torus_router.yaml; echo "liberty_files: [$(subst $(space),$(comma)$(space),$(abspath $(cell_libs) $(torus_router_MACRO_LIBS)))]"; } > $(EQUIV_TOP_DIR)/job.yaml
	@cd $(EQUIV_TOP_DIR); status=0; $(EQCHECK) --config job.yaml > equiv.log 2>&1 || status=$$?; tail -5 equiv.log; \
	  echo "equiv: $(EQUIV_TOP_DESIGN) exit $$status"; exit $$status

FORCE:

# Crosstalk of the routed top, from laypnr's timing with and without switching neighbours
# Each mode and corner is timed in a session of its own at four threads, the two corners of a
# mode side by side. Every line is printed before the target fails, and a miss exits 2.
# CROSSTALK_RESULTS names another routed top.
CROSSTALK_RESULTS ?= $(BUILD)/torus_router
CROSSTALK_SPEF ?= $(CROSSTALK_RESULTS)/6_final.spef
CROSSTALK_DIR = $(CROSSTALK_RESULTS)/reports/crosstalk
CROSSTALK_REPORT = $(CROSSTALK_RESULTS)/reports/crosstalk.txt
CROSSTALK_THREADS := 4
CROSSTALK_LINE := ^crosstalk: (func|scan) (SS|FF) (setup|hold) without [+-][0-9]+\.[0-9] with [+-][0-9]+\.[0-9] ps, TNS -?[0-9]+\.[0-9] and -?[0-9]+\.[0-9] ps, (met|MISS)$$

.PHONY: crosstalk
crosstalk: $(CROSSTALK_RESULTS)/6_final.odb $(CROSSTALK_SPEF) tools/crosstalk.tcl
	@rm -rf $(CROSSTALK_DIR) $(CROSSTALK_REPORT)
	@mkdir -p $(CROSSTALK_DIR)
	@status=0; \
	for mode in func scan; do \
	  sdc=$(abspath $(BUILD)/torus_router/1_synth.sdc); \
	  [ $$mode = scan ] && sdc=$(abspath $(BUILD)/torus_router/1_synth_scan.sdc); \
	  for corner in SS FF; do \
	    echo "crosstalk: timing $$mode at $$corner"; \
	    CROSSTALK_MODE=$$mode LIB_CORNER=$$corner SDC_FILE=$$sdc SPEF_FILE=$(abspath $(CROSSTALK_SPEF)) \
	    FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(CROSSTALK_RESULTS)) \
	    REPORTS_DIR=$(abspath $(CROSSTALK_DIR)) THREADS=$(CROSSTALK_THREADS) $(torus_router_ENV) \
	    $(PNR) -exit -no_init -threads $(CROSSTALK_THREADS) tools/crosstalk.tcl \
	      > $(CROSSTALK_DIR)/$${mode}_$$corner.out 2>&1 & \
	  done; \
	  for corner in SS FF; do wait -n || status=1; done; \
	done; \
	miss=0; \
	for mode in func scan; do for corner in SS FF; do \
	  name=$(CROSSTALK_DIR)/crosstalk_$${mode}_$$corner; \
	  if [ ! -s $$name.summary ] || [ ! -s $$name.txt ]; then \
	    echo "crosstalk: ERROR no figures for $$mode at $$corner, see $(CROSSTALK_DIR)/$${mode}_$$corner.out"; status=1; continue; \
	  fi; \
	  cat $$name.summary; \
	  if [ $$(wc -l < $$name.summary) -ne 1 ] || ! grep -qE '$(CROSSTALK_LINE)' $$name.summary; then \
	    echo "crosstalk: ERROR cannot read $$name.summary"; status=1; \
	  fi; \
	  grep -q ', MISS$$' $$name.summary && miss=1; \
	done; done; \
	[ -s $(CROSSTALK_DIR)/crosstalk_rules.txt ] || { echo "crosstalk: ERROR no list of the trunk, tap and reset tree rules"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "crosstalk: FAIL, a session did not run or was not read"; exit 1; fi; \
	sessions="func_SS func_FF scan_SS scan_FF"; \
	{ for session in $$sessions; do cat $(CROSSTALK_DIR)/crosstalk_$$session.summary; done; \
	  for session in $$sessions; do echo; cat $(CROSSTALK_DIR)/crosstalk_$$session.txt; done; \
	  echo; cat $(CROSSTALK_DIR)/crosstalk_rules.txt; } > $(CROSSTALK_REPORT); \
	if [ $$miss -ne 0 ]; then echo "crosstalk: MISS with crosstalk, see $(CROSSTALK_REPORT)"; exit 2; fi; \
	echo "crosstalk: met with crosstalk, see $(CROSSTALK_REPORT)"
