# ==============================================================================
# checks.mk : project checks beside sign-off, and their bad inputs
# ==============================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 4

# Layout that the checks read, and the one that the bad layouts start from
CHECKS_DEF      ?= $(FLOW_BUILD)/final.def
CHECKS_BAD_BASE ?= $(FLOW_BUILD)/cts.def

CHECKS_OPENROAD  ?= openroad
CHECKS_YOSYS     ?= yosys
CHECKS_VERILATOR ?= verilator

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Functional constraints of the layout's grade
CHECKS_SDC ?= $(CHECKS_ROOT)/constraints/func.sdc

CHECKS_LEFS      = $(SYNTH_LEF_FILES)
CHECKS_LIBS_SLOW = $(SYNTH_LIBS_SLOW)
CHECKS_LIBS_TYP  = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach sram,$(FLOW_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
CHECKS_LIBS_FAST = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach sram,$(FLOW_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)

TIMING_CORNERS = python3 $(CHECKS_ROOT)/scripts/timing_corners.py \
                 --sdc $(CHECKS_SDC) \
                 --lefs $(CHECKS_LEFS) \
                 --slow-libs $(CHECKS_LIBS_SLOW) \
                 --fast-libs $(CHECKS_LIBS_FAST) \
                 --rc $(PLATFORM_DIR_IHP)/setRC.tcl \
                 --rcx $(PLATFORM_DIR_IHP)/rcx_patterns.rules \
                 --openroad $(CHECKS_OPENROAD) \
                 --threads $(CHECKS_THREADS)

SCAN_SHIFT = python3 $(CHECKS_ROOT)/scripts/scan_shift.py \
             --lefs $(CHECKS_LEFS) \
             --liberty $(firstword $(CHECKS_LIBS_SLOW)) \
             --openroad $(CHECKS_OPENROAD) \
             --yosys $(CHECKS_YOSYS) \
             --verilator $(CHECKS_VERILATOR) \
             --threads $(CHECKS_THREADS)

RESET_XCHECK = python3 $(CHECKS_ROOT)/scripts/reset_xcheck.py --sim "$(SIM_CMD)"

.PHONY: checks checks-fails \
        scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails \
        clock-trees clock-trees-fails lane-spread lane-spread-fails \
        gray-spread gray-spread-fails token-delay token-delay-fails

checks: scan-shift reset-xcheck clock-trees lane-spread gray-spread token-delay delay-lines check-floorplan

checks-fails: scan-shift-fails reset-xcheck-fails clock-trees-fails lane-spread-fails gray-spread-fails \
              token-delay-fails delay-lines-fails check-floorplan-fails

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-shift: $(CHECKS_DEF)
	$(SCAN_SHIFT) --layout $< --out $(CHECKS_BUILD)/scan_shift

# One hclk flop that does not shift, its chain wired whole
$(CHECKS_BUILD)/bad/scan_broken.def: $(CHECKS_BAD_BASE) $(CHECKS_ROOT)/tests/cases/scan_chain_break.tcl
	@mkdir -p $(dir $@)
	BREAK_LEFS="$(CHECKS_LEFS)" BREAK_DEF_IN=$< BREAK_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $(CHECKS_ROOT)/tests/cases/scan_chain_break.tcl > $(basename $@).log 2>&1

scan-shift-fails: $(CHECKS_BUILD)/bad/scan_broken.def
	@if $(SCAN_SHIFT) --layout $< --out $(CHECKS_BUILD)/bad/scan_shift > $(CHECKS_BUILD)/bad/scan_shift.log 2>&1; then \
	  echo "scan_shift passed a broken chain"; exit 1; fi
	@grep -Eq "^ +7 .*FAIL$$" $(CHECKS_BUILD)/bad/scan_shift.log || \
	  { echo "scan_shift missed the broken chain 7"; exit 1; }
	@echo "scan_shift fails on $(notdir $<) as it should"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Release 2.0 places tied spare cells after scan stitching and keeps release
# 1.1's pins. The cases add spares to release 1.1's final layout, which is
# read as found and never rebuilt from here (make eco1-gds first), and they
# are made again on every call, so they never lag behind their base.
SPARES_BASE      ?= $(ECO1_FLOW)/final.def
SPARES_PINS_FROM ?= $(ECO1_FLOW)/final.def
SPARES_FLOORPLAN ?= $(FLOW_BUILD)/floorplan.def
SPARES_CASES      = $(CHECKS_BUILD)/spares

SPARES_CHECK_FLOORPLAN = $(CHECK_FLOORPLAN) --floorplan $(SPARES_FLOORPLAN) --pins-from $(SPARES_PINS_FROM)

.PHONY: checks-always g160-check-floorplan-fails g160-scan-shift-fails

checks-always:

$(SPARES_CASES)/spares.def: $(CHECKS_ROOT)/tests/cases/spares_add.tcl checks-always
	@test -f $(SPARES_BASE) || { echo "spares: no layout $(SPARES_BASE)"; exit 1; }
	@mkdir -p $(dir $@)
	SPARES_LEFS="$(CHECKS_LEFS)" SPARES_DEF_IN=$(SPARES_BASE) SPARES_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $< > $(basename $@).log 2>&1

# One functional flop off its chain, one spare input untied, one pin moved
$(SPARES_CASES)/spares_%.def: $(SPARES_CASES)/spares.def $(CHECKS_ROOT)/tests/cases/spares_bad.tcl
	SPARES_BAD_CASE=$* SPARES_LEFS="$(CHECKS_LEFS)" SPARES_DEF_IN=$< SPARES_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $(word 2,$^) > $(basename $@).log 2>&1

# Each bad layout must fail its own item and no other
g160-check-floorplan-fails: $(addprefix $(SPARES_CASES)/spares,.def _off_chain.def _untied.def _pin_moved.def)
	@$(SPARES_CHECK_FLOORPLAN) --placed $< > $(SPARES_CASES)/check_floorplan.log || \
	  { echo "check_floorplan failed $(notdir $<)"; exit 1; }
	@grep -E "^PASS spare cells: [1-9]" $(SPARES_CASES)/check_floorplan.log || \
	  { echo "check_floorplan found no spares in $(notdir $<)"; exit 1; }
	@for fault in "off_chain:scan chains" "untied:spare cells" "pin_moved:pins"; do \
	  layout=$${fault%%:*}; item=$${fault#*:}; log=$(SPARES_CASES)/check_floorplan_$$layout.log; \
	  if $(SPARES_CHECK_FLOORPLAN) --placed $(SPARES_CASES)/spares_$$layout.def > $$log; then \
	    echo "check_floorplan passed spares_$$layout.def"; exit 1; fi; \
	  grep "^FAIL $$item:" $$log || { echo "check_floorplan missed the fault in spares_$$layout.def"; exit 1; }; \
	  test $$(grep -c "^FAIL" $$log) -eq 2 || { echo "check_floorplan failed more than $$item"; exit 1; }; \
	  grep -q "^[A-Z]* spare cells: [1-9]" $$log || { echo "check_floorplan printed no spares"; exit 1; }; \
	done
	@echo "check_floorplan fails on the three bad layouts with spares as it should"

g160-scan-shift-fails: $(SPARES_CASES)/spares.def $(SPARES_CASES)/spares_off_chain.def
	@$(SCAN_SHIFT) --layout $< --out $(SPARES_CASES)/scan_shift > $(SPARES_CASES)/scan_shift.log 2>&1 || \
	  { echo "scan_shift failed $(notdir $<)"; exit 1; }
	@grep -E "^spare cells [1-9][0-9]*, flops [1-9][0-9]*, on chains 0: PASS$$" $(SPARES_CASES)/scan_shift.log || \
	  { echo "scan_shift found no spares in $(notdir $<)"; exit 1; }
	@if $(SCAN_SHIFT) --layout $(word 2,$^) --out $(SPARES_CASES)/scan_shift_off_chain \
	    > $(SPARES_CASES)/scan_shift_off_chain.log 2>&1; then \
	  echo "scan_shift passed a functional flop off its chain"; exit 1; fi
	@grep -E "^scan flops on chains [0-9]+, off chains 1: FAIL$$" $(SPARES_CASES)/scan_shift_off_chain.log || \
	  { echo "scan_shift missed the flop off its chain"; exit 1; }
	@grep -E "^spare cells [1-9][0-9]*, flops [1-9][0-9]*, on chains 0: PASS$$" $(SPARES_CASES)/scan_shift_off_chain.log || \
	  { echo "scan_shift printed no spares"; exit 1; }
	@grep -Eq "^scan_shift: [0-9]+ passed, 1 failed$$" $(SPARES_CASES)/scan_shift_off_chain.log || \
	  { echo "scan_shift failed more than the flop off its chain"; exit 1; }
	@echo "scan_shift fails on $(notdir $(word 2,$^)) as it should"

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

reset-xcheck:
	$(RESET_XCHECK) --out $(CHECKS_BUILD)/reset_xcheck

# A copy of the RTL whose SDRAM address register has no reset value
RESET_BAD = $(CHECKS_BUILD)/bad/reset_rtl

reset-xcheck-fails:
	@rm -rf $(RESET_BAD)
	@mkdir -p $(RESET_BAD)
	@cp -r $(CHECKS_ROOT)/rtl $(RESET_BAD)/rtl
	@patch -s -d $(RESET_BAD) -p1 < $(CHECKS_ROOT)/tests/cases/reset_xcheck_address_reset.patch
	@if $(RESET_XCHECK) --rtl $(RESET_BAD)/rtl --out $(CHECKS_BUILD)/bad/reset_xcheck \
	    > $(CHECKS_BUILD)/bad/reset_xcheck.log 2>&1; then \
	  echo "reset_xcheck passed an RTL with a reset removed"; exit 1; fi
	@for output in sd_ba sd_a; do \
	  grep -Eq "^$$output .*FAIL$$" $(CHECKS_BUILD)/bad/reset_xcheck.log || \
	  { echo "reset_xcheck missed the unknown $$output"; exit 1; }; done
	@echo "reset_xcheck fails on reset_xcheck_address_reset.patch as it should"

# ------------------------------------------------------------------------------
# Clock trees, lane pins and Gray buses
# ------------------------------------------------------------------------------

# The macro clock rule passes or fails only at CHECKS_MACRO_CLOCK = 1, which
# release 2.0 sets. Releases 1.0 and 1.1 were not laid out to it.
CHECKS_MACRO_CLOCK ?= 0

clock-trees: $(CHECKS_DEF)
	CHECK_MACRO_CLOCK=$(CHECKS_MACRO_CLOCK) \
	$(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/clock_trees.tcl --layout $< \
	  --out $(CHECKS_BUILD)/clock_trees --report $(CHECKS_BUILD)/clock_macros.rpt

# The lane report goes to the chip top, which also times the typical corner
lane-spread: $(CHECKS_DEF)
	$(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/lane_spread.tcl --layout $< --typ-libs $(CHECKS_LIBS_TYP) \
	  --out $(CHECKS_BUILD)/lane_spread --report $(CHECKS_BUILD)/lane_skew.rpt

gray-spread: $(CHECKS_DEF)
	$(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/gray_spread.tcl --layout $< \
	  --out $(CHECKS_BUILD)/gray_spread

# One clk_core sink, one lane 0 pin and one Gray bit, each detoured
$(CHECKS_BUILD)/bad/detoured.def: $(CHECKS_BAD_BASE) $(CHECKS_ROOT)/tests/cases/layout_detours.tcl
	@mkdir -p $(dir $@)
	DETOUR_LEFS="$(CHECKS_LEFS)" DETOUR_DEF_IN=$< DETOUR_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $(CHECKS_ROOT)/tests/cases/layout_detours.tcl > $(basename $@).log 2>&1

# $(1) check, $(2) pattern of the row that must fail, $(3) what it stands for
define checks_fails
	@if $(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/$(1).tcl --layout $< \
	    --out $(CHECKS_BUILD)/bad/$(1) > $(CHECKS_BUILD)/bad/$(1).log 2>&1; then \
	  echo "$(1) passed a bad layout"; exit 1; fi
	@grep -Eq "^(slow|fast) +$(2) .*FAIL$$" $(CHECKS_BUILD)/bad/$(1).log || \
	  { echo "$(1) missed $(3)"; exit 1; }
	@echo "$(1) fails on $(notdir $<) as it should"
endef

# The detoured layout with the event log SRAM's clock pin detoured as well
$(CHECKS_BUILD)/bad/macro_detoured.def: $(CHECKS_BUILD)/bad/detoured.def $(CHECKS_ROOT)/tests/cases/macro_clock_detour.tcl
	@mkdir -p $(dir $@)
	DETOUR_LEFS="$(CHECKS_LEFS)" DETOUR_DEF_IN=$< DETOUR_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $(word 2,$^) > $(basename $@).log 2>&1

clock-trees-fails: export CHECK_MACRO_CLOCK = 1
clock-trees-fails: $(CHECKS_BUILD)/bad/macro_detoured.def
	$(call checks_fails,clock_trees,clk_core +skew,the detoured clk_core sink)
	@grep -Eq "^(slow|fast) +clk_core +unmatched .*FAIL$$" $(CHECKS_BUILD)/bad/clock_trees.log || \
	  { echo "clock_trees missed the clk_core flop behind a plain gate"; exit 1; }
	@grep -Eq "^(slow|fast) +event_log\.A +macro lag .*FAIL$$" $(CHECKS_BUILD)/bad/clock_trees.log || \
	  { echo "clock_trees missed the late event log SRAM clock"; exit 1; }

lane-spread-fails: $(CHECKS_BUILD)/bad/detoured.def
	$(call checks_fails,lane_spread,lane0 +spread,the detoured lane0 pin)

gray-spread-fails: $(CHECKS_BUILD)/bad/detoured.def
	$(call checks_fails,gray_spread,op_fifo.wr +spread,the detoured Gray bit)

# ------------------------------------------------------------------------------
# Read token delay lines
# ------------------------------------------------------------------------------

token-delay: $(CHECKS_DEF)
	$(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/token_delay.tcl --layout $< \
	  --out $(CHECKS_BUILD)/token_delay --report $(CHECKS_BUILD)/token_delay.rpt

# Lane 0's rise segment with its output mux moved away
$(CHECKS_BUILD)/bad/token_delay.def: $(CHECKS_BAD_BASE) $(CHECKS_ROOT)/tests/cases/token_delay_bad.tcl
	@mkdir -p $(dir $@)
	TOKEN_LEFS="$(CHECKS_LEFS)" TOKEN_DEF_IN=$< TOKEN_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $(CHECKS_ROOT)/tests/cases/token_delay_bad.tcl > $(basename $@).log 2>&1

token-delay-fails: $(CHECKS_BUILD)/bad/token_delay.def
	$(call checks_fails,token_delay,lane0 +loss,the moved lane 0 segment output)

# ------------------------------------------------------------------------------
# DRC with the kit's extra rules
# ------------------------------------------------------------------------------

# The extra rules run on one core for over an hour, so the whole sign-off
# leaves them out. Their configuration is written from the sign-off's own and
# differs from it in [decks] alone; it is committed, and never edited by hand.
EXTRA_RULES_CFG = signoff/mctl_extra_rules.toml
EXTRA_RULES_OUT = $(CHECKS_ROOT)/build/signoff/drc_extra

.PHONY: drc-extra

$(CHECKS_ROOT)/$(EXTRA_RULES_CFG): $(CHECKS_ROOT)/signoff/mctl.toml
	sed -e '2s/.*/# mctl_extra_rules.toml : sign-off configuration with extra DRC rules/' \
	    -e '3a #\n# Written from mctl.toml by scripts/checks.mk; only [decks] differs.' \
	    -e '/^# Over 10,000 cells/,/^extra_rules = false$$/c # The kit'"'"'s extra rules, run with drc alone\n[decks]\nextra_rules = true' \
	    $< > $@.new
	@grep -qx 'extra_rules = true' $@.new || { rm $@.new; echo "drc-extra: no [decks] block to turn in $<"; exit 1; }
	mv $@.new $@

drc-extra: $(CHECKS_ROOT)/$(EXTRA_RULES_CFG) $(FLOW_BUILD)/final.def
	cd $(CHECKS_ROOT) && $(SIGNOFF) run $(EXTRA_RULES_CFG) -j $(CHECKS_THREADS) --only drc --out $(EXTRA_RULES_OUT)

# ------------------------------------------------------------------------------
# Delay lines
# ------------------------------------------------------------------------------

DELAY_LINES = python3 $(CHECKS_ROOT)/scripts/check_delay_lines.py --netlist $(FLOW_NETLIST) \
              --lef $(filter %/sg13g2_stdcell.lef,$(CHECKS_LEFS))

.PHONY: delay-lines delay-lines-fails

delay-lines: $(CHECKS_DEF)
	$(DELAY_LINES) --layout $<

$(CHECKS_BUILD)/bad/delay_lines.def: $(CHECKS_BAD_BASE) $(CHECKS_ROOT)/tests/cases/delay_lines_bad.sed
	@mkdir -p $(dir $@)
	sed -E -f $(word 2,$^) $< > $@

delay-lines-fails: $(CHECKS_BUILD)/bad/delay_lines.def
	@if $(DELAY_LINES) --layout $< > $(CHECKS_BUILD)/bad/delay_lines.log; then \
	  echo "check_delay_lines passed a bad layout"; exit 1; fi
	@for item in cells wiring spread; do \
	  grep -q "^FAIL $$item:" $(CHECKS_BUILD)/bad/delay_lines.log || \
	  { echo "check_delay_lines missed the bad $$item"; exit 1; }; done
	@echo "check_delay_lines fails on $(notdir $<) as it should"
