# ==============================================================================
# lp160_checks.mk : project checks on release 2.3's layout
# ==============================================================================

# The layout is read as found and never rebuilt from here (the level's flow
# builds it first), so the sub-makes are told with -o that it is up to date.
LP_CHECKS_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LP_CHECKS            = $(LP_BUILD)/checks
LP_CHECKS_BAD        = $(LP_BUILD)/checks_fails
LP_CHECKS_DEF       ?= $(LP_FLOW)/final.def
LP_CHECKS_FLOORPLAN ?= $(LP_FLOW)/floorplan.def
LP_CHECKS_BAD_BASE  ?= $(LP_FLOW)/cts.def
LP_CHECKS_NETLIST   ?= $(LP_FLOW)/synth/mctl.v
LP_CHECKS_RTL       ?= $(LP_SRC)/rtl
LP_CHECKS_SDC       ?= $(LP_CHECKS_ROOT)/constraints/func_160_lp.sdc
LP_CHECKS_SETTINGS  ?= $(LP_CHECKS_ROOT)/flow/config.mk $(LP_CHECKS_ROOT)/flow/config_160.mk \
                       $(LP_CHECKS_ROOT)/lp160/config.mk
LP_CHECKS_CASES      = $(LP_CHECKS_ROOT)/tests/cases

# ECO 2's registers are RTL flops in this release, found by the RTL names of
# ECO 2's register table
LP_CHECKS_REGISTERS  = $(LP_CHECKS_ROOT)/eco/mctl_eco2_registers.txt

# Release 2.1's pins, and 76 spare clusters (1.5% of the cell area) with clock room
# within 120 um of each
LP_CHECKS_PINS      ?= $(ECO2_FLOW)/final.def
LP_SPARE_CLUSTERS    = 76
LP_SPARE_ROOM_UM     = 120

LP_SCAN_SHIFT      = $(SCAN_SHIFT) --eco-registers $(LP_CHECKS_REGISTERS)
LP_RESET_XCHECK    = $(RESET_XCHECK) --design $(LP_DESIGN) --lane-dead-rtl --registers $(LP_CHECKS_REGISTERS)
LP_DELAY_LINES     = $(subst $(FLOW_NETLIST),$(LP_CHECKS_NETLIST),$(DELAY_LINES))
LP_CHECK_FLOORPLAN = $(subst --settings $(FLOW_CONFIG),--settings $(LP_CHECKS_SETTINGS),$(CHECK_FLOORPLAN)) \
                     --floorplan $(LP_CHECKS_FLOORPLAN) --pins-from $(LP_CHECKS_PINS) \
                     --spare-clusters $(LP_SPARE_CLUSTERS)

define lp_checks_inputs
	@for file in $(LP_CHECKS_DEF) $(LP_CHECKS_FLOORPLAN) $(LP_CHECKS_NETLIST) $(LP_CHECKS_SDC) \
	    $(LP_CHECKS_SETTINGS) $(LP_CHECKS_PINS) $(LP_DESIGN); do \
	  test -f $$file || { echo "$@: no $$file"; exit 1; }; done
endef

.PHONY: lp-checks lp-checks-fails lp-checks-always \
        lp-clock-trees-fails lp-spare-room-fails lp-scan-shift-fails lp-check-floorplan-fails \
        lp-reset-xcheck-fails lp-earlier-checks-fails

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Release 2.1's checks with the level's constraints and RTL. The clock tree
# check also holds ECO 2's registers to ungated clock paths and counts the
# clock room at each spare cluster, and the scan shift check holds them to
# the chains.
lp-checks: lp-src
	$(lp_checks_inputs)
	status=0; \
	$(MAKE) --no-print-directory -k -o $(LP_CHECKS_DEF) \
	  scan-shift reset-xcheck clock-trees lane-spread gray-spread token-delay delay-lines \
	  CHECKS_DEF=$(LP_CHECKS_DEF) CHECKS_BUILD=$(LP_CHECKS) CHECKS_THREADS=$(CHECKS_THREADS) \
	  FLOW_THREADS=$(CHECKS_THREADS) CHECKS_SDC=$(LP_CHECKS_SDC) CHECKS_MACRO_CLOCK=1 \
	  CHECK_ECO_REGISTERS=$(LP_CHECKS_REGISTERS) CHECK_SPARE_ROOM=$(LP_SPARE_ROOM_UM) \
	  SCAN_SHIFT='$(LP_SCAN_SHIFT)' \
	  RESET_XCHECK='$(LP_RESET_XCHECK) --rtl $(LP_CHECKS_RTL)' \
	  DELAY_LINES="$(LP_DELAY_LINES)" || status=1; \
	$(LP_CHECK_FLOORPLAN) --placed $(LP_CHECKS_DEF) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# Each bad copy of the layout is made again on every call, so it never lags
# behind the layout
lp-checks-always:

lp-checks-fails: lp-clock-trees-fails lp-spare-room-fails lp-scan-shift-fails lp-check-floorplan-fails \
                 lp-reset-xcheck-fails lp-earlier-checks-fails

# Lane 0's first monitor synchroniser stage on a gated clk_core leaf and lane
# 1's toggle flop on an rck0 leaf, with the routing removed
$(LP_CHECKS_BAD)/clock_moves.def: $(LP_CHECKS_CASES)/lp_clock_moves.tcl lp-checks-always
	$(lp_checks_inputs)
	@mkdir -p $(dir $@)
	MOVES_LEFS="$(CHECKS_LEFS)" MOVES_DEF_IN=$(LP_CHECKS_DEF) MOVES_DEF_OUT=$@ MOVES_REGISTERS=$(LP_CHECKS_REGISTERS) \
	$(CHECKS_OPENROAD) -no_init -exit $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep "^Moved:" $(basename $@).log

# The first spare cluster with every ungated clk_core leaf near it filled to
# the fan-out limit
$(LP_CHECKS_BAD)/spare_room_full.def: $(LP_CHECKS_CASES)/lp_spare_room_full.tcl lp-checks-always
	$(lp_checks_inputs)
	@mkdir -p $(dir $@)
	ROOM_LEFS="$(CHECKS_LEFS)" ROOM_DEF_IN=$(LP_CHECKS_DEF) ROOM_DEF_OUT=$@ ROOM_DISTANCE=$(LP_SPARE_ROOM_UM) \
	$(CHECKS_OPENROAD) -no_init -exit $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep "^Filled:" $(basename $@).log

# An ECO 2 flop off its chain (an rck monitor's toggle or synchroniser stage,
# not one of the lane watch's other registers), an untied spare input and a
# moved pin
$(LP_CHECKS_BAD)/spares_%.def: $(LP_CHECKS_CASES)/spares_bad.tcl lp-checks-always
	$(lp_checks_inputs)
	@mkdir -p $(dir $@)
	SPARES_BAD_CASE=$* SPARES_OFF_CHAIN_CELLS='u_rpath.u_watch.*toggle*' SPARES_LEFS="$(CHECKS_LEFS)" \
	SPARES_DEF_IN=$(LP_CHECKS_DEF) SPARES_DEF_OUT=$@ \
	$(CHECKS_OPENROAD) -no_init -exit $< > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

# One spare cluster short of its multiplexer
$(LP_CHECKS_BAD)/spare_cluster_short.def: $(LP_CHECKS_CASES)/lp_spare_cluster_short.sed lp-checks-always
	$(lp_checks_inputs)
	@mkdir -p $(dir $@)
	sed -E -f $< $(LP_CHECKS_DEF) > $@
	@! cmp -s $@ $(LP_CHECKS_DEF) || { echo "$@: the layout is unchanged"; exit 1; }

# Both moved registers must fail their own rows at both corners, and no
# other ECO 2 register may fail
lp-clock-trees-fails lp-spare-room-fails: CHECKS_SDC = $(LP_CHECKS_SDC)
lp-clock-trees-fails: $(LP_CHECKS_BAD)/clock_moves.def
	@if CHECK_MACRO_CLOCK=1 CHECK_ECO_REGISTERS=$(LP_CHECKS_REGISTERS) \
	    $(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/clock_trees.tcl \
	    --layout $< --out $(LP_CHECKS_BAD)/clock_trees > $(LP_CHECKS_BAD)/clock_trees.log 2>&1; then \
	  echo "clock_trees passed ECO 2 registers on wrong leaves"; exit 1; fi
	@for row in 'toggle_stage1\[0\]:, [1-9][0-9]* gates[,:]' 'rck_toggle\[1\]:root rck0 \(wants rck1\)'; do \
	  register=$${row%%:*}; fault=$${row#*:}; \
	  test $$(grep -Ec "^(slow|fast) +eco $$register +path faults +[1-9][0-9]*\.000 +1  FAIL  .*$$fault" \
	    $(LP_CHECKS_BAD)/clock_trees.log) -eq 2 || { echo "clock_trees missed the moved $$register"; exit 1; }; done
	@test $$(grep -Ec "^(slow|fast) +eco .* FAIL  " $(LP_CHECKS_BAD)/clock_trees.log) -eq 4 || \
	  { echo "clock_trees failed other ECO 2 registers"; exit 1; }
	@echo "clock_trees fails on $(notdir $<) as it should"

# The filled cluster must fail its room row at both corners
lp-spare-room-fails: $(LP_CHECKS_BAD)/spare_room_full.def
	@if CHECK_MACRO_CLOCK=1 CHECK_SPARE_ROOM=$(LP_SPARE_ROOM_UM) \
	    $(TIMING_CORNERS) --script $(CHECKS_ROOT)/scripts/clock_trees.tcl \
	    --layout $< --out $(LP_CHECKS_BAD)/spare_room > $(LP_CHECKS_BAD)/spare_room.log 2>&1; then \
	  echo "clock_trees passed a spare cluster without clock room"; exit 1; fi
	@cluster=$$(sed -n 's/^Filled: \(spare_[a-z]*_[0-9]*\),.*/\1/p' $(basename $<).log); \
	  test -n "$$cluster" || { echo "no filled cluster named in $(basename $<).log"; exit 1; }; \
	  test $$(grep -Ec "^(slow|fast) +spare $$cluster +room faults +1\.000 +1  FAIL  0 free loads" \
	    $(LP_CHECKS_BAD)/spare_room.log) -eq 2 || { echo "clock_trees missed the full leaves at $$cluster"; exit 1; }; \
	  echo "clock_trees fails on $(notdir $<) at $$cluster as it should, with" \
	    "$$(grep -Ec '^slow +spare .* room faults .* FAIL' $(LP_CHECKS_BAD)/spare_room.log) of" \
	    "$$(grep -Ec '^slow +spare .* room faults ' $(LP_CHECKS_BAD)/spare_room.log) clusters short of room"

# The ECO 2 flop off its chain must fail the chains and the ECO line, and
# nothing else; the spares are still counted
lp-scan-shift-fails: $(LP_CHECKS_BAD)/spares_off_chain.def
	@if $(LP_SCAN_SHIFT) --layout $< --out $(LP_CHECKS_BAD)/scan_shift_off_chain \
	    > $(LP_CHECKS_BAD)/scan_shift_off_chain.log 2>&1; then \
	  echo "scan_shift passed an ECO 2 flop off its chain"; exit 1; fi
	@grep -E "^scan flops on chains [0-9]+, off chains 1: FAIL$$" $(LP_CHECKS_BAD)/scan_shift_off_chain.log || \
	  { echo "scan_shift missed the flop off its chain"; exit 1; }
	@grep -E "^ECO registers [1-9][0-9]*, flops [0-9]+, on chains [0-9]+, off chains: u_rpath\.u_watch\..*: FAIL$$" \
	  $(LP_CHECKS_BAD)/scan_shift_off_chain.log || { echo "scan_shift did not name the ECO 2 flop"; exit 1; }
	@grep -E "^spare cells [1-9][0-9]*, flops [1-9][0-9]*, on chains 0: PASS$$" $(LP_CHECKS_BAD)/scan_shift_off_chain.log || \
	  { echo "scan_shift printed no spares"; exit 1; }
	@grep -Eq "^scan_shift: [0-9]+ passed, 2 failed$$" $(LP_CHECKS_BAD)/scan_shift_off_chain.log || \
	  { echo "scan_shift failed more than the flop off its chain"; exit 1; }
	@echo "scan_shift fails on $(notdir $<) as it should"

# Each bad layout must fail its own item and no other
lp-check-floorplan-fails: $(addprefix $(LP_CHECKS_BAD)/,spares_off_chain.def spares_untied.def spares_pin_moved.def \
                            spare_cluster_short.def)
	@for fault in "spares_off_chain:scan chains" "spares_untied:spare cells" "spares_pin_moved:pins" \
	    "spare_cluster_short:spare clusters"; do \
	  layout=$${fault%%:*}; item=$${fault#*:}; log=$(LP_CHECKS_BAD)/check_floorplan_$$layout.log; \
	  if $(LP_CHECK_FLOORPLAN) --placed $(LP_CHECKS_BAD)/$$layout.def > $$log; then \
	    echo "check_floorplan passed $$layout.def"; exit 1; fi; \
	  grep "^FAIL $$item:" $$log || { echo "check_floorplan missed the fault in $$layout.def"; exit 1; }; \
	  test $$(grep -c "^FAIL" $$log) -eq 2 || { echo "check_floorplan failed more than $$item"; exit 1; }; \
	done
	@echo "check_floorplan fails on the four bad layouts as it should"

# Copies of the level's RTL: one whose SDRAM address register has no reset
# value, one whose LANE_DEAD flags have none
LP_RESET_BAD = $(LP_CHECKS_BAD)/reset_rtl

lp-reset-xcheck-fails: lp-src
	@for case in address lane_dead; do \
	  rm -rf $(LP_RESET_BAD)_$$case; mkdir -p $(LP_RESET_BAD)_$$case; \
	  cp -r $(LP_CHECKS_RTL) $(LP_RESET_BAD)_$$case/rtl; done
	@patch -s -d $(LP_RESET_BAD)_address -p1 < $(LP_CHECKS_CASES)/reset_xcheck_address_reset.patch
	@sed -f $(LP_CHECKS_CASES)/reset_xcheck_lane_dead_reset.sed $(LP_CHECKS_RTL)/mctl_lane_watch.sv \
	  > $(LP_RESET_BAD)_lane_dead/rtl/mctl_lane_watch.sv
	@! cmp -s $(LP_CHECKS_RTL)/mctl_lane_watch.sv $(LP_RESET_BAD)_lane_dead/rtl/mctl_lane_watch.sv || \
	  { echo "$@: reset_xcheck_lane_dead_reset.sed changed nothing"; exit 1; }
	@for fault in "address:sd_ba sd_a" "lane_dead:lane_dead status_lane_dead"; do \
	  case=$${fault%%:*}; rows=$${fault#*:}; log=$(LP_CHECKS_BAD)/reset_xcheck_$$case.log; \
	  if $(LP_RESET_XCHECK) --rtl $(LP_RESET_BAD)_$$case/rtl --out $(LP_CHECKS_BAD)/reset_xcheck_$$case \
	      > $$log 2>&1; then \
	    echo "reset_xcheck passed the RTL without the $$case reset"; exit 1; fi; \
	  for row in $$rows; do \
	    grep -Eq "^$$row .*FAIL$$" $$log || { echo "reset_xcheck missed the unknown $$row"; exit 1; }; done; \
	done
	@echo "reset_xcheck fails on both RTL copies as it should"

# The failing cases of release 2.0's checks, built from the level's layout
# before routing, with its constraints and netlist
lp-earlier-checks-fails:
	$(lp_checks_inputs)
	@test -f $(LP_CHECKS_BAD_BASE) || { echo "$@: no $(LP_CHECKS_BAD_BASE)"; exit 1; }
	$(MAKE) --no-print-directory -k -o $(LP_CHECKS_BAD_BASE) \
	  scan-shift-fails clock-trees-fails lane-spread-fails gray-spread-fails token-delay-fails delay-lines-fails \
	  CHECKS_BAD_BASE=$(LP_CHECKS_BAD_BASE) CHECKS_BUILD=$(LP_CHECKS_BAD) CHECKS_THREADS=$(CHECKS_THREADS) \
	  FLOW_THREADS=$(CHECKS_THREADS) CHECKS_SDC=$(LP_CHECKS_SDC) \
	  SCAN_SHIFT='$(LP_SCAN_SHIFT)' DELAY_LINES="$(LP_DELAY_LINES)"
