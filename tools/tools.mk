# ==============================================================================
# tools.mk : team tools and how each is started
# ==============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The script reads its inputs from SYNTH_* variables in the environment
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT  = $(TOOLS_DIR)/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# A small block mapped onto the given cells alone: $(1) top, $(2) library,
# $(3) cells to leave out, $(4) technology LEF, $(5) netlist, $(6) sources.
# ECO 2 maps its logic onto the masters of the spare cells this way.
SYNTH_CELLS_CMD = $(SYNTH_EXE) --top $(1) --lib $(2) $(foreach cell,$(3),--dont-use $(cell)) \
                  --same-polarity --lef $(4) --threads 1 -o $(5) $(6)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The stock flow and every layout script run on this executable
OPENROAD_EXE ?= /usr/local/bin/laypnr
PNR_CMD       = $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder:
# it runs in the real folder, with reference, netlist and stages one folder
# below. The layout's scan outputs stay, gated by test_mode, which the job
# holds at 0 like the RTL's tied outputs.
EQCHECK_EXE       ?= eqcheck
EQCHECK_REF_CMD    = $(SYNTH_EXE) ref --ignore-assertions
EQCHECK_CMD        = $(EQCHECK_EXE) --config
EQCHECK_CLOCKS     = clk_core clk_mem rck0 rck1 rck2 hclk
EQCHECK_BUDGET_S  ?= 600
EQCHECK_VERDICT    = Verdict:

eqcheck_comma := ,
define eqcheck_newline


endef
eqcheck_space := $(subst ,, )
eqcheck_list   = [$(subst $(eqcheck_space),$(eqcheck_comma) ,$(patsubst %,'%',$(strip $(1))))]

# Job file; $(1) reference, $(2) netlist, $(3) stages folder, $(4) libraries.
# The RTL reads past the end of some arrays, which gives x, so registers are
# free and the reference's x may take any value. With several clocks the
# pulse rule is off, so crossings are not judged here; scan and test mode
# are held in their functional state.
define EQCHECK_JOB
input_paths:
  - ['$(1)', '$(1).boxes']
  - ['$(2)', '$(1).boxes']
verilog_design1_top: 'mctl'
verilog_design2_top: 'mctl'
liberty_files: $(call eqcheck_list,$(4))
mode: $(or $(5),replace)
$(if $(6),$(6)
)golden_x: dont_care
coarse_cells: true
clock: $(call eqcheck_list,$(EQCHECK_CLOCKS))
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['$(3)']
threads: $(FLOW_THREADS)
budget_wall_s: $(EQCHECK_BUDGET_S)
report_json: report.json
log_file: check.log
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_EXE ?= poppy
SIM_CMD  = $(SIM_EXE) sim
