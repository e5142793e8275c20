# ==============================================================================
# lp160_flow.mk : layout stages of the low-power 160 MHz layout
# ==============================================================================
#
# Release 2.3 is laid out afresh through flow.mk's stages in a build folder of
# its own, with the level's constraints (constraints/*_160_lp.sdc) and
# settings (lp160/config.mk). It keeps release 2.1's outline, pins and pin
# order, which the level's [frozen] table holds against release 2.1's final
# DEF.

LP_NETLIST  = $(LP_FLOW)/synth/mctl.v
LP_RESULTS  = $(LP_FLOW)/results/ihp-sg13g2/$(FLOW_TOP)/base
LP_SDC      = $(LP_ROOT)/constraints/flow_160_lp.sdc
LP_PINS     = $(ECO2_FLOW)/final.def

# Settings of the level; a trial can name release 2.0's (flow/config_160.mk)
# with a flow folder of its own (LP_FLOW)
LP_CONFIG  ?= $(LP_ROOT)/lp160/config.mk

# Sign-off read hold into the write buffers' data pins 17 ps under the
# flow's extraction, so the ECO stage on the routed database repairs hold to
# 0.07 ns, not 0.03 ns, for a worst hold of at least 0.04 ns at sign-off
LP_ECO_HOLD_MARGIN = 0.07

# Sign-off's extraction left net7684 (scan enable of lane 2's capture FIFO
# words) in two parts, where LVS and the router's own extraction connect it
# (run r36), so the ECO stage routes it again
LP_ECO_REROUTE = net7684

LP_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(LP_FLOW) RTL_FILES="$(LP_RTL)" \
          ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN) ECO_REROUTE="$(LP_ECO_REROUTE)" \
          FLOW_SDC=$(LP_SDC) \
          FLOW_CONFIG=$(LP_CONFIG) \
          FLOW_CONFIG_FILES="$(sort $(LP_ROOT)/flow/config.mk $(LP_ROOT)/flow/config_160.mk $(LP_CONFIG))" \
          MCTL_PINS_FROM=$(LP_PINS)

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-eco lp-gds lp-timing-report \
        lp-timing-classes lp-picture lp-check-floorplan lp-equivalence lp-pins

# ------------------------------------------------------------------------------
# Hooks of the level
# ------------------------------------------------------------------------------

# flow.mk stamps its own hooks under flow/. The level's hooks under lp160/
# are stamped here by stage, and a change drops that stage's flow stamp, so
# the stage and those after it run again.
LP_HOOKS_place = $(LP_ROOT)/lp160/place.tcl
LP_HOOKS_cts   = $(LP_ROOT)/lp160/clock_tree.tcl $(LP_ROOT)/lp160/post_cts.tcl $(LP_ROOT)/lp160/macro_lead.tcl \
                 $(LP_ROOT)/lp160/spare_room.tcl
LP_HOOKS       = place cts

lp_hook_stamp = sha256sum $(LP_HOOKS_$(1)) > $(LP_FLOW)/hooks/$(1).sum.new; \
                if cmp -s $(LP_FLOW)/hooks/$(1).sum.new $(LP_FLOW)/hooks/$(1).sum; then rm $(LP_FLOW)/hooks/$(1).sum.new; \
                else mv $(LP_FLOW)/hooks/$(1).sum.new $(LP_FLOW)/hooks/$(1).sum; rm -f $(LP_FLOW)/stamps/$(1).sum; \
                  echo "lp160: $(1) hooks changed"; fi;

define lp_hook_stamps
	@mkdir -p $(LP_FLOW)/hooks
	@$(foreach stage,$(LP_HOOKS),$(call lp_hook_stamp,$(stage)))
endef

# Release 2.1's final layout gives the pins. It is a prerequisite in the
# same make, so that make -j signoff builds it once for both levels.
lp-pins: eco2-gds

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

lp-synth: lp-src lp-pins
	$(LP_MAKE) synth

lp-floorplan: lp-src lp-pins
	$(lp_hook_stamps)
	$(LP_MAKE) floorplan

lp-place: lp-src lp-pins
	$(lp_hook_stamps)
	$(LP_MAKE) place

lp-cts: lp-src lp-pins
	$(lp_hook_stamps)
	$(LP_MAKE) cts

lp-route: lp-src lp-pins
	$(lp_hook_stamps)
	$(LP_MAKE) route

lp-eco: lp-src lp-pins
	$(lp_hook_stamps)
	$(LP_MAKE) eco

lp-gds: lp-src lp-pins
	$(lp_hook_stamps)
	$(LP_MAKE) gds

# make lp-timing-report STAGE=route MODE=func_160_lp CORNER=slow
lp-timing-report:
	$(LP_MAKE) timing-report

lp-timing-classes:
	$(LP_MAKE) timing-classes

lp-picture:
	$(LP_MAKE) picture PICTURE_DEF=$(LP_FLOW)/final.def

# The level keeps release 2.0's floorplan settings and release 2.1's pins
lp-check-floorplan: lp-place
	$(LP_MAKE) check-floorplan CHECK_FLOORPLAN="$(CHECK_FLOORPLAN) --pins-from $(LP_PINS)"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The final netlist, scan chains and spare cells included, against the
# level's RTL, guided by the stages of the level's own synthesis
LP_EQUIVALENCE = $(LP_FLOW)/equivalence

# The placement's netlist, scan chains and spare cells included, for CI
LP_EQUIVALENCE_PLACED = $(LP_FLOW)/equivalence_placed

.PHONY: lp-equivalence-placed
lp-equivalence-placed: lp-place
	$(call EQUIVALENCE_RUN,$(LP_EQUIVALENCE_PLACED),$(LP_FLOW)/place.v,$(LP_FLOW)/synth/stages,$(LP_RTL))

lp-equivalence: lp-gds
	FLOW_DB=$(LP_RESULTS)/6_final.odb FLOW_DEF=$(LP_FLOW)/final_netlist.def FLOW_VERILOG=$(LP_FLOW)/final.v \
	  $(PNR_CMD) $(LP_ROOT)/flow/write_def.tcl > $(LP_FLOW)/final_netlist.log
	rm -f $(LP_FLOW)/final_netlist.def
	$(call EQUIVALENCE_RUN,$(LP_EQUIVALENCE),$(LP_FLOW)/final.v,$(LP_FLOW)/synth/stages,$(LP_RTL))

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------

# Cells, levels and leaf fan-out by clock from a stage's DEF, and the tree's
# power at the typical corner with every ungated cell at the full clock
# rate: make lp-clock-report STAGE=cts
LP_REPORT_DB_cts   = 4_1_cts.odb
LP_REPORT_DB_route = 5_route.odb
LP_REPORT_DB_final = 6_final.odb
LP_POWER_LIBS      = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(foreach sram,$(FLOW_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: lp-clock-report
lp-clock-report:
	@test -n "$(LP_REPORT_DB_$(STAGE))" || { echo "lp-clock-report: no tree at STAGE=$(STAGE)"; exit 1; }
	@mkdir -p $(LP_FLOW)/reports/clocks
	REPORT_LEFS="$(SYNTH_LEF_FILES)" REPORT_DEF=$(LP_FLOW)/$(STAGE).def \
	REPORT_FILE=$(LP_FLOW)/reports/clocks/tree_$(STAGE).txt \
	openroad -no_init -exit $(LP_ROOT)/lp160/clock_report.tcl > $(LP_FLOW)/reports/clocks/tree_$(STAGE).log 2>&1 \
	  || { tail -5 $(LP_FLOW)/reports/clocks/tree_$(STAGE).log; exit 1; }
	POWER_LIBS="$(LP_POWER_LIBS)" POWER_DB=$(LP_RESULTS)/$(LP_REPORT_DB_$(STAGE)) \
	POWER_SDC=$(LP_ROOT)/constraints/func_160_lp.sdc PLATFORM_DIR=$(PLATFORM_DIR_IHP) \
	POWER_PARASITICS=$(if $(filter cts,$(STAGE)),placement,extraction) \
	POWER_REPORT=$(LP_FLOW)/reports/clocks/power_$(STAGE).txt \
	$(PNR_CMD) $(LP_ROOT)/lp160/clock_power.tcl > $(LP_FLOW)/reports/clocks/power_$(STAGE).log 2>&1 \
	  || { tail -5 $(LP_FLOW)/reports/clocks/power_$(STAGE).log; exit 1; }
	@cat $(LP_FLOW)/reports/clocks/tree_$(STAGE).txt $(LP_FLOW)/reports/clocks/power_$(STAGE).txt
