# ==============================================================================
# flow.mk : synthesis and layout stages, rebuilt by content
# ==============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 4

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

FLOW_TOP  ?= mctl
RTL_FILES ?= $(FLOW_ROOT)/rtl/mctl_pkg.sv \
             $(filter-out %/mctl_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_SDC  ?= $(FLOW_ROOT)/constraints/flow.sdc

# The constraints source their neighbours, which count as inputs too.
# Release 2.2's own files (*_lp.tcl) count only for its constraints, so that
# they leave the stamps of the earlier levels as they were.
FLOW_SDC_SKIP  = $(if $(filter %_lp.sdc,$(FLOW_SDC)),,%_lp.tcl)
FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC_SKIP),$(wildcard $(dir $(FLOW_SDC))*.tcl))

PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAMS       = RM_IHPSG13_2P_256x32_c2_bm_bist \
                   RM_IHPSG13_2P_256x16_c2_bm_bist \
                   RM_IHPSG13_1P_256x16_c2_bm_bist \
                   RM_IHPSG13_1P_256x48_c2_bm_bist

# Standard cells first: the first library gives the units
SYNTH_LIBS_SLOW = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach sram,$(FLOW_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_LIBS_FAST = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach sram,$(FLOW_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
SYNTH_LEF_FILES = $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef \
                  $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
                  $(foreach sram,$(FLOW_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
SYNTH_BARRED    = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Top parameters (QUEUE_DEPTH=8), and the units that a counting run keeps
# apart; the flow's own netlist is flat and uses the RTL's defaults
SYNTH_PARAMETERS ?=
SYNTH_UNITS      ?=
COUNT_UNITS       = mctl_axi mctl_wpath mctl_sched mctl_launch mctl_rpath mctl_scrub mctl_regs

# ------------------------------------------------------------------------------
# Folders and stage products
# ------------------------------------------------------------------------------

FLOW_SYNTH   = $(FLOW_BUILD)/synth
FLOW_NETLIST = $(FLOW_SYNTH)/$(FLOW_TOP).v
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_LOGS    = $(FLOW_BUILD)/logs/ihp-sg13g2/$(FLOW_TOP)/base
FLOW_CONFIG  ?= $(FLOW_ROOT)/flow/config.mk

# A grade's settings file includes release 1.x's and changes some settings;
# a stage's stamp reads its sections from both
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)

# The stock flow copies the constraints into its results folder and reads
# them there, where the files that they source are not. It gets a one-line
# entry that sources them where they are.
FLOW_SDC_ENTRY = $(FLOW_BUILD)/constraints.sdc

# The stock flow, run one stage at a time through its do- targets, which
# redo a step unconditionally; whether a stage runs is decided here. Its
# steps run in order (-j1) also under make -j, since the goals of one call
# read each other's results.
ORFS_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) \
            WORK_HOME=$(FLOW_BUILD) \
            OPENROAD_EXE=$(OPENROAD_EXE) \
            NUM_CORES=$(FLOW_THREADS) \
            MCTL_NETLIST=$(FLOW_NETLIST) \
            MCTL_SDC=$(FLOW_SDC_ENTRY)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage's stamp lists the checksums of everything that it reads, and the
# settings sections of config.mk that it uses (a space in a section's name
# is written as _ here). It is rewritten only when that list changes, so its
# date moves with the content of the inputs and never with their dates alone.
flow_section = awk -v name='$(subst _, ,$(1))' '{ line[NR] = $$0 } END { for (i = 2; i < NR; i++) { \
                 if (line[i-1] ~ /^\# -+$$/ && line[i+1] ~ /^\# -+$$/) on = (line[i] == "\# " name); \
                 if (on) print line[i] } }' $(FLOW_CONFIG_FILES)

define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); $(foreach section,$(2),$(call flow_section,$(section));) echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

.PHONY: flow-always
flow-always:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW_NETLIST)

$(FLOW_STAMPS)/synth.sum: flow-always
	$(call flow_stamp,$(RTL_FILES) $(FLOW_SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_LIBS_SLOW) $(SYNTH_LEF_FILES),,$(FLOW_TOP) $(SYNTH_BARRED) $(SYNTH_PARAMETERS) $(SYNTH_UNITS))

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_SYNTH)
	rm -rf $(FLOW_SYNTH)/stages
	SYNTH_TOP=$(FLOW_TOP) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_UNITS="$(SYNTH_UNITS)" \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS_SLOW)" \
	SYNTH_LEFS="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_BARRED)" \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_NETLIST=$@ \
	SYNTH_STAGES=$(FLOW_SYNTH)/stages \
	SYNTH_REPORTS=$(FLOW_SYNTH) \
	$(SYNTH_CMD) > $(FLOW_SYNTH)/synth.log 2>&1 || { tail -20 $(FLOW_SYNTH)/synth.log; exit 1; }
	@grep -h "cells\|area\|slack" $(FLOW_SYNTH)/synth.log | tail -4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_HOOKS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl delay_segments.tcl tracks.tcl \
                    fastroute.tcl scan_swap.tcl macro_place.tcl pdn.tcl)
FLOORPLAN_STEPS = do-yosys do-1_synth do-floorplan

.PHONY: floorplan
floorplan: $(FLOW_BUILD)/floorplan.def

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_NETLIST) flow-always
	$(call flow_stamp,$(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOORPLAN_HOOKS),Libraries Synthesis Floorplan,$(OPENROAD_EXE) $(FLOORPLAN_STEPS))

$(FLOW_BUILD)/floorplan.def: $(FLOW_STAMPS)/floorplan.sum
	echo "source $(FLOW_SDC)" > $(FLOW_SDC_ENTRY)
	$(ORFS_MAKE) $(FLOORPLAN_STEPS)
	FLOW_DB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_DEF=$@ $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/2_write_def.log

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_HOOKS = $(addprefix $(FLOW_ROOT)/flow/,lane_regions.tcl scan_stitch.tcl delay_place.tcl spares.tcl \
                macro_registers.tcl global_place_160.tcl place_160.tcl pins_from.tcl \
                delay_segments.tcl pin_place.tcl place_checks.tcl)
PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
              do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: place
place: $(FLOW_BUILD)/place.def

$(FLOW_STAMPS)/place.sum: $(FLOW_BUILD)/floorplan.def flow-always
	$(call flow_stamp,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_HOOKS),Libraries Placement,$(PLACE_STEPS))

# The stock step copies the floorplan's constraints, written before the
# chains were stitched; the entry reads them afresh, so later stages find
# the scan ports too.
$(FLOW_BUILD)/place.def: $(FLOW_STAMPS)/place.sum
	$(ORFS_MAKE) $(PLACE_STEPS)
	cp $(FLOW_SDC_ENTRY) $(FLOW_RESULTS)/3_place.sdc
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$@ FLOW_VERILOG=$(FLOW_BUILD)/place.v \
	$(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/3_write_def.log

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

.PHONY: cts
cts: $(FLOW_BUILD)/cts.def

$(FLOW_STAMPS)/cts.sum: $(FLOW_BUILD)/place.def flow-always
	$(call flow_stamp,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(addprefix $(FLOW_ROOT)/flow/,clock_trunks.tcl post_cts.tcl macro_clocks.tcl read_mux.tcl) $(FLOW_SDC_FILES),Libraries Clock_tree,do-cts)

$(FLOW_BUILD)/cts.def: $(FLOW_STAMPS)/cts.sum
	$(ORFS_MAKE) do-cts
	FLOW_DB=$(FLOW_RESULTS)/4_cts.odb FLOW_DEF=$@ $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/4_write_def.log

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

.PHONY: route
route: $(FLOW_BUILD)/route.def

$(FLOW_STAMPS)/route.sum: $(FLOW_BUILD)/cts.def flow-always
	$(call flow_stamp,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_ROOT)/flow/fastroute.tcl $(FLOW_ROOT)/flow/antenna_margin.tcl,Libraries Routing,do-route)

$(FLOW_BUILD)/route.def: $(FLOW_STAMPS)/route.sum
	$(ORFS_MAKE) do-route
	FLOW_DB=$(FLOW_RESULTS)/5_route.odb FLOW_DEF=$@ $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/5_write_def.log

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

# Reads the routed and filled database, repairs what misses setup or hold
# by the extracted wires, and writes the result as the route stage's final
# database, which finishing and the GDS then take. A design that meets
# timing passes through unchanged.
ECO_HOLD_MARGIN ?= 0.03

# Nets that a level routes again after the repair (flow/eco_reroute.tcl),
# each with its reason where the level sets it
ECO_REROUTE ?=

.PHONY: eco
eco: $(FLOW_BUILD)/eco.def

$(FLOW_STAMPS)/eco.sum: $(FLOW_BUILD)/route.def flow-always
	$(call flow_stamp,$(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_ROOT)/flow/eco.tcl $(FLOW_SDC_FILES) \
	  $(if $(ECO_REROUTE),$(FLOW_ROOT)/flow/eco_reroute.tcl),Libraries Routing,$(ECO_HOLD_MARGIN)$(if $(ECO_REROUTE), $(ECO_REROUTE)))

$(FLOW_BUILD)/eco.def: $(FLOW_STAMPS)/eco.sum
	ECO_SLOW_LIBS="$(SYNTH_LIBS_SLOW)" ECO_FAST_LIBS="$(SYNTH_LIBS_FAST)" \
	ECO_INPUT=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(FLOW_RESULTS)/5_route.odb \
	ECO_SDC=$(FLOW_SDC) ECO_SPEF=$(FLOW_RESULTS)/5_eco.spef ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	PLATFORM_DIR=$(PLATFORM_DIR_IHP) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	$(PNR_CMD) $(FLOW_ROOT)/flow/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	@grep "^ECO" $(FLOW_LOGS)/5_4_eco.log
	$(if $(ECO_REROUTE),ECO_DB=$(FLOW_RESULTS)/5_route.odb ECO_REROUTE="$(ECO_REROUTE)" \
	  PLATFORM_DIR=$(PLATFORM_DIR_IHP) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  $(PNR_CMD) $(FLOW_ROOT)/flow/eco_reroute.tcl > $(FLOW_LOGS)/5_5_reroute.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_5_reroute.log; exit 1; })
	$(if $(ECO_REROUTE),@grep "^ECO reroute" $(FLOW_LOGS)/5_5_reroute.log)
	FLOW_DB=$(FLOW_RESULTS)/5_route.odb FLOW_DEF=$@ $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/5_write_eco_def.log

# ------------------------------------------------------------------------------
# Finishing and GDS
# ------------------------------------------------------------------------------

.PHONY: gds
gds: $(FLOW_BUILD)/final.def

$(FLOW_STAMPS)/final.sum: $(FLOW_BUILD)/eco.def flow-always
	$(call flow_stamp,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc,Libraries Routing Reports,do-finish do-gds)

$(FLOW_BUILD)/final.def: $(FLOW_STAMPS)/final.sum
	$(ORFS_MAKE) do-finish do-gds
	FLOW_DB=$(FLOW_RESULTS)/6_final.odb FLOW_DEF=$@ $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(FLOW_LOGS)/6_write_def.log

# ------------------------------------------------------------------------------
# Timing by mode and corner
# ------------------------------------------------------------------------------

# One stage's database in one sign-off mode, at one corner, with placement
# or global-route parasitics: make timing-report STAGE=place MODE=func
STAGE  ?= place
MODE   ?= func
CORNER ?= slow

REPORT_DB_place = 3_place.odb
REPORT_DB_cts   = 4_cts.odb
REPORT_DB_route = 5_route.odb
REPORT_DB_final = 6_final.odb
REPORT_DB_eco   = 7_eco.odb
REPORT_DB_fill  = 6_1_fill.odb

.PHONY: timing-report
timing-report:
	@mkdir -p $(FLOW_BUILD)/timing
	REPORT_LIBS="$(if $(filter fast,$(CORNER)),$(SYNTH_LIBS_FAST),$(SYNTH_LIBS_SLOW))" \
	REPORT_DB=$(FLOW_RESULTS)/$(REPORT_DB_$(STAGE)) \
	REPORT_SDC=$(FLOW_ROOT)/constraints/$(MODE).sdc \
	REPORT_TREE=$(if $(filter place,$(STAGE)),0,1) \
	REPORT_PARASITICS=$(if $(filter place cts,$(STAGE)),placement,extraction) \
	REPORT_FILE=$(FLOW_BUILD)/timing/$(STAGE)_$(MODE)_$(CORNER).rpt \
	PLATFORM_DIR=$(PLATFORM_DIR_IHP) \
	$(PNR_CMD) $(FLOW_ROOT)/flow/timing_report.tcl > $(FLOW_BUILD)/timing/$(STAGE)_$(MODE)_$(CORNER).log 2>&1
	@head -11 $(FLOW_BUILD)/timing/$(STAGE)_$(MODE)_$(CORNER).rpt

# Worst slack by path class (SRAM reads, ports, crossings, clock gates,
# recovery and removal), with placement estimates unless CLASS_SPEF names
# the parasitics, and with no wire for STAGE=synth:
# make timing-classes STAGE=route MODE=func CORNER=slow
CLASS_SPEF ?=

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(FLOW_BUILD)/timing
	CLASS_LIBS="$(if $(filter fast,$(CORNER)),$(SYNTH_LIBS_FAST),$(SYNTH_LIBS_SLOW))" \
	$(if $(filter synth,$(STAGE)),CLASS_NETLIST=$(FLOW_NETLIST) CLASS_TOP=$(FLOW_TOP),CLASS_DB=$(FLOW_RESULTS)/$(REPORT_DB_$(STAGE))) \
	CLASS_SDC=$(FLOW_ROOT)/constraints/$(MODE).sdc \
	CLASS_TREE=$(if $(filter synth place,$(STAGE)),0,1) \
	$(if $(CLASS_SPEF),CLASS_SPEF=$(CLASS_SPEF)) \
	CLASS_REPORT=$(FLOW_BUILD)/timing/classes_$(STAGE)_$(MODE)_$(CORNER).rpt \
	PLATFORM_DIR=$(PLATFORM_DIR_IHP) \
	$(PNR_CMD) $(FLOW_ROOT)/flow/timing_classes.tcl > $(FLOW_BUILD)/timing/classes_$(STAGE)_$(MODE)_$(CORNER).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/timing/classes_$(STAGE)_$(MODE)_$(CORNER).log; exit 1; }
	@cat $(FLOW_BUILD)/timing/classes_$(STAGE)_$(MODE)_$(CORNER).rpt

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = python3 $(FLOW_ROOT)/scripts/check_floorplan.py --settings $(FLOW_CONFIG) \
                  --lef $(filter-out %/sg13g2_tech.lef,$(SYNTH_LEF_FILES))
FLOORPLAN_BAD   = $(FLOW_ROOT)/tests/cases/floorplan_bad.def

.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/place.def
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/place.def

# The check must fail on a layout with known faults, and name each of them
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@mkdir -p $(FLOW_BUILD)
	@if $(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_BAD) --placed $(FLOORPLAN_BAD) \
	    > $(FLOW_BUILD)/check_floorplan_bad.log; then \
	  echo "check_floorplan passed a bad layout"; exit 1; fi
	@for item in outline orientation channel corridor "pin sides" layers "scan chains"; do \
	  grep -q "^FAIL $$item:" $(FLOW_BUILD)/check_floorplan_bad.log || \
	  { echo "check_floorplan missed the bad $$item"; exit 1; }; done
	@echo "check_floorplan fails on $(notdir $(FLOORPLAN_BAD)) as it should"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The newest stage DEF, unless one is named
PICTURE_DEF ?= $(shell ls -t $(wildcard $(addprefix $(FLOW_BUILD)/,floorplan.def place.def cts.def route.def final.def)) /dev/null | head -1)

.PHONY: picture
picture:
	@test "$(PICTURE_DEF)" != /dev/null || { echo "picture: no stage DEF in $(FLOW_BUILD)"; exit 1; }
	PICTURE_LEFS="$(SYNTH_LEF_FILES)" PICTURE_DEF=$(PICTURE_DEF) PICTURE_RESOLUTION=2.0 \
	PICTURE_PNG=$(basename $(PICTURE_DEF)).png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(basename $(PICTURE_DEF))_picture.log 2>&1

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views come from the layout of the latest release, ECO 1's; release
# 1.0's are made with HANDOFF_SOURCE=build/flow and a HANDOFF_BUILD of their own
HANDOFF_SOURCE ?= $(FLOW_ROOT)/build/eco1/flow
HANDOFF_RESULT  = $(HANDOFF_SOURCE)/results/ihp-sg13g2/$(FLOW_TOP)/base
HANDOFF_BUILD  ?= $(FLOW_ROOT)/build/handoff
HANDOFF_WORK  = $(HANDOFF_BUILD)/work
HANDOFF_NAME  = $(HANDOFF_BUILD)/$(FLOW_TOP)

# A grade's views are timed with its own constraints, which source release
# 1.x's (HANDOFF_SDC_SUFFIX=_160 reads constraints/func_160.sdc). With
# HANDOFF_PINS_EQUAL set, make handoff also holds the abstract's pins to
# HANDOFF_PINS_REF.
HANDOFF_SDC_SUFFIX ?=
HANDOFF_PINS_EQUAL ?=

HANDOFF_LIBS_slow = $(SYNTH_LIBS_SLOW)
HANDOFF_LIBS_typ  = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(foreach sram,$(FLOW_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast = $(SYNTH_LIBS_FAST)

HANDOFF_SPEF_slow = $(HANDOFF_NAME)_slow.spef
HANDOFF_SPEF_typ  = $(HANDOFF_NAME)_typ.spef
HANDOFF_SPEF_fast = $(HANDOFF_NAME)_fast.spef

HANDOFF_PHYSICAL = $(HANDOFF_NAME).v $(HANDOFF_NAME).lef $(HANDOFF_NAME)_pins.csv \
                   $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_typ) $(HANDOFF_SPEF_fast)
HANDOFF_MODES    = func shift
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_MODELS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(HANDOFF_NAME)_$(mode)_$(corner).lib))
HANDOFF_VIEWS    = $(HANDOFF_NAME).gds $(HANDOFF_PHYSICAL) $(HANDOFF_SDCS) $(HANDOFF_MODELS) \
                   $(HANDOFF_BUILD)/lane_skew.rpt

CHECK_HANDOFF_MODELS = python3 $(FLOW_ROOT)/scripts/check_handoff_models.py
CHECK_HANDOFF_VIEWS  = python3 $(FLOW_ROOT)/scripts/check_handoff_views.py --def $(HANDOFF_SOURCE)/final.def \
                       --func-sdc $(HANDOFF_NAME)_func.sdc --shift-sdc $(HANDOFF_NAME)_shift.sdc

.PHONY: handoff handoff-fails handoff-models-fails handoff-views-fails
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'
	status=0; \
	$(CHECK_HANDOFF_VIEWS) --lef $(HANDOFF_NAME).lef --pins $(HANDOFF_NAME)_pins.csv$(if $(HANDOFF_PINS_EQUAL), --pins-equal $(HANDOFF_PINS_REF)) || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  $(CHECK_HANDOFF_MODELS) $(foreach corner,fast typ slow,--$(corner) $(HANDOFF_NAME)_$${mode}_$(corner).lib) || status=1; \
	done; \
	$(MAKE) --no-print-directory model-check || status=1; \
	exit $$status

# The failing case of each hand-off check
handoff-fails: handoff-views-fails handoff-models-fails model-check-fails

# An abstract with a moved pin, the notch blocked on Metal3 and TopMetal2
# blocked whole, and a pin list with a budget missing, all from the good
# views, must fail on each; so must a view that is not there
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-views-fails: $(HANDOFF_NAME).lef $(HANDOFF_NAME)_pins.csv $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF_BAD)
	sed -f $(FLOW_ROOT)/tests/cases/handoff_lef_bad.sed $(HANDOFF_NAME).lef > $(HANDOFF_BAD)/$(FLOW_TOP).lef
	sed -f $(FLOW_ROOT)/tests/cases/handoff_pins_bad.sed $(HANDOFF_NAME)_pins.csv > $(HANDOFF_BAD)/$(FLOW_TOP)_pins.csv
	@if $(CHECK_HANDOFF_VIEWS) --lef $(HANDOFF_BAD)/$(FLOW_TOP).lef --pins $(HANDOFF_BAD)/$(FLOW_TOP)_pins.csv \
	    > $(HANDOFF_BAD)/views.log; then \
	  echo "check_handoff_views passed a bad abstract and pin list"; exit 1; fi
	@for line in "pins: .*first axi_awvalid$$" "sides: .*first axi_awvalid on west, not north$$" \
	    "obstructions Metal3: .* 398678\.112 um2 outside it$$" "top metal TopMetal2: 1 obstructions, 1 over" \
	    "pin list: .*first axi_bready has no clock, interface or budget$$"; do \
	  grep -Eq "^FAIL $$line" $(HANDOFF_BAD)/views.log || { echo "check_handoff_views missed: $$line"; exit 1; }; \
	done
	@if $(CHECK_HANDOFF_VIEWS) --lef $(HANDOFF_BAD)/missing.lef --pins $(HANDOFF_NAME)_pins.csv \
	    > $(HANDOFF_BAD)/views_missing.log; then \
	  echo "check_handoff_views passed without an abstract"; exit 1; fi
	@grep -q "^FAIL check: could not run: FileNotFoundError" $(HANDOFF_BAD)/views_missing.log || \
	  { echo "check_handoff_views missed the missing abstract"; exit 1; }
	@echo "check_handoff_views fails on handoff_lef_bad.sed, handoff_pins_bad.sed and a missing abstract as it should"

# Release 1.1's abstract, whose pins later releases keep
HANDOFF_PINS_REF  ?= $(FLOW_ROOT)/build/handoff/$(FLOW_TOP).lef
CHECK_PINS_EQUAL   = python3 $(FLOW_ROOT)/scripts/check_handoff_views.py --pins-equal $(HANDOFF_PINS_REF)

# The abstract's pins must equal the reference's, and copies with clk_core
# moved along its edge or with hresetn removed must not. The abstract is read
# as it stands, because making it would rerun the layout stages before it.
.PHONY: handoff-pins-equal-fails
handoff-pins-equal-fails:
	@mkdir -p $(HANDOFF_BAD)
	$(CHECK_PINS_EQUAL) --lef $(HANDOFF_NAME).lef
	@for case in moved removed; do \
	  sed -f $(FLOW_ROOT)/tests/cases/handoff_pins_$$case.sed $(HANDOFF_NAME).lef > $(HANDOFF_BAD)/pins_$$case.lef; \
	  if $(CHECK_PINS_EQUAL) --lef $(HANDOFF_BAD)/pins_$$case.lef > $(HANDOFF_BAD)/pins_$$case.log; then \
	    echo "check_handoff_views passed the pins of handoff_pins_$$case.sed"; exit 1; fi; done
	@grep -Eq "^FAIL pins equal: .*first clk_core port 1 RECT .* not in the reference$$" $(HANDOFF_BAD)/pins_moved.log || \
	  { echo "check_handoff_views missed the moved clk_core pin"; exit 1; }
	@grep -Eq "^FAIL pins equal: .*first hresetn is missing$$" $(HANDOFF_BAD)/pins_removed.log || \
	  { echo "check_handoff_views missed the removed hresetn pin"; exit 1; }
	@echo "check_handoff_views fails on handoff_pins_moved.sed and handoff_pins_removed.sed as it should"

# A fast view with the slow corner's clock-to-output must fail
handoff-models-fails: $(HANDOFF_MODELS)
	@if $(CHECK_HANDOFF_MODELS) --fast $(HANDOFF_NAME)_func_slow.lib --typ $(HANDOFF_NAME)_func_typ.lib \
	    --slow $(HANDOFF_NAME)_func_slow.lib > $(HANDOFF_WORK)/models_bad.log; then \
	  echo "check_handoff_models passed a slow fast view"; exit 1; fi
	@grep -q "^FAIL order: fast under typ" $(HANDOFF_WORK)/models_bad.log || \
	  { echo "check_handoff_models missed the slow fast view"; exit 1; }
	@echo "check_handoff_models fails on a slow fast view as it should"

$(HANDOFF_NAME).gds: $(HANDOFF_SOURCE)/final.def
	@mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_RESULT)/6_final.gds $@

$(HANDOFF_PHYSICAL) &: $(HANDOFF_SOURCE)/final.def $(FLOW_ROOT)/flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_BUILD) HANDOFF_TOP=$(FLOW_TOP) \
	HANDOFF_DB=$(HANDOFF_RESULT)/6_final.odb HANDOFF_DEF=$(HANDOFF_SOURCE)/final.def \
	HANDOFF_RULES=$(PLATFORM_DIR_IHP)/rcx_patterns.rules \
	HANDOFF_PHYSICAL_CELLS="sg13g2_fill_* sg13g2_decap_*" \
	$(PNR_CMD) $(FLOW_ROOT)/flow/handoff.tcl > $(HANDOFF_WORK)/physical.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/physical.log; exit 1; }

# Each mode's constraints as the layout reads them, with the tree built
$(HANDOFF_NAME)_%.sdc: $(FLOW_ROOT)/constraints/%$(HANDOFF_SDC_SUFFIX).sdc $(FLOW_ROOT)/constraints/%.sdc \
                       $(FLOW_SDC_FILES) $(HANDOFF_NAME)_slow.spef \
                       $(FLOW_ROOT)/flow/handoff_timing.tcl
	HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_DB=$(HANDOFF_RESULT)/6_final.odb \
	HANDOFF_SPEF=$(HANDOFF_SPEF_slow) HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ \
	$(PNR_CMD) $(FLOW_ROOT)/flow/handoff_timing.tcl > $(HANDOFF_WORK)/$*_sdc.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/$*_sdc.log; exit 1; }

# The models are written without the port drivers, which would otherwise
# count in every arc
$(HANDOFF_WORK)/%_model.sdc: $(HANDOFF_NAME)_%.sdc
	grep -v '^set_driving_cell ' $< > $@
	@! grep -q set_driving_cell $@ || { echo "handoff: $@ still drives its ports"; exit 1; }

# One session for each mode and corner, with only that corner's libraries;
# the stem is MODE_CORNER
handoff_mode   = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_NAME)_%.lib: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_model.sdc) \
                       $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_typ) $(HANDOFF_SPEF_fast) \
                       $(FLOW_ROOT)/flow/handoff_timing.tcl
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(call handoff_corner,$*))" HANDOFF_DB=$(HANDOFF_RESULT)/6_final.odb \
	HANDOFF_SPEF=$(HANDOFF_SPEF_$(call handoff_corner,$*)) \
	HANDOFF_SDC=$(HANDOFF_WORK)/$(call handoff_mode,$*)_model.sdc \
	HANDOFF_LIBERTY=$@ HANDOFF_LIBRARY=$(FLOW_TOP)_$* HANDOFF_TOP=$(FLOW_TOP) \
	$(PNR_CMD) $(FLOW_ROOT)/flow/handoff_timing.tcl > $(HANDOFF_WORK)/$*_model.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/$*_model.log; exit 1; }

# The project's lane check, run on every hand-off, because its report
# follows the check's scripts as well as the layout
$(HANDOFF_BUILD)/lane_skew.rpt: $(HANDOFF_SOURCE)/final.def FORCE
	@mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory lane-spread CHECKS_DEF=$(HANDOFF_SOURCE)/final.def CHECKS_BUILD=$(HANDOFF_WORK)/lanes
	cp $(HANDOFF_WORK)/lanes/lane_skew.rpt $@

FORCE:
