# ==============================================================================
# model_check.mk : hand-off timing models against the routed block
# ==============================================================================

MODEL_CHECK_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_CHECK_BUILD ?= $(MODEL_CHECK_ROOT)/build/checks/model_check

# The views as make handoff names them. A % in the model's name stands for
# the mode and corner (func_slow), and each corner reads the parasitics that
# its view was made with.
MODEL_CHECK_MODES     ?= func shift
MODEL_CHECK_LIB       ?= $(HANDOFF_NAME)_%.lib
MODEL_CHECK_SPEF_slow ?= $(HANDOFF_SPEF_slow)
MODEL_CHECK_SPEF_typ  ?= $(HANDOFF_SPEF_typ)
MODEL_CHECK_SPEF_fast ?= $(HANDOFF_SPEF_fast)
MODEL_CHECK_LAYOUT    ?= $(HANDOFF_SOURCE)/final.def

# Without the mode, its budgets and its models
MODEL_CHECK = python3 $(MODEL_CHECK_ROOT)/scripts/model_check.py \
              --tech-lef $(filter %/sg13g2_tech.lef,$(SYNTH_LEF_FILES)) \
              --cell-lefs $(filter-out %/sg13g2_tech.lef,$(SYNTH_LEF_FILES)) \
              --abstract $(HANDOFF_NAME).lef \
              --layout $(MODEL_CHECK_LAYOUT) \
              $(foreach corner,slow typ fast,--$(corner)-libs $(HANDOFF_LIBS_$(corner)) \
                                             --$(corner)-spef $(MODEL_CHECK_SPEF_$(corner))) \
              --openroad $(CHECKS_OPENROAD) \
              --threads $(CHECKS_THREADS)

# A grade's budgets go with its constraints (model_budgets_func_160.sdc).
# The suffix is quoted because the mode may be a shell variable, whose name
# it would otherwise lengthen.
MODEL_CHECK_BUDGETS = $(MODEL_CHECK_ROOT)/scripts/model_budgets_$(1)$(if $(HANDOFF_SDC_SUFFIX),"$(HANDOFF_SDC_SUFFIX)").sdc

.PHONY: model-check model-check-fails

# Reads the views that make handoff wrote, and builds none of them. Every
# mode runs, and the target fails if any of them does.
model-check:
	status=0; \
	for mode in $(MODEL_CHECK_MODES); do \
	  $(MODEL_CHECK) --mode $$mode --budgets $(call MODEL_CHECK_BUDGETS,$$mode) \
	    $(foreach corner,slow typ fast,--$(corner)-model $(subst %,$${mode}_$(corner),$(MODEL_CHECK_LIB))) \
	    --out $(MODEL_CHECK_BUILD)/$$mode || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Wrong view
# ------------------------------------------------------------------------------

# The slow functional model with 0.3 ns more setup at the lane 1 read pins
# and no arcs at axi_bready, made afresh from the good one, must fail. So
# must the functional model where the shift one belongs, which has no scan
# arcs.
MODEL_CHECK_BAD   = $(MODEL_CHECK_BUILD)/bad
MODEL_CHECK_WRONG = $(MODEL_CHECK_BAD)/mctl_func_slow_wrong.lib

model-check-fails:
	@mkdir -p $(MODEL_CHECK_BAD)
	python3 $(MODEL_CHECK_ROOT)/tests/cases/model_wrong_arcs.py $(subst %,func_slow,$(MODEL_CHECK_LIB)) $(MODEL_CHECK_WRONG)
	@if $(MODEL_CHECK) --mode func --budgets $(call MODEL_CHECK_BUDGETS,func) --corners slow \
	    --slow-model $(MODEL_CHECK_WRONG) --out $(MODEL_CHECK_BAD)/func > $(MODEL_CHECK_BAD)/func.log 2>&1; then \
	  echo "model_check passed a wrong model"; exit 1; fi
	@grep -Eq "^lane1 read +slow +setup .*FAIL$$" $(MODEL_CHECK_BAD)/func.log || \
	  { echo "model_check missed the lane 1 setup moved by 0.3 ns"; exit 1; }
	@grep -Eq "^ +no setup on the model side: axi_bready$$" $(MODEL_CHECK_BAD)/func.log || \
	  { echo "model_check missed the arcs left out at axi_bready"; exit 1; }
	@grep -Eq "^lane0 read +slow +setup .*PASS$$" $(MODEL_CHECK_BAD)/func.log || \
	  { echo "model_check failed lane 0, which the wrong model leaves as it was"; exit 1; }
	@echo "model_check fails on $(notdir $(MODEL_CHECK_WRONG)) as it should"
	@if $(MODEL_CHECK) --mode shift --budgets $(call MODEL_CHECK_BUDGETS,shift) --corners slow \
	    --slow-model $(subst %,func_slow,$(MODEL_CHECK_LIB)) --out $(MODEL_CHECK_BAD)/shift \
	    > $(MODEL_CHECK_BAD)/shift.log 2>&1; then \
	  echo "model_check passed the functional model in shift"; exit 1; fi
	@grep -Eq "^scan in +slow +setup .*FAIL$$" $(MODEL_CHECK_BAD)/shift.log || \
	  { echo "model_check missed the scan inputs without arcs"; exit 1; }
	@grep -Eq "^scan out +slow +setup .*FAIL$$" $(MODEL_CHECK_BAD)/shift.log || \
	  { echo "model_check missed the scan outputs without arcs"; exit 1; }
	@echo "model_check fails on the functional model in shift as it should"
