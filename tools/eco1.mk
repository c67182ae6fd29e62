# ECO 1's synthesis and proof, which flow/eco1.mk includes

# ECO 1's patched RTL, synthesized as the top is, for the proof of the changed layout
ECO1_SYNTH := $(BUILD)/torus_router_eco1/synth

.PHONY: synth-eco1 equiv-eco1

synth-eco1: $(ECO1_SYNTH)/1_synth.v
	@cat $(ECO1_SYNTH)/synth_counts.txt

$(ECO1_SYNTH)/synth.key: $(BUILD)/eco1/src/stamp FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; \
	   printf '%s\n' $(call design_files,torus_router_eco1) "$(torus_router_BLACK_BOXES)" "$(torus_router_ASYNC_INPUTS)"; \
	   sha256sum tools/synth.tcl $(call synth_sdc,torus_router) $(call design_files,torus_router_eco1) $(torus_router_MACRO_LIBS) $(cell_libs); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs of ECO 1 changed"; fi

$(ECO1_SYNTH)/1_synth.v: $(ECO1_SYNTH)/synth.key
	@echo "synth: ECO 1"
	@rm -rf $(@D)/stages
	@printf '%s\n' $(call design_files,torus_router_eco1) > $(@D)/synth.files
	$(GATESYN) tools/synth.tcl torus_router $(@D)/synth.files constraints/torus_router_func.sdc $(@D) "$(torus_router_MACRO_LIBS)" \
	  "$(torus_router_BLACK_BOXES)" "$(torus_router_ASYNC_INPUTS)" 2>&1 | tee $(@D)/synth.log
	@awk 'NF == 3 && $$1 ~ /^[0-9]+$$/ && $$3 ~ /_ASAP7_75t_/ { cells += $$1 } END { printf "synth: ECO 1 %d cells\n", cells }' \
	  $(@D)/synth_stat.txt > $(@D)/synth_counts.txt

# The changed layout's netlist against the patched RTL
# The hints are release 2.1's synthesis stages, from which the changed netlist descends. With
# these, as with the patched RTL's own stages, eqcheck found no relation between the registers
# within its budget (exit 2), where release 2.1's netlist proves in under a minute.
equiv-eco1: $(BUILD)/torus_router_eco1/6_final.v $(ECO1_SYNTH)/1_synth.v $(BUILD)/torus_router/1_synth.v
	$(MAKE) --no-print-directory equiv-torus_router EQUIV_TOP_NETLIST=$< EQUIV_TOP_DESIGN=torus_router_eco1 EQUIV_TOP_SYNTH=$(ECO1_SYNTH) \
	  EQUIV_TOP_STAGES=$(BUILD)/torus_router/stages
