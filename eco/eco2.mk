# ==============================================================================
# eco2.mk : ECO 2 on release 2.0's layout (level mctl_160_eco2, release 2.1)
# ==============================================================================
#
# Reads end when a return clock stops (specification section 16). ECO 2's
# patches apply after ECO 1's to a copy of rtl/ and tb/ under build/eco2/src.
# The change is made on release 2.0's routed database from its spare cells
# alone: no cell is added, removed, moved or resized.

ECO2_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO2_BUILD   ?= $(ECO2_ROOT)/build/eco2
ECO2_SRC      = $(ECO2_BUILD)/src
ECO2_FLOW     = $(ECO2_BUILD)/flow
ECO2_PATCHES  = $(ECO2_ROOT)/eco/mctl_eco1_rtl.patch $(ECO2_ROOT)/eco/mctl_eco1_tb.patch \
                $(ECO2_ROOT)/eco/mctl_eco2_rtl.patch $(ECO2_ROOT)/eco/mctl_eco2_tb.patch
ECO2_RUNS     = $(ECO2_ROOT)/eco/mctl_eco2_runs.txt
ECO2_DESIGN   = $(ECO2_BUILD)/design.json
ECO2_RTL      = $(ECO2_SRC)/rtl/mctl_pkg.sv \
                $(filter-out %/mctl_pkg.sv,$(patsubst $(ECO2_ROOT)/rtl/%,$(ECO2_SRC)/rtl/%,$(sort $(wildcard $(ECO2_ROOT)/rtl/*.sv)))) \
                $(ECO2_SRC)/rtl/mctl_lane_watch.sv
ECO2_CFG      = signoff/mctl_160_eco2.toml

.PHONY: eco2-src

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ECO2_BUILD)/src.sum: flow-always
	@mkdir -p $(ECO2_BUILD)
	@cd $(ECO2_ROOT) && sha256sum rtl/*.sv tb/*.sv design.json scripts/eco_design.py \
	  $(ECO2_PATCHES:$(ECO2_ROOT)/%=%) $(ECO2_RUNS:$(ECO2_ROOT)/%=%) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: sources changed"; fi

# The level runs at 6.25 ns with the grade's constraints and settings
$(ECO2_DESIGN): $(ECO2_BUILD)/src.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_ROOT)/rtl $(ECO2_ROOT)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do test -s $$patch || { echo "eco2: $$patch is empty"; exit 1; }; patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	python3 $(ECO2_ROOT)/scripts/eco_design.py --design $(ECO2_ROOT)/design.json \
	  --prefix $(patsubst $(ECO2_ROOT)/%,%,$(ECO2_SRC)) --clock clk_core=6.25 \
	  --sdc constraints/func_160.sdc --flow-config flow/config_160.mk \
	  --add-file rtl/mctl_lane_watch.sv --runs $(ECO2_RUNS) --out $@

eco2-src: $(ECO2_DESIGN)

# ------------------------------------------------------------------------------
# Resynthesis of the patched RTL, with the released script and settings
# ------------------------------------------------------------------------------

# The reference of the equivalence job and of sign-off's rtl check
ECO2_SYNTH    = $(ECO2_BUILD)/synthesis
ECO2_NETLIST  = $(ECO2_SYNTH)/synth/mctl.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO2_SYNTH) RTL_FILES="$(ECO2_RTL)" \
	  FLOW_SDC=$(ECO2_ROOT)/constraints/flow_160.sdc

# ------------------------------------------------------------------------------
# ECO logic on the spare cells
# ------------------------------------------------------------------------------

# The logic of eco/mctl_eco2_logic.sv is mapped onto the masters of the
# spare cells alone, then each of its cells is assigned to a spare of its
# master near the released pins that it joins (scripts/eco_spares.py).
ECO2_STAMPS   = $(ECO2_FLOW)/stamps
ECO2_RESULTS  = $(ECO2_FLOW)/results/ihp-sg13g2/$(FLOW_TOP)/base
ECO2_LOGS     = $(ECO2_FLOW)/logs/ihp-sg13g2/$(FLOW_TOP)/base
ECO2_WORK     = $(ECO2_FLOW)/eco
ECO2_LOGIC    = $(ECO2_ROOT)/eco/mctl_eco2_logic.sv
ECO2_HOOKS    = $(ECO2_ROOT)/eco/mctl_eco2_hooks.txt
ECO2_SPARE_MASTERS = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 \
                     sg13g2_buf_2 sg13g2_dfrbpq_1
ECO2_BARRED   = $(filter-out $(ECO2_SPARE_MASTERS),$(shell grep '^ *cell *' $(firstword $(SYNTH_LIBS_SLOW)) \
                  | grep -o 'sg13g2_[a-z0-9_]*'))
ECO2_SDC      = $(ECO2_ROOT)/constraints/flow_160_eco2.sdc
ECO2_SCRIPTS  = $(ECO2_ROOT)/scripts/eco_spares.py $(ECO2_ROOT)/scripts/eco_nets.py \
                $(ECO2_ROOT)/flow/eco_metal.tcl $(ECO2_ROOT)/flow/fastroute.tcl

# A stage's stamp lists the checksums of what it reads and is rewritten only
# when they change
define eco2_stamp
	@mkdir -p $(ECO2_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: $(notdir $(basename $@)) inputs changed"; fi
endef

$(ECO2_STAMPS)/logic.sum: flow-always
	$(call eco2_stamp,$(ECO2_LOGIC) $(firstword $(SYNTH_LIBS_SLOW)) $(firstword $(SYNTH_LEF_FILES)),$(ECO2_SPARE_MASTERS))

$(ECO2_WORK)/logic.v: $(ECO2_STAMPS)/logic.sum
	@mkdir -p $(ECO2_WORK)
	@test -n "$(ECO2_BARRED)" || { echo "eco2: no cell list from $(firstword $(SYNTH_LIBS_SLOW))"; exit 1; }
	$(call SYNTH_CELLS_CMD,mctl_eco2_logic,$(firstword $(SYNTH_LIBS_SLOW)),$(ECO2_BARRED),$(firstword $(SYNTH_LEF_FILES)),$@,$(ECO2_LOGIC)) \
	  > $(ECO2_WORK)/logic.log 2>&1 || { tail -20 $(ECO2_WORK)/logic.log; exit 1; }

# Release 2.0's layout is built first, in the same make, so that make -j2
# signoff builds it once for both levels that read it
$(ECO2_STAMPS)/map.sum: $(ECO2_WORK)/logic.v g160-gds flow-always
	$(call eco2_stamp,$(ECO2_WORK)/logic.v $(ECO2_HOOKS) $(G160_RESULTS)/6_final.v $(G160_FLOW)/final.def $(ECO2_SCRIPTS) \
	  $(ECO2_ROOT)/constraints/crossings_eco2.tcl $(ECO2_ROOT)/eco/mctl_eco2_frozen.toml,)

$(ECO2_WORK)/edits.tcl: $(ECO2_STAMPS)/map.sum
	python3 $(ECO2_ROOT)/scripts/eco_spares.py --netlist $(G160_RESULTS)/6_final.v --def $(G160_FLOW)/final.def \
	  --liberty $(firstword $(SYNTH_LIBS_SLOW)) --hooks $(ECO2_HOOKS) --logic $(ECO2_WORK)/logic.v \
	  --crossings $(ECO2_ROOT)/constraints/crossings_eco2.tcl --crossing-sources $(ECO2_ROOT)/eco/mctl_eco2_frozen.toml \
	  --edits $@ --map $(ECO2_WORK)/map.json \
	  > $(ECO2_WORK)/map.log || { cat $(ECO2_WORK)/map.log; exit 1; }
	@cat $(ECO2_WORK)/map.log

.PHONY: eco2-map
eco2-map: $(ECO2_WORK)/edits.tcl

# ------------------------------------------------------------------------------
# ECO stage on release 2.0's routed database
# ------------------------------------------------------------------------------

# Spares are connected, released pins moved and the touched nets routed
# again; the stage stops if any cell was added, removed, moved or resized.
# The result takes the place of the fill stage, so that the stock finishing
# writes the final database, netlist and GDS.
ECO2_ORFS_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(ECO2_ROOT)/flow/config_160.mk \
                 WORK_HOME=$(ECO2_FLOW) \
                 OPENROAD_EXE=$(OPENROAD_EXE) \
                 NUM_CORES=$(FLOW_THREADS) \
                 MCTL_NETLIST=$(G160_NETLIST) \
                 MCTL_SDC=$(ECO2_FLOW)/constraints.sdc

$(ECO2_STAMPS)/eco.sum: $(ECO2_WORK)/edits.tcl flow-always
	$(call eco2_stamp,$(G160_RESULTS)/6_final.odb $(ECO2_WORK)/edits.tcl $(ECO2_SCRIPTS) $(ECO2_SDC) \
	  $(ECO2_ROOT)/constraints/crossings_eco2.tcl $(FLOW_SDC_FILES),$(FLOW_THREADS))

$(ECO2_FLOW)/eco.def: $(ECO2_STAMPS)/eco.sum
	@mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	ECO_SLOW_LIBS="$(SYNTH_LIBS_SLOW)" ECO_FAST_LIBS="$(SYNTH_LIBS_FAST)" \
	ECO_INPUT=$(G160_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO2_RESULTS)/6_1_fill.odb \
	ECO_EDITS=$(ECO2_WORK)/edits.tcl ECO_SDC=$(ECO2_SDC) ECO_SPEF=$(ECO2_WORK)/eco.spef \
	PLATFORM_DIR=$(PLATFORM_DIR_IHP) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	$(PNR_CMD) $(ECO2_ROOT)/flow/eco_metal.tcl > $(ECO2_LOGS)/6_0_eco.log 2>&1 || { tail -20 $(ECO2_LOGS)/6_0_eco.log; exit 1; }
	@grep "^ECO" $(ECO2_LOGS)/6_0_eco.log
	cp $(G160_RESULTS)/6_1_fill.sdc $(G160_RESULTS)/6_final.sdc $(ECO2_RESULTS)/
	FLOW_DB=$(ECO2_RESULTS)/6_1_fill.odb FLOW_DEF=$@ $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(ECO2_LOGS)/6_0_write_def.log

.PHONY: eco2
eco2: $(ECO2_FLOW)/eco.def

# ------------------------------------------------------------------------------
# Finishing and GDS of the ECO layout
# ------------------------------------------------------------------------------

$(ECO2_STAMPS)/final.sum: $(ECO2_FLOW)/eco.def flow-always
	$(call eco2_stamp,$(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_ROOT)/flow/config.mk $(ECO2_ROOT)/flow/config_160.mk,do-6_report do-gds)

$(ECO2_FLOW)/final.def: $(ECO2_STAMPS)/final.sum
	echo "source $(ECO2_SDC)" > $(ECO2_FLOW)/constraints.sdc
	$(ECO2_ORFS_MAKE) do-6_report do-gds
	FLOW_DB=$(ECO2_RESULTS)/6_final.odb FLOW_DEF=$@ FLOW_VERILOG=$(ECO2_FLOW)/final.v $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(ECO2_LOGS)/6_write_def.log

.PHONY: eco2-gds
eco2-gds: $(ECO2_FLOW)/final.def

# ------------------------------------------------------------------------------
# Sign-off configuration of the level
# ------------------------------------------------------------------------------

# Written from the released configuration, with the grade's limits, the
# patched design, the ECO layout and its modes, and the [frozen] table and
# goals of eco/mctl_eco2_frozen.toml. It is committed, compared by content on
# every make, and never edited by hand.
ECO2_CFG_FROM = $(ECO2_ROOT)/signoff/mctl.toml $(ECO2_ROOT)/eco/mctl_eco2_frozen.toml

.PHONY: eco2-config
eco2-config:
	@sed -e '2s/.*/# mctl_160_eco2.toml : sign-off configuration of release 2.1 (ECO 2)/' \
	    -e '3a #\n# Written from mctl.toml and eco/mctl_eco2_frozen.toml by eco/eco2.mk.' \
	    -e 's|^include = "signoff/mctl.limits.toml"|include = "signoff/mctl_160.limits.toml"|' \
	    -e 's|^design  = "design.json"|design  = "build/eco2/design.json"|' \
	    -e 's|^synth = "build/flow/synth/mctl.v"|synth = "build/eco2/synthesis/synth/mctl.v"|' \
	    -e 's|^def   = "build/flow/final.def"|def   = "build/eco2/flow/final.def"|' \
	    -e 's|^gds   = "build/flow/results/|gds   = "build/eco2/flow/results/|' \
	    -e 's|^models = \["tb/|models = ["build/eco2/src/tb/|' \
	    -e 's|^sdc  = \["constraints/func.sdc"\]|sdc  = ["constraints/func_160_eco2.sdc"]|' \
	    -e 's|^sdc  = \["constraints/shift.sdc"\]|sdc  = ["constraints/shift_160_eco2.sdc"]|' \
	    $(firstword $(ECO2_CFG_FROM)) > $(ECO2_ROOT)/$(ECO2_CFG).new
	@echo >> $(ECO2_ROOT)/$(ECO2_CFG).new
	@cat $(lastword $(ECO2_CFG_FROM)) >> $(ECO2_ROOT)/$(ECO2_CFG).new
	@for line in '^include = "signoff/mctl_160.limits.toml"$$' '^design  = "build/eco2/design.json"$$' \
	    '^synth = "build/eco2/' '^def   = "build/eco2/' '^gds   = "build/eco2/' \
	    '^models = \["build/eco2/src/tb/' '^sdc  = \["constraints/func_160_eco2.sdc"\]$$' \
	    '^sdc  = \["constraints/shift_160_eco2.sdc"\]$$' '^\[frozen\]$$'; do \
	  grep -q "$$line" $(ECO2_ROOT)/$(ECO2_CFG).new || \
	    { rm $(ECO2_ROOT)/$(ECO2_CFG).new; echo "eco2-config: no line $$line"; exit 1; }; done
	@if cmp -s $(ECO2_ROOT)/$(ECO2_CFG).new $(ECO2_ROOT)/$(ECO2_CFG); then rm $(ECO2_ROOT)/$(ECO2_CFG).new; \
	  else mv $(ECO2_ROOT)/$(ECO2_CFG).new $(ECO2_ROOT)/$(ECO2_CFG); echo "eco2-config: $(ECO2_CFG) written"; fi

# ------------------------------------------------------------------------------
# Extra DRC rules
# ------------------------------------------------------------------------------

# The kit's extra DRC rules on the ECO layout, as for release 2.0, with the
# time-out doubled
ECO2_EXTRA_CFG = build/eco2/mctl_160_eco2_extra_rules.toml

.PHONY: eco2-drc-extra
eco2-drc-extra: eco2-gds eco2-src eco2-config
	sed -e '/^# Over 10,000 cells/,/^extra_rules = false$$/c # The kit'"'"'s extra rules, run with drc alone\n[decks]\nextra_rules = true' \
	    -e '/^design  = /a patience = 2' \
	    $(ECO2_ROOT)/$(ECO2_CFG) > $(ECO2_ROOT)/$(ECO2_EXTRA_CFG)
	@grep -qx 'extra_rules = true' $(ECO2_ROOT)/$(ECO2_EXTRA_CFG) || { echo "eco2-drc-extra: no [decks] block to turn"; exit 1; }
	@grep -qx 'patience = 2' $(ECO2_ROOT)/$(ECO2_EXTRA_CFG) || { echo "eco2-drc-extra: no patience set"; exit 1; }
	cd $(ECO2_ROOT) && $(SIGNOFF) run $(ECO2_EXTRA_CFG) -j $(CHECKS_THREADS) --only drc --out build/signoff/eco2_drc_extra

# ------------------------------------------------------------------------------
# Sign-off of the level
# ------------------------------------------------------------------------------

.PHONY: eco2-signoff-function eco2-signoff eco2-signoff-early

# The lock, design and bench groups, for every landing
eco2-signoff-function: eco2-src eco2-config
	$(SIGNOFF) run $(ECO2_CFG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco2_function

# Constraints and taps on the ECO stage's layout, which is the level's placed
# database
eco2-signoff-early: eco2-src eco2-config $(ECO2_FLOW)/eco.def
	$(SIGNOFF) run $(ECO2_CFG) -j $(THREADS) --early $(ECO2_FLOW)/eco.def --out $(BUILD)/signoff/eco2_early

eco2-signoff: eco2-src eco2-config eco2-gds eco2-synth
	$(SIGNOFF) run $(ECO2_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl_160_eco2

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# flow.mk's hand-off rules on the ECO layout, with the level's constraints,
# release 2.0's lane check and model budgets. The layout is read as it
# stands and never rebuilt here. The abstract's pins are held to release
# 2.0's abstract, so release 2.0's views (make g160-handoff) must be made first.
ECO2_HANDOFF   = $(ECO2_BUILD)/handoff
ECO2_PINS_REF ?= $(ECO2_ROOT)/build/g160/handoff/$(FLOW_TOP).lef

ECO2_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_SOURCE=$(ECO2_FLOW) HANDOFF_BUILD=$(ECO2_HANDOFF) \
                    HANDOFF_SDC_SUFFIX=_160_eco2 HANDOFF_CORE_PERIOD=6.25 \
                    HANDOFF_PINS_EQUAL=1 HANDOFF_PINS_REF=$(ECO2_PINS_REF) \
                    CHECKS_SDC=$(ECO2_ROOT)/constraints/func_160_eco2.sdc \
                    MODEL_CHECK_BUILD=$(ECO2_HANDOFF)/work/model_check

define eco2_handoff_inputs
	@test -f $(ECO2_FLOW)/final.def || { echo "$@: no layout $(ECO2_FLOW)/final.def (make eco2-gds)"; exit 1; }
	@test -f $(ECO2_PINS_REF) || { echo "$@: no release 2.0 abstract $(ECO2_PINS_REF) (make g160-handoff)"; exit 1; }
endef

.PHONY: eco2-handoff eco2-handoff-fails

eco2-handoff:
	$(eco2_handoff_inputs)
	$(ECO2_HANDOFF_MAKE) handoff

# The failing case of each hand-off check, on the level's views
eco2-handoff-fails:
	$(eco2_handoff_inputs)
	$(ECO2_HANDOFF_MAKE) handoff-views-fails handoff-models-fails model-check-fails handoff-pins-equal-fails

# ------------------------------------------------------------------------------
# ECO paths
# ------------------------------------------------------------------------------

# E0's pop, the monitors' crossings and settling, and the ECO flops' paths,
# in func at one corner, with sign-off's parasitics of that corner (a sign-off
# run's folder under build/signoff): make eco2-paths ECO2_PATH_RUN=NAME CORNER=slow
ECO2_PATH_RUN ?= mctl_160_eco2
ECO2_PATH_SPEF_slow = slow_1p08V_125C.spef
ECO2_PATH_SPEF_fast = fast_1p32V_m40C.spef

.PHONY: eco2-paths
eco2-paths:
	@mkdir -p $(ECO2_FLOW)/timing
	@test -f $(ECO2_ROOT)/build/signoff/$(ECO2_PATH_RUN)/parasitics/$(ECO2_PATH_SPEF_$(CORNER)) || \
	  { echo "eco2-paths: no $(CORNER) parasitics in build/signoff/$(ECO2_PATH_RUN)"; exit 1; }
	python3 -c 'import json, re, sys; [print(re.sub(r"\$$.*", "", c["cell"]), c["spare"]) for c in json.load(open(sys.argv[1]))["cells"] if c["master"] == "sg13g2_dfrbpq_1"]' \
	  $(ECO2_WORK)/map.json > $(ECO2_FLOW)/timing/eco2_spares.txt
	ECO_PATH_LIBS="$(if $(filter fast,$(CORNER)),$(SYNTH_LIBS_FAST),$(SYNTH_LIBS_SLOW))" \
	ECO_PATH_DB=$(ECO2_RESULTS)/6_final.odb ECO_PATH_SDC=$(ECO2_ROOT)/constraints/func_160_eco2.sdc \
	ECO_PATH_SPEF=$(ECO2_ROOT)/build/signoff/$(ECO2_PATH_RUN)/parasitics/$(ECO2_PATH_SPEF_$(CORNER)) \
	ECO_PATH_SPARES=$(ECO2_FLOW)/timing/eco2_spares.txt ECO_PATH_REPORT=$(ECO2_FLOW)/timing/eco2_paths_$(CORNER).rpt \
	$(PNR_CMD) $(ECO2_ROOT)/flow/eco2_paths.tcl > $(ECO2_FLOW)/timing/eco2_paths_$(CORNER).log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/timing/eco2_paths_$(CORNER).log; exit 1; }
	@cat $(ECO2_FLOW)/timing/eco2_paths_$(CORNER).rpt
