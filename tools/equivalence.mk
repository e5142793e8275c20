# ==============================================================================
# equivalence.mk : equivalence of the placed netlist with the RTL
# ==============================================================================

# The placement's netlist, scan chains included, against the RTL
FLOW_EQUIVALENCE = $(FLOW_BUILD)/equivalence

.PHONY: equivalence
equivalence: $(FLOW_BUILD)/place.def
	rm -rf $(FLOW_EQUIVALENCE)
	mkdir -p $(FLOW_EQUIVALENCE)/in
	cp $(FLOW_BUILD)/place.v $(FLOW_EQUIVALENCE)/in/netlist.v
	cp -r $(FLOW_SYNTH)/stages $(FLOW_EQUIVALENCE)/in/stages
	$(EQCHECK_REF_CMD) --top $(FLOW_TOP) $(addprefix --lib ,$(SYNTH_LIBS_SLOW)) \
	  --findings $(FLOW_EQUIVALENCE)/in/reference.found -o $(FLOW_EQUIVALENCE)/in/reference.v \
	  $(RTL_FILES) > $(FLOW_EQUIVALENCE)/reference.log 2>&1 || { tail -20 $(FLOW_EQUIVALENCE)/reference.log; exit 1; }
	$(file >$(FLOW_BUILD)/equivalence.yaml,$(call EQCHECK_JOB,in/reference.v,in/netlist.v,in/stages,$(SYNTH_LIBS_SLOW)))
	cp $(FLOW_BUILD)/equivalence.yaml $(FLOW_EQUIVALENCE)/job.yaml
	cd $$(realpath $(FLOW_EQUIVALENCE)) && $(EQCHECK_CMD) job.yaml > run.log 2>&1 \
	  || { grep "$(EQCHECK_VERDICT)" run.log || tail -20 run.log; exit 1; }
	@grep "$(EQCHECK_VERDICT)" $(FLOW_EQUIVALENCE)/run.log
