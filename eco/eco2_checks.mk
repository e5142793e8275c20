# ==============================================================================
# eco2_checks.mk : project checks on release 2.1's ECO layout
# ==============================================================================

# The layout is read as found and never rebuilt from here (make eco2-gds
# first), so the sub-make is told with -o that it is up to date.
ECO2_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO2_CHECKS       = $(ECO2_CHECKS_ROOT)/build/eco2/checks
ECO2_CHECKS_BAD   = $(ECO2_CHECKS_ROOT)/build/eco2/checks_fails
ECO2_CHECKS_DEF  ?= $(ECO2_CHECKS_ROOT)/build/eco2/flow/final.def
ECO2_CHECKS_MAP  ?= $(ECO2_CHECKS_ROOT)/build/eco2/flow/eco/map.json
ECO2_CHECKS_RTL  ?= $(ECO2_SRC)/rtl
ECO2_CHECKS_SDC   = $(ECO2_CHECKS_ROOT)/constraints/func_160_eco2.sdc
ECO2_CHECKS_CASES = $(ECO2_CHECKS_ROOT)/tests/cases

# Release 2.0's floorplan, release 1.1's pins and release 2.0's netlist,
# which the ECO layout keeps
ECO2_CHECK_FLOORPLAN = $(CHECK_FLOORPLAN) --floorplan $(G160_FLOW)/floorplan.def \
                       --pins-from $(ECO1_FLOW)/final.def --eco-map $(ECO2_CHECKS_MAP)
ECO2_SCAN_SHIFT      = $(SCAN_SHIFT) --eco-map $(ECO2_CHECKS_MAP)
ECO2_RESET_XCHECK    = $(RESET_XCHECK) --design $(ECO2_DESIGN) --lane-dead $(ECO2_CHECKS_MAP)

define eco2_checks_inputs
	@for file in $(ECO2_CHECKS_DEF) $(ECO2_CHECKS_MAP) $(G160_FLOW)/floorplan.def $(ECO1_FLOW)/final.def $(G160_NETLIST); do \
	  test -f $$file || { echo "$@: no $$file (make eco2-gds)"; exit 1; }; done
endef

.PHONY: eco2-checks eco2-checks-fails eco2-checks-always \
        eco2-clock-trees-fails eco2-scan-shift-fails eco2-check-floorplan-fails eco2-reset-xcheck-fails

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Release 2.0's checks with the level's constraints and the macro clock rule.
# The scan shift, clock tree and floorplan checks also read the ECO's map,
# and the four-state reset runs on the patched RTL with the new registers.
eco2-checks: eco2-src
	$(eco2_checks_inputs)
	status=0; \
	$(MAKE) --no-print-directory -k -o $(ECO2_CHECKS_DEF) \
	  scan-shift reset-xcheck clock-trees lane-spread gray-spread token-delay delay-lines \
	  CHECKS_DEF=$(ECO2_CHECKS_DEF) CHECKS_BUILD=$(ECO2_CHECKS) CHECKS_THREADS=$(CHECKS_THREADS) \
	  FLOW_THREADS=$(CHECKS_THREADS) CHECKS_SDC=$(ECO2_CHECKS_SDC) CHECKS_MACRO_CLOCK=1 \
	  CHECK_ECO_MAP=$(ECO2_CHECKS_MAP) \
	  SCAN_SHIFT='$(ECO2_SCAN_SHIFT)' \
	  RESET_XCHECK='$(ECO2_RESET_XCHECK) --rtl $(ECO2_CHECKS_RTL)' \
	  DELAY_LINES="$(subst $(FLOW_NETLIST),$(G160_NETLIST),$(DELAY_LINES))" || status=1; \
	$(ECO2_CHECK_FLOORPLAN) --placed $(ECO2_CHECKS_DEF) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# Each bad copy of the ECO layout is made again on every call, so it never
# lags behind the layout
eco2-checks-always:

eco2-checks-fails: eco2-clock-trees-fails eco2-scan-shift-fails eco2-check-floorplan-fails eco2-reset-xcheck-fails

# Lane 0's dead flag on a gated clk_core leaf and lane 1's toggle flop on an
# rck0 leaf, with the routing removed
$(ECO2_CHECKS_BAD)/clock_moves.def: $(ECO2_CHECKS_CASES)/eco2_clock_moves.tcl eco2-checks-always
	$(eco2_checks_inputs)
	@mkdir -p $(dir $@)
	MOVES_LEFS="$(CHECKS_LEFS)" MOVES_DEF_IN=$(ECO2_CHECKS_DEF) MOVES_DEF_OUT=$@ MOVES_MAP=$(ECO2_CHECKS_MAP) \
	$(CHECKS_OPENROAD) -no_init -exit $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep "^Moved:" $(basename $@).log

# A functional flop off its chain and a used spare input back on its tie net
$(ECO2_CHECKS_BAD)/spares_%.def: $(ECO2_CHECKS_CASES)/spares_bad.tcl eco2-checks-always
	$(eco2_checks_inputs)
	@mkdir -p $(dir $@)
	SPARES_BAD_CASE=$* SPARES_LEFS="$(CHECKS_LEFS)" SPARES_DEF_IN=$(ECO2_CHECKS_DEF) SPARES_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

# The map with one flop's spare renamed to one that the layout lacks
$(ECO2_CHECKS_BAD)/map_unlisted.json: $(ECO2_CHECKS_CASES)/eco2_map_unlisted.sed eco2-checks-always
	$(eco2_checks_inputs)
	@mkdir -p $(dir $@)
	sed -f $< $(ECO2_CHECKS_MAP) > $@
	@! cmp -s $@ $(ECO2_CHECKS_MAP) || { echo "$@: the map is unchanged"; exit 1; }

# Both moved flops must fail their own rows at both corners, and no other
# ECO flop may fail
eco2-clock-trees-fails: CHECKS_SDC = $(ECO2_CHECKS_SDC)
eco2-clock-trees-fails: $(ECO2_CHECKS_BAD)/clock_moves.def
	@if CHECK_MACRO_CLOCK=1 CHECK_ECO_MAP=$(ECO2_CHECKS_MAP) \
	    $(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/clock_trees.tcl --layout $< \
	    --out $(ECO2_CHECKS_BAD)/clock_trees > $(ECO2_CHECKS_BAD)/clock_trees.log 2>&1; then \
	  echo "clock_trees passed ECO flops on wrong leaves"; exit 1; fi
	@for row in 'lane_dead\[0\]:, [1-9][0-9]* gates[,:]' 'rck_toggle\[1\]:root rck0 \(wants rck1\)'; do \
	  flop=$${row%%:*}; fault=$${row#*:}; \
	  test $$(grep -Ec "^(slow|fast) +eco $$flop +path faults +[1-9][0-9]*\.000 +1  FAIL  .*$$fault" \
	    $(ECO2_CHECKS_BAD)/clock_trees.log) -eq 2 || { echo "clock_trees missed the moved $$flop"; exit 1; }; done
	@test $$(grep -Ec "^(slow|fast) +eco .* FAIL  " $(ECO2_CHECKS_BAD)/clock_trees.log) -eq 4 || \
	  { echo "clock_trees failed other ECO flops"; exit 1; }
	@echo "clock_trees fails on $(notdir $<) as it should"

# The flop off its chain must fail alone, with the ECO flops still counted;
# the map that names a missing spare must fail the ECO line alone
eco2-scan-shift-fails: $(ECO2_CHECKS_BAD)/spares_off_chain.def $(ECO2_CHECKS_BAD)/map_unlisted.json
	@if $(ECO2_SCAN_SHIFT) --layout $< --out $(ECO2_CHECKS_BAD)/scan_shift_off_chain \
	    > $(ECO2_CHECKS_BAD)/scan_shift_off_chain.log 2>&1; then \
	  echo "scan_shift passed a functional flop off its chain"; exit 1; fi
	@grep -E "^scan flops on chains [0-9]+, off chains 1: FAIL$$" $(ECO2_CHECKS_BAD)/scan_shift_off_chain.log || \
	  { echo "scan_shift missed the flop off its chain"; exit 1; }
	@grep -E "^ECO flops ([1-9][0-9]*), in the map \1, on chains 0: PASS$$" $(ECO2_CHECKS_BAD)/scan_shift_off_chain.log || \
	  { echo "scan_shift lost the ECO flops"; exit 1; }
	@grep -Eq "^scan_shift: [0-9]+ passed, 1 failed$$" $(ECO2_CHECKS_BAD)/scan_shift_off_chain.log || \
	  { echo "scan_shift failed more than the flop off its chain"; exit 1; }
	@if $(SCAN_SHIFT) --eco-map $(word 2,$^) --layout $(ECO2_CHECKS_DEF) --out $(ECO2_CHECKS_BAD)/scan_shift_unlisted \
	    > $(ECO2_CHECKS_BAD)/scan_shift_unlisted.log 2>&1; then \
	  echo "scan_shift passed an ECO flop that the map does not list"; exit 1; fi
	@grep -E "^ECO flops .*clocked, not in the map: .*: FAIL$$" $(ECO2_CHECKS_BAD)/scan_shift_unlisted.log || \
	  { echo "scan_shift missed the unlisted ECO flop"; exit 1; }
	@grep -Eq "^scan_shift: [0-9]+ passed, 1 failed$$" $(ECO2_CHECKS_BAD)/scan_shift_unlisted.log || \
	  { echo "scan_shift failed more than the ECO flops"; exit 1; }
	@echo "scan_shift fails on $(notdir $<) and $(notdir $(word 2,$^)) as it should"

# Each bad input must fail its own item and no other: a layout with the
# ECO's map, or the ECO layout with the map that names a missing spare, whose
# --eco-map comes last and so takes the place of the first
eco2-check-floorplan-fails: $(ECO2_CHECKS_BAD)/spares_off_chain.def $(ECO2_CHECKS_BAD)/spares_used_tied.def \
                            $(ECO2_CHECKS_BAD)/map_unlisted.json
	@for fault in "off_chain:scan chains" "used_tied:spare cells" "unlisted:spare cells"; do \
	  bad=$${fault%%:*}; item=$${fault#*:}; log=$(ECO2_CHECKS_BAD)/check_floorplan_$$bad.log; \
	  if [ $$bad = unlisted ]; then \
	    inputs="--placed $(ECO2_CHECKS_DEF) --eco-map $(ECO2_CHECKS_BAD)/map_unlisted.json"; \
	  else \
	    inputs="--placed $(ECO2_CHECKS_BAD)/spares_$$bad.def"; fi; \
	  if $(ECO2_CHECK_FLOORPLAN) $$inputs > $$log; then \
	    echo "check_floorplan passed the $$bad case"; exit 1; fi; \
	  grep "^FAIL $$item:" $$log || { echo "check_floorplan missed the $$bad fault"; exit 1; }; \
	  test $$(grep -c "^FAIL" $$log) -eq 2 || { echo "check_floorplan failed more than $$item"; exit 1; }; \
	done
	@grep -q " 1 used input tied or undriven (spare_" $(ECO2_CHECKS_BAD)/check_floorplan_used_tied.log || \
	  { echo "check_floorplan did not name the tied input of the used spare"; exit 1; }
	@echo "check_floorplan fails on the three bad inputs of the ECO layout as it should"

# A copy of the patched RTL whose LANE_DEAD flags have no reset value
ECO2_RESET_BAD = $(ECO2_CHECKS_BAD)/reset_rtl

eco2-reset-xcheck-fails: eco2-src
	@rm -rf $(ECO2_RESET_BAD)
	@mkdir -p $(ECO2_RESET_BAD)
	@cp -r $(ECO2_CHECKS_RTL) $(ECO2_RESET_BAD)/rtl
	@sed -f $(ECO2_CHECKS_CASES)/reset_xcheck_lane_dead_reset.sed $(ECO2_CHECKS_RTL)/mctl_lane_watch.sv \
	  > $(ECO2_RESET_BAD)/rtl/mctl_lane_watch.sv
	@! cmp -s $(ECO2_CHECKS_RTL)/mctl_lane_watch.sv $(ECO2_RESET_BAD)/rtl/mctl_lane_watch.sv || \
	  { echo "$@: reset_xcheck_lane_dead_reset.sed changed nothing"; exit 1; }
	@if $(ECO2_RESET_XCHECK) --rtl $(ECO2_RESET_BAD)/rtl --out $(ECO2_CHECKS_BAD)/reset_xcheck \
	    > $(ECO2_CHECKS_BAD)/reset_xcheck.log 2>&1; then \
	  echo "reset_xcheck passed an RTL with the LANE_DEAD reset removed"; exit 1; fi
	@for row in lane_dead status_lane_dead; do \
	  grep -Eq "^$$row .*FAIL$$" $(ECO2_CHECKS_BAD)/reset_xcheck.log || \
	  { echo "reset_xcheck missed the unknown $$row"; exit 1; }; done
	@echo "reset_xcheck fails on reset_xcheck_lane_dead_reset.sed as it should"
