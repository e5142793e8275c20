# ==============================================================================
# lp160_power.mk : power runs of releases 2.1 and 2.3
# ==============================================================================

POWER_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_BUILD   ?= $(POWER_ROOT)/build/power
POWER_THREADS ?= 4
POWER_SIGNOFF  = $(POWER_ROOT)/build/signoff
POWER_WINDOW   = python3 $(POWER_ROOT)/scripts/power_window.py
POWER_TABLE    = python3 $(POWER_ROOT)/scripts/power_breakdown.py

.PHONY: eco2-power-window lp-power lp-power-window lp-power-runs lp-power-target lp-power-target-fails
.PHONY: power-tables lp-power-tables power-breakdown-fails power-window-fails power-fails

# ------------------------------------------------------------------------------
# Whole-run results
# ------------------------------------------------------------------------------

# Release 2.1's whole run is the level's sign-off run (make signoff writes
# mctl_160_eco2, run r20 wrote eco2_r3)
ECO2_POWER_WHOLE  ?= $(patsubst %/report.json,%,$(firstword $(wildcard $(POWER_SIGNOFF)/mctl_160_eco2/report.json) \
                     $(POWER_SIGNOFF)/eco2_r3/report.json))
ECO2_POWER_WIN    ?= $(POWER_SIGNOFF)/eco2_power_window
# Sign-off's own export of the layout that it measured, which equals the
# flow's 6_final.v and stays true when the flow runs again
ECO2_POWER_NETLIST = $(ECO2_POWER_WHOLE)/layout/final.v
LP_POWER_WHOLE    ?= $(POWER_SIGNOFF)/lp_power
LP_POWER_WIN      ?= $(POWER_SIGNOFF)/lp_power_window
LP_POWER_NETLIST   = $(LP_POWER_WHOLE)/layout/final.v

# $(1) layout folder, $(2) make target that builds it, $(3) design file
define power_layout
	@test -f $(1)/final.def || { echo "$@: no layout $(1)/final.def (make $(2))"; exit 1; }
	@test -f $(3) || { echo "$@: no design $(3) (make $(2))"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(1) configuration, $(2) output folder
define power_run
	cd $(POWER_ROOT) && $(SIGNOFF) run $(1:$(POWER_ROOT)/%=%) --only power -j $(POWER_THREADS) \
	  --out $(2:$(POWER_ROOT)/%=%)
endef

# The window is cut from the bench's printout in the whole run's workload,
# so that both runs of a release average one simulation. A run with --only
# power records no bench figures in its report. $(1) level configuration,
# $(2) whole-run folder, $(3) window configuration
define power_window
	@mkdir -p $(POWER_BUILD)
	$(POWER_WINDOW) --config $(POWER_ROOT)/$(1) --log $(2)/activity/run.log --out $(3)
endef

ECO2_WINDOW_CFG = $(POWER_BUILD)/mctl_160_eco2_window.toml
LP_WINDOW_CFG   = $(POWER_BUILD)/mctl_160_lp_window.toml

# ------------------------------------------------------------------------------
# Release 2.1
# ------------------------------------------------------------------------------

eco2-power-window: eco2-src eco2-config
	$(call power_layout,$(ECO2_FLOW),eco2-gds,$(ECO2_DESIGN))
	$(call power_window,$(ECO2_CFG),$(ECO2_POWER_WHOLE),$(ECO2_WINDOW_CFG))
	$(call power_run,$(ECO2_WINDOW_CFG),$(ECO2_POWER_WIN))

# ------------------------------------------------------------------------------
# Release 2.3
# ------------------------------------------------------------------------------

# The layout and its sources are read as they stand and never rebuilt here.
# Both runs measure one copy of the layout, which the whole run takes, so
# that a new layout between the two cannot mix them.
LP_POWER_DEF  = $(POWER_BUILD)/lp160_final.def
LP_WHOLE_CFG  = $(POWER_BUILD)/mctl_160_lp_whole.toml

define lp_power_whole
	$(call power_layout,$(LP_FLOW),lp-gds,$(LP_DESIGN))
	@mkdir -p $(POWER_BUILD)
	cp $(LP_FLOW)/final.def $(LP_POWER_DEF)
	$(POWER_WINDOW) --config $(POWER_ROOT)/$(LP_CFG) --def $(LP_POWER_DEF:$(POWER_ROOT)/%=%) --out $(LP_WHOLE_CFG)
	$(call power_run,$(LP_WHOLE_CFG),$(LP_POWER_WHOLE))
endef

define lp_power_window
	@test -f $(LP_POWER_DEF) || { echo "$@: no layout copy $(LP_POWER_DEF) (make lp-power)"; exit 1; }
	$(POWER_WINDOW) --config $(POWER_ROOT)/$(LP_CFG) --def $(LP_POWER_DEF:$(POWER_ROOT)/%=%) \
	  --log $(LP_POWER_WHOLE)/activity/run.log --out $(LP_WINDOW_CFG)
	$(call power_run,$(LP_WINDOW_CFG),$(LP_POWER_WIN))
endef

lp-power:
	$(lp_power_whole)

lp-power-window:
	$(lp_power_window)

# One run at a time, the window after the whole run that gives it
lp-power-runs:
	$(lp_power_whole)
	$(lp_power_window)

# ------------------------------------------------------------------------------
# Sustained-read target
# ------------------------------------------------------------------------------

# Release 2.3 against 2.1, both in the sustained-read window
lp-power-target:
	$(POWER_TABLE) target --baseline $(ECO2_POWER_WIN)/report.json --candidate $(LP_POWER_WIN)/report.json

# Release 2.1 against itself misses both targets, and a report without its
# clock power cannot be judged
lp-power-target-fails:
	if $(POWER_TABLE) target --baseline $(ECO2_POWER_WIN)/report.json \
	    --candidate $(ECO2_POWER_WIN)/report.json; then \
	  echo "$@: release 2.1 met its own reduction target"; exit 1; fi
	@mkdir -p $(POWER_BUILD)/fails
	sed -f $(POWER_ROOT)/tests/cases/power_report_no_clock.sed $(ECO2_POWER_WIN)/report.json \
	  > $(POWER_BUILD)/fails/power_report_no_clock.json
	if $(POWER_TABLE) target --baseline $(ECO2_POWER_WIN)/report.json \
	    --candidate $(POWER_BUILD)/fails/power_report_no_clock.json; then \
	  echo "$@: a report without clock power was judged"; exit 1; fi
	@echo "$@: the target check fails on release 2.1 against itself and on a missing figure, as it must"

# ------------------------------------------------------------------------------
# Breakdown tables
# ------------------------------------------------------------------------------

# $(1) option prefix, $(2) release, $(3) netlist, $(4) whole-run folder, $(5) window folder
power_release = --$(1)release $(2) --$(1)netlist $(3) --$(1)whole $(4) --$(1)window $(5)

ECO2_POWER_ARGS = $(call power_release,,2.1,$(ECO2_POWER_NETLIST),$(ECO2_POWER_WHOLE),$(ECO2_POWER_WIN))
LP_POWER_ARGS   = $(call power_release,,2.3,$(LP_POWER_NETLIST),$(LP_POWER_WHOLE),$(LP_POWER_WIN))
LP_AGAINST_ARGS = $(call power_release,against-,2.3,$(LP_POWER_NETLIST),$(LP_POWER_WHOLE),$(LP_POWER_WIN))

$(POWER_ROOT)/doc/power_2_1.rst: $(POWER_ROOT)/scripts/power_breakdown.py \
                                 $(ECO2_POWER_WHOLE)/report.json $(ECO2_POWER_WIN)/report.json
	$(POWER_TABLE) table $(ECO2_POWER_ARGS) --out $@

$(POWER_ROOT)/doc/power_2_3.rst: $(POWER_ROOT)/scripts/power_breakdown.py \
                                 $(LP_POWER_WHOLE)/report.json $(LP_POWER_WIN)/report.json
	$(POWER_TABLE) table $(LP_POWER_ARGS) --out $@

$(POWER_ROOT)/doc/power_2_1_2_3.rst: $(POWER_ROOT)/scripts/power_breakdown.py \
                                     $(ECO2_POWER_WIN)/report.json $(LP_POWER_WIN)/report.json
	$(POWER_TABLE) compare $(ECO2_POWER_ARGS) $(LP_AGAINST_ARGS) --out $@

power-tables: $(POWER_ROOT)/doc/power_2_1.rst

lp-power-tables: $(POWER_ROOT)/doc/power_2_3.rst $(POWER_ROOT)/doc/power_2_1_2_3.rst

power-fails: power-breakdown-fails power-window-fails lp-power-target-fails

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# A copy of release 2.1's whole run with one file spoilt by a sed script of
# tests/cases/: $(1) case name, $(2) file in the run folder
define power_spoilt
	rm -rf $(POWER_BUILD)/fails/$(1)
	mkdir -p $(POWER_BUILD)/fails/$(1)/power
	ln -s $(ECO2_POWER_WHOLE)/activity $(POWER_BUILD)/fails/$(1)/
	for file in report.json power/clocks.log power/power.tcl power/instances.tsv; do \
	  test $$file = $(2) || ln -s $(ECO2_POWER_WHOLE)/$$file $(POWER_BUILD)/fails/$(1)/$$file; done
	sed -f $(POWER_ROOT)/tests/cases/$(1).sed $(ECO2_POWER_WHOLE)/$(2) > $(POWER_BUILD)/fails/$(1)/$(2)
	if $(POWER_TABLE) table --release 2.1 --netlist $(ECO2_POWER_NETLIST) --whole $(POWER_BUILD)/fails/$(1) \
	    --window $(ECO2_POWER_WIN) --out $(POWER_BUILD)/fails/$(1).rst; then \
	  echo "$@: the breakdown accepted $(1)"; exit 1; fi
endef

power-breakdown-fails:
	$(call power_spoilt,power_truncated,power/instances.tsv)
	$(call power_spoilt,power_dropped,power/instances.tsv)
	$(call power_spoilt,power_report_high,report.json)
	@echo "$@: the breakdown stops on a cut or short instance table and on a total it does not reach, as it must"

power-window-fails:
	@mkdir -p $(POWER_BUILD)/fails
	if $(POWER_WINDOW) --config $(POWER_ROOT)/$(ECO2_CFG) --log $(POWER_ROOT)/tests/cases/power_window_no_end.log \
	    --out $(POWER_BUILD)/fails/power_window_no_end.toml; then \
	  echo "$@: a window without its end was written"; exit 1; fi
	@echo "$@: no configuration is written without both window figures, as it must"
