# ==============================================================================
# lp160.mk : sources of the low-power 160 MHz layout (level mctl_160_lp)
# ==============================================================================
#
# Release 2.3 is release 2.1's function (ECO 1's and ECO 2's patches) with the
# power changes of lp160/mctl_lp_rtl.patch and the repairs of
# lp160/mctl_fix_rtl.patch, laid out afresh at 6.25 ns. Release 2.2's RTL,
# without the repairs, is built beside it for the lockstep against release
# 2.1 and for the repairs' failing cases.

LP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LP_BUILD    ?= $(LP_ROOT)/build/lp160
LP_SRC       = $(LP_BUILD)/src
LP_FLOW      = $(LP_BUILD)/flow
LP_DESIGN    = $(LP_BUILD)/design.json
LP_CFG       = signoff/mctl_160_lp.toml
LP_PATCH     = $(LP_ROOT)/lp160/mctl_lp_rtl.patch
LP_FIX_PATCHES ?= $(LP_ROOT)/lp160/mctl_fix_rtl.patch
LP_PATCHES   = $(ECO2_PATCHES) $(LP_PATCH) $(LP_FIX_PATCHES)
LP22_BUILD   = $(LP_BUILD)/rel22
LP22_SRC     = $(LP22_BUILD)/src
LP22_DESIGN  = $(LP22_BUILD)/design.json
LP22_PATCHES = $(ECO2_PATCHES) $(LP_PATCH)
LP_ADDED     = mctl_lane_watch.sv $(LP_ADDED_RTL)
LP_RTL       = $(LP_SRC)/rtl/mctl_pkg.sv \
               $(filter-out %/mctl_pkg.sv,$(patsubst $(LP_ROOT)/rtl/%,$(LP_SRC)/rtl/%,$(sort $(wildcard $(LP_ROOT)/rtl/*.sv)))) \
               $(addprefix $(LP_SRC)/rtl/,$(LP_ADDED))

# RTL files that the power patch adds, from rtl/
LP_ADDED_RTL ?=

.PHONY: lp-src lp22-src

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(LP_BUILD)/src.sum: flow-always
	@mkdir -p $(LP_BUILD)
	@cd $(LP_ROOT) && sha256sum rtl/*.sv tb/*.sv design.json scripts/eco_design.py \
	  $(LP_PATCHES:$(LP_ROOT)/%=%) $(ECO2_RUNS:$(LP_ROOT)/%=%) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lp160: sources changed"; fi

# $(1) source folder, $(2) patches, $(3) design file. The level runs at 6.25 ns
# with its own constraints and settings.
define lp_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(LP_ROOT)/rtl $(LP_ROOT)/tb $(1)/
	for patch in $(2); do test -s $$patch || { echo "lp160: $$patch is empty"; exit 1; }; \
	  patch -s -d $(1) -p1 --no-backup-if-mismatch < $$patch; done
	python3 $(LP_ROOT)/scripts/eco_design.py --design $(LP_ROOT)/design.json \
	  --prefix $(patsubst $(LP_ROOT)/%,%,$(1)) --clock clk_core=6.25 \
	  --sdc constraints/func_160_lp.sdc --flow-config lp160/config.mk \
	  $(foreach file,$(LP_ADDED),--add-file rtl/$(file)) --runs $(ECO2_RUNS) --out $(3)
endef

$(LP_DESIGN): $(LP_BUILD)/src.sum
	$(call lp_sources,$(LP_SRC),$(LP_PATCHES),$@)

$(LP22_DESIGN): $(LP_BUILD)/src.sum
	$(call lp_sources,$(LP22_SRC),$(LP22_PATCHES),$@)

lp-src: $(LP_DESIGN)

lp22-src: $(LP22_DESIGN)

# ------------------------------------------------------------------------------
# Sign-off configuration of the level
# ------------------------------------------------------------------------------

# Written from the released configuration, with the level's limits, design,
# layout and modes and the [frozen] table of lp160/mctl_160_lp_frozen.toml.
# The released entry that lets the three reset ports reach every domain's
# synchroniser is left out, since the level's own entries name each reset's
# synchronisers. It is committed, compared by content on every make, and
# never edited by hand.
LP_CFG_FROM = $(LP_ROOT)/signoff/mctl.toml $(LP_ROOT)/lp160/mctl_160_lp_frozen.toml
LP_CFG_DROPPED = every domain that uses them"$$

.PHONY: lp-config
lp-config:
	@sed -e '2s/.*/# mctl_160_lp.toml : sign-off configuration of release 2.3/' \
	    -e '3a #\n# Written from mctl.toml and lp160/mctl_160_lp_frozen.toml by lp160/lp160.mk.' \
	    -e '/^\[\[crossing\]\]$$/{N;/\nscheme = "reset"$$/{N;/\nfrom   = \["rst_core_n", "rst_mem_n", "hresetn"\]$$/{N;/\nmodes  = \["func"\]$$/{N;N;d}}}}' \
	    -e 's|^include = "signoff/mctl.limits.toml"|include = "signoff/mctl_160_lp.limits.toml"|' \
	    -e 's|^design  = "design.json"|design  = "build/lp160/design.json"|' \
	    -e 's|^synth = "build/flow/synth/mctl.v"|synth = "build/lp160/flow/synth/mctl.v"|' \
	    -e 's|^def   = "build/flow/final.def"|def   = "build/lp160/flow/final.def"|' \
	    -e 's|^gds   = "build/flow/results/|gds   = "build/lp160/flow/results/|' \
	    -e 's|^models = \["tb/|models = ["build/lp160/src/tb/|' \
	    -e 's|^sdc  = \["constraints/func.sdc"\]|sdc  = ["constraints/func_160_lp.sdc"]|' \
	    -e 's|^sdc  = \["constraints/shift.sdc"\]|sdc  = ["constraints/shift_160_lp.sdc"]|' \
	    $(firstword $(LP_CFG_FROM)) > $(LP_ROOT)/$(LP_CFG).new
	@echo >> $(LP_ROOT)/$(LP_CFG).new
	@cat $(lastword $(LP_CFG_FROM)) >> $(LP_ROOT)/$(LP_CFG).new
	@for line in '^include = "signoff/mctl_160_lp.limits.toml"$$' '^design  = "build/lp160/design.json"$$' \
	    '^synth = "build/lp160/' '^def   = "build/lp160/' '^gds   = "build/lp160/' \
	    '^models = \["build/lp160/src/tb/' '^sdc  = \["constraints/func_160_lp.sdc"\]$$' \
	    '^sdc  = \["constraints/shift_160_lp.sdc"\]$$' '^\[frozen\]$$'; do \
	  grep -q "$$line" $(LP_ROOT)/$(LP_CFG).new || \
	    { rm $(LP_ROOT)/$(LP_CFG).new; echo "lp-config: no line $$line"; exit 1; }; done
	@! grep -q '$(LP_CFG_DROPPED)' $(LP_ROOT)/$(LP_CFG).new || \
	  { rm $(LP_ROOT)/$(LP_CFG).new; echo "lp-config: the released reset entry is still there"; exit 1; }
	@if cmp -s $(LP_ROOT)/$(LP_CFG).new $(LP_ROOT)/$(LP_CFG); then rm $(LP_ROOT)/$(LP_CFG).new; \
	  else mv $(LP_ROOT)/$(LP_CFG).new $(LP_ROOT)/$(LP_CFG); echo "lp-config: $(LP_CFG) written"; fi

# ------------------------------------------------------------------------------
# Extra DRC rules
# ------------------------------------------------------------------------------

# The kit's extra rules on the level's layout, as for releases 2.0 and 2.1,
# with the time-out doubled
LP_EXTRA_CFG = build/lp160/mctl_160_lp_extra_rules.toml

.PHONY: lp-drc-extra
lp-drc-extra: lp-gds lp-src lp-config
	sed -e '/^# Over 10,000 cells/,/^extra_rules = false$$/c # The kit'"'"'s extra rules, run with drc alone\n[decks]\nextra_rules = true' \
	    -e '/^design  = /a patience = 2' \
	    $(LP_ROOT)/$(LP_CFG) > $(LP_ROOT)/$(LP_EXTRA_CFG)
	@grep -qx 'extra_rules = true' $(LP_ROOT)/$(LP_EXTRA_CFG) || { echo "lp-drc-extra: no [decks] block to turn"; exit 1; }
	@grep -qx 'patience = 2' $(LP_ROOT)/$(LP_EXTRA_CFG) || { echo "lp-drc-extra: no patience set"; exit 1; }
	cd $(LP_ROOT) && $(SIGNOFF) run $(LP_EXTRA_CFG) -j $(CHECKS_THREADS) --only drc --out build/signoff/lp_drc_extra

# ------------------------------------------------------------------------------
# Sign-off groups of the level
# ------------------------------------------------------------------------------

.PHONY: lp-signoff-function lp-signoff-early

# The lock, design and bench groups, for every landing
lp-signoff-function: lp-src lp-config
	$(SIGNOFF) run $(LP_CFG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/lp_function

lp-signoff-early: lp-src lp-config lp-place
	$(SIGNOFF) run $(LP_CFG) -j $(THREADS) --early $(LP_FLOW)/place.def --out $(BUILD)/signoff/lp_early

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# flow.mk's hand-off rules on the level's layout, with its constraints and
# release 2.0's lane check and model budgets. The layout is read as it stands
# and never rebuilt here. The abstract's pins are held to release 2.0's
# abstract, so release 2.0's views (make g160-handoff) must be made first.
LP_HANDOFF   = $(LP_BUILD)/handoff
LP_PINS_REF ?= $(LP_ROOT)/build/g160/handoff/$(FLOW_TOP).lef

LP_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_SOURCE=$(LP_FLOW) HANDOFF_BUILD=$(LP_HANDOFF) \
                  HANDOFF_SDC_SUFFIX=_160_lp HANDOFF_CORE_PERIOD=6.25 \
                  HANDOFF_PINS_EQUAL=1 HANDOFF_PINS_REF=$(LP_PINS_REF) \
                  CHECKS_SDC=$(LP_ROOT)/constraints/func_160_lp.sdc \
                  MODEL_CHECK_BUILD=$(LP_HANDOFF)/work/model_check

define lp_handoff_inputs
	@test -f $(LP_FLOW)/final.def || { echo "$@: no layout $(LP_FLOW)/final.def (make lp-gds)"; exit 1; }
	@test -f $(LP_PINS_REF) || { echo "$@: no release 2.0 abstract $(LP_PINS_REF) (make g160-handoff)"; exit 1; }
endef

.PHONY: lp-handoff lp-handoff-fails

lp-handoff:
	$(lp_handoff_inputs)
	$(LP_HANDOFF_MAKE) handoff

# The failing case of each hand-off check, on the level's views
lp-handoff-fails:
	$(lp_handoff_inputs)
	$(LP_HANDOFF_MAKE) handoff-views-fails handoff-models-fails model-check-fails handoff-pins-equal-fails
