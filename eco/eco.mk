# ==============================================================================
# eco.mk : ECO 1 on the released layout (level mctl_eco1)
# ==============================================================================
#
# The released RTL, bench and scripts stay as they are. ECO 1 applies its
# patches to a copy of rtl/ and tb/ under build/eco1/src, synthesizes the
# copy with the released settings, and changes the released routed database
# by the patch's cones alone (flow/eco_functional.tcl).

ECO1_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO1_BUILD   ?= $(ECO1_ROOT)/build/eco1
ECO1_SRC      = $(ECO1_BUILD)/src
ECO1_FLOW     = $(ECO1_BUILD)/flow
ECO1_STAMPS   = $(ECO1_FLOW)/stamps
ECO1_PATCHES  = $(ECO1_ROOT)/eco/mctl_eco1_rtl.patch $(ECO1_ROOT)/eco/mctl_eco1_tb.patch
ECO1_DESIGN   = $(ECO1_BUILD)/design.json
ECO1_RTL      = $(ECO1_SRC)/rtl/mctl_pkg.sv \
                $(filter-out %/mctl_pkg.sv,$(patsubst $(ECO1_ROOT)/rtl/%,$(ECO1_SRC)/rtl/%,$(sort $(wildcard $(ECO1_ROOT)/rtl/*.sv))))
ECO1_SYNTH    = $(ECO1_BUILD)/synthesis
ECO1_NETLIST  = $(ECO1_SYNTH)/synth/mctl.v
ECO1_CFG      = signoff/mctl_eco1.toml

.PHONY: eco1-src eco1-synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy is made again whenever the content of rtl/, tb/, a patch or the
# released design file changes; the design file of the level names the copy.
$(ECO1_BUILD)/src.sum: flow-always
	@mkdir -p $(ECO1_BUILD)
	@cd $(ECO1_ROOT) && sha256sum rtl/*.sv tb/*.sv design.json $(ECO1_PATCHES:$(ECO1_ROOT)/%=%) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: sources changed"; fi

$(ECO1_DESIGN): $(ECO1_BUILD)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_ROOT)/rtl $(ECO1_ROOT)/tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do test -s $$patch || { echo "eco1: $$patch is empty"; exit 1; }; patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	python3 $(ECO1_ROOT)/scripts/eco_design.py --design $(ECO1_ROOT)/design.json \
	  --prefix $(patsubst $(ECO1_ROOT)/%,%,$(ECO1_SRC)) --out $@

eco1-src: $(ECO1_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the released script and settings
# ------------------------------------------------------------------------------

# The released synthesis rule makes the netlist, in a make of its own
eco1-synth: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_SYNTH) RTL_FILES="$(ECO1_RTL)"

# ------------------------------------------------------------------------------
# ECO stage on the released routed database
# ------------------------------------------------------------------------------

# The patch's cones are copied from the patched netlist into the released
# database, the gates left dead are removed, the new cells are placed among
# locked ones and their nets routed again. The result takes the place of the
# released fill stage, so that the stock finishing writes the final database,
# netlist and GDS.
ECO1_RESULTS   = $(ECO1_FLOW)/results/ihp-sg13g2/$(FLOW_TOP)/base
ECO1_LOGS      = $(ECO1_FLOW)/logs/ihp-sg13g2/$(FLOW_TOP)/base
ECO1_WORK      = $(ECO1_FLOW)/eco
ECO1_REGISTERS = $(ECO1_ROOT)/eco/mctl_eco1_registers.txt
ECO1_SCRIPTS   = $(ECO1_ROOT)/scripts/eco_cones.py $(ECO1_ROOT)/flow/eco_functional.tcl $(ECO1_ROOT)/flow/fastroute.tcl

ECO1_ORFS_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG) \
                 WORK_HOME=$(ECO1_FLOW) \
                 OPENROAD_EXE=$(OPENROAD_EXE) \
                 NUM_CORES=$(FLOW_THREADS) \
                 MCTL_NETLIST=$(ECO1_NETLIST) \
                 MCTL_SDC=$(ECO1_FLOW)/constraints.sdc

.PHONY: eco1 eco1-gds

$(ECO1_STAMPS)/eco.sum: $(FLOW_BUILD)/final.def eco1-synth flow-always
	@mkdir -p $(ECO1_STAMPS)
	$(call flow_stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_NETLIST) $(ECO1_NETLIST) $(ECO1_REGISTERS) $(ECO1_SCRIPTS) $(FLOW_SDC_FILES),Libraries Routing,sg13g2_fill_1 sg13g2_fill_2)

$(ECO1_FLOW)/eco.def: $(ECO1_STAMPS)/eco.sum
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_WORK)
	python3 $(ECO1_ROOT)/scripts/eco_cones.py --registers $(ECO1_REGISTERS) \
	  --old $(FLOW_NETLIST) --new $(ECO1_NETLIST) --layout $(FLOW_RESULTS)/6_final.v \
	  --lef $(filter-out %/sg13g2_tech.lef,$(SYNTH_LEF_FILES)) --liberty $(firstword $(SYNTH_LIBS_SLOW)) \
	  --tcl $(ECO1_WORK)/edits.tcl --report $(ECO1_WORK)/cones.txt > $(ECO1_LOGS)/6_0_cones.log
	@grep -v "^  " $(ECO1_WORK)/cones.txt
	ECO_SLOW_LIBS="$(SYNTH_LIBS_SLOW)" ECO_FAST_LIBS="$(SYNTH_LIBS_FAST)" \
	ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO1_RESULTS)/6_1_fill.odb \
	ECO_EDITS=$(ECO1_WORK)/edits.tcl ECO_SDC=$(FLOW_SDC) ECO_SPEF=$(ECO1_WORK)/eco.spef \
	PLATFORM_DIR=$(PLATFORM_DIR_IHP) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	$(PNR_CMD) $(ECO1_ROOT)/flow/eco_functional.tcl > $(ECO1_LOGS)/6_0_eco.log 2>&1 || { tail -20 $(ECO1_LOGS)/6_0_eco.log; exit 1; }
	@grep "^ECO" $(ECO1_LOGS)/6_0_eco.log | grep -v "^ECO removed\|^ECO moved"
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/
	FLOW_DB=$(ECO1_RESULTS)/6_1_fill.odb FLOW_DEF=$@ $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(ECO1_LOGS)/6_0_write_def.log

eco1: $(ECO1_FLOW)/eco.def

# ------------------------------------------------------------------------------
# Finishing and GDS of the ECO layout
# ------------------------------------------------------------------------------

$(ECO1_STAMPS)/final.sum: $(ECO1_FLOW)/eco.def flow-always
	$(call flow_stamp,$(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_1_fill.sdc,Libraries Routing Reports,do-6_report do-gds)

$(ECO1_FLOW)/final.def: $(ECO1_STAMPS)/final.sum
	echo "source $(FLOW_SDC)" > $(ECO1_FLOW)/constraints.sdc
	$(ECO1_ORFS_MAKE) do-6_report do-gds
	FLOW_DB=$(ECO1_RESULTS)/6_final.odb FLOW_DEF=$@ FLOW_VERILOG=$(ECO1_FLOW)/final.v $(PNR_CMD) $(FLOW_ROOT)/flow/write_def.tcl > $(ECO1_LOGS)/6_write_def.log

eco1-gds: $(ECO1_FLOW)/final.def

# ------------------------------------------------------------------------------
# Sign-off configuration of the level
# ------------------------------------------------------------------------------

# Written from the released configuration, with the patched design, the ECO
# layout and the [frozen] table and goals of eco/mctl_eco1_frozen.toml. It is
# committed, compared by content on every make, and never edited by hand.
ECO1_CFG_FROM = $(ECO1_ROOT)/signoff/mctl.toml $(ECO1_ROOT)/eco/mctl_eco1_frozen.toml

.PHONY: eco1-config
eco1-config:
	@sed -e '2s/.*/# mctl_eco1.toml : sign-off configuration of ECO 1/' \
	    -e '3a #\n# Written from mctl.toml and eco/mctl_eco1_frozen.toml by eco/eco.mk.' \
	    -e 's|^design  = "design.json"|design  = "build/eco1/design.json"|' \
	    -e 's|^synth = "build/flow/synth/mctl.v"|synth = "build/eco1/synthesis/synth/mctl.v"|' \
	    -e 's|^def   = "build/flow/final.def"|def   = "build/eco1/flow/final.def"|' \
	    -e 's|^gds   = "build/flow/results/|gds   = "build/eco1/flow/results/|' \
	    -e 's|^models = \["tb/|models = ["build/eco1/src/tb/|' \
	    $(firstword $(ECO1_CFG_FROM)) > $(ECO1_ROOT)/$(ECO1_CFG).new
	@echo >> $(ECO1_ROOT)/$(ECO1_CFG).new
	@cat $(lastword $(ECO1_CFG_FROM)) >> $(ECO1_ROOT)/$(ECO1_CFG).new
	@for line in '^design  = "build/eco1/design.json"$$' '^synth = "build/eco1/' '^def   = "build/eco1/' \
	    '^gds   = "build/eco1/' '^models = \["build/eco1/src/tb/' '^\[frozen\]$$'; do \
	  grep -q "$$line" $(ECO1_ROOT)/$(ECO1_CFG).new || \
	    { rm $(ECO1_ROOT)/$(ECO1_CFG).new; echo "eco1-config: no line $$line"; exit 1; }; done
	@if cmp -s $(ECO1_ROOT)/$(ECO1_CFG).new $(ECO1_ROOT)/$(ECO1_CFG); then rm $(ECO1_ROOT)/$(ECO1_CFG).new; \
	  else mv $(ECO1_ROOT)/$(ECO1_CFG).new $(ECO1_ROOT)/$(ECO1_CFG); echo "eco1-config: $(ECO1_CFG) written"; fi

# ------------------------------------------------------------------------------
# Checks of the level
# ------------------------------------------------------------------------------

.PHONY: eco1-signoff-function eco1-signoff eco1-signoff-early eco1-checks eco1-bench-fails

# The lock, design and bench groups, for every landing
eco1-signoff-function: eco1-src eco1-config
	$(SIGNOFF) run $(ECO1_CFG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco1_function

# Constraints and taps on the ECO layout, which is the level's placed database
eco1-signoff-early: eco1-gds eco1-config
	$(SIGNOFF) run $(ECO1_CFG) -j $(THREADS) --early $(ECO1_FLOW)/final.def --out $(BUILD)/signoff/eco1_early

eco1-signoff: eco1-gds eco1-config
	$(SIGNOFF) run $(ECO1_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl_eco1

# The project's own checks on the ECO layout, with the patched RTL for the
# four-state reset run; the floorplan check reads the released floorplan,
# which the ECO keeps, against the ECO's final layout
ECO1_CHECKS = $(ECO1_BUILD)/checks

eco1-checks: eco1-gds
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift reset-xcheck clock-trees lane-spread gray-spread token-delay delay-lines \
	  CHECKS_DEF=$(ECO1_FLOW)/final.def CHECKS_BUILD=$(ECO1_CHECKS) FLOW_THREADS=$(THREADS) \
	  RESET_XCHECK='$(RESET_XCHECK) --rtl $(ECO1_SRC)/rtl' \
	  DELAY_LINES="$(subst $(FLOW_NETLIST),$(ECO1_NETLIST),$(DELAY_LINES))" || status=1; \
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_BUILD)/floorplan.def --placed $(ECO1_FLOW)/final.def || status=1; \
	exit $$status

# The new bench check on release 1.0's RTL must fail, in both of its counts
ECO1_RELEASED = $(ECO1_BUILD)/released

eco1-bench-fails:
	rm -rf $(ECO1_RELEASED)
	mkdir -p $(ECO1_RELEASED)
	cp -r $(ECO1_ROOT)/rtl $(ECO1_ROOT)/tb $(ECO1_RELEASED)/
	patch -s -d $(ECO1_RELEASED) -p1 --no-backup-if-mismatch < $(ECO1_ROOT)/eco/mctl_eco1_tb.patch
	python3 $(ECO1_ROOT)/scripts/eco_design.py --design $(ECO1_ROOT)/design.json \
	  --prefix $(patsubst $(ECO1_ROOT)/%,%,$(ECO1_RELEASED)) --out $(ECO1_RELEASED)/design.json
	@if python3 $(ECO1_ROOT)/scripts/run_bench.py --sim "$(SIM_CMD)" --design $(ECO1_RELEASED)/design.json \
	    --out $(ECO1_RELEASED)/bench --only test=errors > $(ECO1_RELEASED)/bench.log 2>&1; then \
	  echo "eco1-bench-fails: the errors run passed release 1.0's RTL"; exit 1; fi
	@for count in hotspot patrol; do \
	  grep -E "^BENCH ERROR .*: 2 $$count lines in the window that ends at tick" $(ECO1_RELEASED)/bench/*errors*.log || \
	  { echo "eco1-bench-fails: no $$count window over its bound"; exit 1; }; done
	@echo "eco1-bench-fails: the errors run fails on release 1.0's RTL as it should"

# The kit's extra DRC rules on the ECO layout, with a configuration written
# from the level's own, differing in [decks] alone
ECO1_EXTRA_CFG = build/eco1/mctl_eco1_extra_rules.toml

.PHONY: eco1-drc-extra
eco1-drc-extra: eco1-gds eco1-config
	sed -e '/^# Over 10,000 cells/,/^extra_rules = false$$/c # The kit'"'"'s extra rules, run with drc alone\n[decks]\nextra_rules = true' \
	    $(ECO1_ROOT)/$(ECO1_CFG) > $(ECO1_ROOT)/$(ECO1_EXTRA_CFG)
	@grep -qx 'extra_rules = true' $(ECO1_ROOT)/$(ECO1_EXTRA_CFG) || { echo "eco1-drc-extra: no [decks] block to turn"; exit 1; }
	cd $(ECO1_ROOT) && $(SIGNOFF) run $(ECO1_EXTRA_CFG) -j $(CHECKS_THREADS) --only drc --out build/signoff/eco1_drc_extra

# The failing case of each check that ECO 1 adds
.PHONY: eco1-fails
eco1-fails: eco1-bench-fails eco1-formal-fails
