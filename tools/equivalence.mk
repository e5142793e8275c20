# ==============================================================================
# equivalence.mk : equivalence of the layout netlists with the RTL
# ==============================================================================

# $(1) folder, $(2) netlist, $(3) synthesis stages, $(4) RTL files, and for
# a job after the resets, $(5) the mode and $(6) the reset lines
define EQUIVALENCE_RUN
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(EQCHECK_REF_CMD) --top $(FLOW_TOP) $(addprefix --lib ,$(SYNTH_LIBS_SLOW)) \
	  --findings $(1)/in/reference.found -o $(1)/in/reference.v \
	  $(4) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(file >$(1).yaml,$(call EQCHECK_JOB,in/reference.v,in/netlist.v,in/stages,$(SYNTH_LIBS_SLOW),$(5),$(6)))
	cp $(1).yaml $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK_CMD) job.yaml > run.log 2>&1 \
	  || { grep "$(EQCHECK_VERDICT)" run.log || tail -20 run.log; exit 1; }
	@grep "$(EQCHECK_VERDICT)" $(1)/run.log
endef

# The placement's netlist, scan chains included, against the released RTL,
# and the ECO 1 layout's netlist against the patched RTL
FLOW_EQUIVALENCE = $(FLOW_BUILD)/equivalence
ECO1_EQUIVALENCE = $(ECO1_FLOW)/equivalence

.PHONY: equivalence equivalence-placed eco1-equivalence
equivalence: equivalence-placed eco1-equivalence

equivalence-placed: $(FLOW_BUILD)/place.def
	$(call EQUIVALENCE_RUN,$(FLOW_EQUIVALENCE),$(FLOW_BUILD)/place.v,$(FLOW_SYNTH)/stages,$(RTL_FILES))

eco1-equivalence: $(ECO1_FLOW)/final.def
	$(call EQUIVALENCE_RUN,$(ECO1_EQUIVALENCE),$(ECO1_FLOW)/final.v,$(ECO1_SYNTH)/synth/stages,$(ECO1_RTL))

# The 160 MHz grade's placement netlist, scan chains and spare cells
# included, against release 1.1's RTL
G160_EQUIVALENCE = $(G160_FLOW)/equivalence

.PHONY: g160-equivalence
g160-equivalence: g160-place
	$(call EQUIVALENCE_RUN,$(G160_EQUIVALENCE),$(G160_FLOW)/place.v,$(G160_FLOW)/synth/stages,$(ECO1_RTL))

# Release 2.1's ECO netlist, spare cells included, against the patched RTL.
# The ECO's registers are spare flops, which the job's copy of the netlist
# names after the RTL's registers (eco/mctl_eco2_registers.txt) so that the
# checker pairs them by name.
ECO2_EQUIVALENCE = $(ECO2_FLOW)/equivalence
ECO2_NAMED       = $(ECO2_WORK)/final_named.v

.PHONY: eco2-equivalence
eco2-equivalence: $(ECO2_FLOW)/final.def
	python3 $(ECO2_ROOT)/scripts/eco_rename.py --netlist $(ECO2_FLOW)/final.v --map $(ECO2_WORK)/map.json \
	  --registers $(ECO2_ROOT)/eco/mctl_eco2_registers.txt --out $(ECO2_NAMED)
	$(call EQUIVALENCE_RUN,$(ECO2_EQUIVALENCE),$(ECO2_NAMED),$(ECO2_SYNTH)/synth/stages,$(ECO2_RTL))
