# ==============================================================================
# grade160.mk : the 160 MHz grade, release 2.0 (level mctl_160)
# ==============================================================================
#
# The grade is release 1.1's RTL and bench (rtl/ with ECO 1's patches, as
# eco/eco.mk assembles them) laid out afresh with clk_core at 6.25 ns. Its
# flow is release 1.x's stages in a build folder of its own, with the grade's
# constraints (constraints/*_160.sdc) and settings (flow/config_160.mk), and
# it keeps release 1.1's outline and pins, which the level's [frozen] table
# holds against release 1.1's final DEF.

G160_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
G160_BUILD   ?= $(G160_ROOT)/build/g160
G160_FLOW     = $(G160_BUILD)/flow
G160_DESIGN   = $(G160_BUILD)/design.json
G160_CFG      = signoff/mctl_160.toml
G160_NETLIST  = $(G160_FLOW)/synth/mctl.v
G160_RESULTS  = $(G160_FLOW)/results/ihp-sg13g2/$(FLOW_TOP)/base

# The stock stages of flow.mk, run in a make of their own on the grade's
# folder, sources, constraints and settings, with the pins of release 1.1's
# final layout
G160_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(G160_FLOW) RTL_FILES="$(ECO1_RTL)" \
            FLOW_SDC=$(G160_ROOT)/constraints/flow_160.sdc \
            FLOW_CONFIG=$(G160_ROOT)/flow/config_160.mk \
            FLOW_CONFIG_FILES="$(G160_ROOT)/flow/config.mk $(G160_ROOT)/flow/config_160.mk" \
            MCTL_PINS_FROM=$(ECO1_FLOW)/final.def

.PHONY: g160-src g160-synth g160-floorplan g160-place g160-cts g160-route g160-eco g160-gds \
        g160-timing-report g160-timing-classes g160-picture g160-check-floorplan

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# ECO 1's patched copy, with a design file whose clk_core runs at 6.25 ns and
# whose flow reads the grade's constraints and settings
$(G160_DESIGN): $(ECO1_DESIGN) $(G160_ROOT)/scripts/eco_design.py
	@mkdir -p $(G160_BUILD)
	python3 $(G160_ROOT)/scripts/eco_design.py --design $(G160_ROOT)/design.json \
	  --prefix $(patsubst $(G160_ROOT)/%,%,$(ECO1_SRC)) --clock clk_core=6.25 \
	  --sdc constraints/func_160.sdc --flow-config flow/config_160.mk --out $@

g160-src: $(G160_DESIGN)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

g160-synth: eco1-src $(ECO1_FLOW)/final.def
	$(G160_MAKE) synth

g160-floorplan: eco1-src $(ECO1_FLOW)/final.def
	$(G160_MAKE) floorplan

g160-place: eco1-src $(ECO1_FLOW)/final.def
	$(G160_MAKE) place

g160-cts: eco1-src $(ECO1_FLOW)/final.def
	$(G160_MAKE) cts

g160-route: eco1-src $(ECO1_FLOW)/final.def
	$(G160_MAKE) route

g160-eco: eco1-src $(ECO1_FLOW)/final.def
	$(G160_MAKE) eco

g160-gds: eco1-src $(ECO1_FLOW)/final.def
	$(G160_MAKE) gds

# make g160-timing-report STAGE=place MODE=func_160 CORNER=slow
g160-timing-report:
	$(G160_MAKE) timing-report

g160-timing-classes:
	$(G160_MAKE) timing-classes

g160-picture:
	$(G160_MAKE) picture

# The grade keeps release 1.x's outline and floorplan settings, and release
# 1.1's pins
g160-check-floorplan: g160-place
	$(CHECK_FLOORPLAN) --floorplan $(G160_FLOW)/floorplan.def --placed $(G160_FLOW)/place.def \
	  --pins-from $(ECO1_FLOW)/final.def

# ------------------------------------------------------------------------------
# Sign-off configuration of the level
# ------------------------------------------------------------------------------

# Written from the released configuration, with the grade's limits, design,
# layout and modes and the [frozen] table of grade160/mctl_160_frozen.toml.
# It is committed, compared by content on every make, and never edited by hand.
G160_CFG_FROM = $(G160_ROOT)/signoff/mctl.toml $(G160_ROOT)/grade160/mctl_160_frozen.toml

.PHONY: g160-config
g160-config:
	@sed -e '2s/.*/# mctl_160.toml : sign-off configuration of the 160 MHz grade/' \
	    -e '3a #\n# Written from mctl.toml and grade160/mctl_160_frozen.toml by grade160/grade160.mk.' \
	    -e 's|^include = "signoff/mctl.limits.toml"|include = "signoff/mctl_160.limits.toml"|' \
	    -e 's|^design  = "design.json"|design  = "build/g160/design.json"|' \
	    -e 's|^synth = "build/flow/synth/mctl.v"|synth = "build/g160/flow/synth/mctl.v"|' \
	    -e 's|^def   = "build/flow/final.def"|def   = "build/g160/flow/final.def"|' \
	    -e 's|^gds   = "build/flow/results/|gds   = "build/g160/flow/results/|' \
	    -e 's|^models = \["tb/|models = ["build/eco1/src/tb/|' \
	    -e 's|^sdc  = \["constraints/func.sdc"\]|sdc  = ["constraints/func_160.sdc"]|' \
	    -e 's|^sdc  = \["constraints/shift.sdc"\]|sdc  = ["constraints/shift_160.sdc"]|' \
	    $(firstword $(G160_CFG_FROM)) > $(G160_ROOT)/$(G160_CFG).new
	@echo >> $(G160_ROOT)/$(G160_CFG).new
	@cat $(lastword $(G160_CFG_FROM)) >> $(G160_ROOT)/$(G160_CFG).new
	@for line in '^include = "signoff/mctl_160.limits.toml"$$' '^design  = "build/g160/design.json"$$' \
	    '^synth = "build/g160/' '^def   = "build/g160/' '^gds   = "build/g160/' \
	    '^models = \["build/eco1/src/tb/' '^sdc  = \["constraints/func_160.sdc"\]$$' \
	    '^sdc  = \["constraints/shift_160.sdc"\]$$' '^\[frozen\]$$'; do \
	  grep -q "$$line" $(G160_ROOT)/$(G160_CFG).new || \
	    { rm $(G160_ROOT)/$(G160_CFG).new; echo "g160-config: no line $$line"; exit 1; }; done
	@if cmp -s $(G160_ROOT)/$(G160_CFG).new $(G160_ROOT)/$(G160_CFG); then rm $(G160_ROOT)/$(G160_CFG).new; \
	  else mv $(G160_ROOT)/$(G160_CFG).new $(G160_ROOT)/$(G160_CFG); echo "g160-config: $(G160_CFG) written"; fi

# ------------------------------------------------------------------------------
# Sign-off of the level
# ------------------------------------------------------------------------------

.PHONY: g160-signoff-function g160-signoff g160-signoff-early

# The lock, design and bench groups, for every landing
g160-signoff-function: g160-src g160-config
	$(SIGNOFF) run $(G160_CFG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/g160_function

g160-signoff-early: g160-src g160-config g160-place
	$(SIGNOFF) run $(G160_CFG) -j $(THREADS) --early $(G160_FLOW)/place.def --out $(BUILD)/signoff/g160_early

g160-signoff: g160-src g160-config g160-gds
	$(SIGNOFF) run $(G160_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl_160

# ------------------------------------------------------------------------------
# Checks of the level
# ------------------------------------------------------------------------------

# The project's own checks on the grade's layout, with the patched RTL for
# the four-state reset run, the grade's constraints and the macro clock
# rule; the floorplan check also holds the pins to release 1.1's
G160_CHECKS = $(G160_BUILD)/checks

.PHONY: g160-checks
g160-checks: g160-gds
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift reset-xcheck clock-trees lane-spread gray-spread token-delay delay-lines \
	  CHECKS_DEF=$(G160_FLOW)/final.def CHECKS_BUILD=$(G160_CHECKS) FLOW_THREADS=$(THREADS) \
	  CHECKS_SDC=$(G160_ROOT)/constraints/func_160.sdc CHECKS_MACRO_CLOCK=1 \
	  RESET_XCHECK='$(RESET_XCHECK) --rtl $(ECO1_SRC)/rtl' \
	  DELAY_LINES="$(subst $(FLOW_NETLIST),$(G160_NETLIST),$(DELAY_LINES))" || status=1; \
	$(CHECK_FLOORPLAN) --floorplan $(G160_FLOW)/floorplan.def --placed $(G160_FLOW)/final.def \
	  --pins-from $(ECO1_FLOW)/final.def || status=1; \
	exit $$status

# The failing cases of the spare-aware checks, built from the grade's own
# layout: a functional flop off its chain, an untied spare input and a
# moved pin must each fail
.PHONY: g160-checks-fails
g160-checks-fails: g160-gds
	$(MAKE) --no-print-directory g160-check-floorplan-fails g160-scan-shift-fails \
	  SPARES_BASE=$(G160_FLOW)/final.def SPARES_FLOORPLAN=$(G160_FLOW)/floorplan.def \
	  CHECKS_BUILD=$(G160_CHECKS) FLOW_THREADS=$(THREADS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# flow.mk's hand-off rules on the grade's layout, with the grade's
# constraints, lane check and model budgets. The layout is read as it stands
# and never rebuilt here. The abstract's pins are held to release 1.1's
# abstract, so release 1.1's views (make handoff) must be made first.
G160_HANDOFF   = $(G160_BUILD)/handoff
G160_PINS_REF ?= $(G160_ROOT)/build/handoff/$(FLOW_TOP).lef

G160_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_SOURCE=$(G160_FLOW) HANDOFF_BUILD=$(G160_HANDOFF) \
                    HANDOFF_SDC_SUFFIX=_160 HANDOFF_CORE_PERIOD=6.25 \
                    HANDOFF_PINS_EQUAL=1 HANDOFF_PINS_REF=$(G160_PINS_REF) \
                    CHECKS_SDC=$(G160_ROOT)/constraints/func_160.sdc \
                    MODEL_CHECK_BUILD=$(G160_HANDOFF)/work/model_check

define g160_handoff_inputs
	@test -f $(G160_FLOW)/final.def || { echo "$@: no layout $(G160_FLOW)/final.def (make g160-gds)"; exit 1; }
	@test -f $(G160_PINS_REF) || { echo "$@: no release 1.1 abstract $(G160_PINS_REF) (make handoff)"; exit 1; }
endef

.PHONY: g160-handoff g160-handoff-fails

g160-handoff:
	$(g160_handoff_inputs)
	$(G160_HANDOFF_MAKE) handoff

# The failing case of each hand-off check, on the grade's views
g160-handoff-fails:
	$(g160_handoff_inputs)
	$(G160_HANDOFF_MAKE) handoff-views-fails handoff-models-fails model-check-fails handoff-pins-equal-fails

# ------------------------------------------------------------------------------
# Extra DRC rules
# ------------------------------------------------------------------------------

# The kit's extra DRC rules on the grade's layout, with a configuration
# written from the level's own, differing in [decks] and in patience. The
# two longest decks took 2 h 40 min of the 3 h time-out on a loaded machine
# (run r14), so the time-out is doubled.
G160_EXTRA_CFG = build/g160/mctl_160_extra_rules.toml

.PHONY: g160-drc-extra
g160-drc-extra: g160-gds g160-src g160-config
	sed -e '/^# Over 10,000 cells/,/^extra_rules = false$$/c # The kit'"'"'s extra rules, run with drc alone\n[decks]\nextra_rules = true' \
	    -e '/^design  = /a patience = 2' \
	    $(G160_ROOT)/$(G160_CFG) > $(G160_ROOT)/$(G160_EXTRA_CFG)
	@grep -qx 'extra_rules = true' $(G160_ROOT)/$(G160_EXTRA_CFG) || { echo "g160-drc-extra: no [decks] block to turn"; exit 1; }
	@grep -qx 'patience = 2' $(G160_ROOT)/$(G160_EXTRA_CFG) || { echo "g160-drc-extra: no patience set"; exit 1; }
	cd $(G160_ROOT) && $(SIGNOFF) run $(G160_EXTRA_CFG) -j $(CHECKS_THREADS) --only drc --out build/signoff/g160_drc_extra
