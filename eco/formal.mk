# ==============================================================================
# formal.mk : formal proofs of the ECO 1 scrub walk
# ==============================================================================

SBY                   ?= sby
FORMAL_JOBS           ?= 4
ECO1_FORMAL            = $(ECO1_BUILD)/formal
ECO1_FORMAL_RELEASED   = $(ECO1_BUILD)/formal_released
ECO1_FORMAL_JOB        = mctl_scrub_walk
ECO1_FORMAL_FILES      = $(wildcard $(ECO1_ROOT)/eco/formal/*.sv) $(ECO1_ROOT)/eco/formal/$(ECO1_FORMAL_JOB).sby
ECO1_FORMAL_RTL        = mctl_scrub_walk.sv mctl_clock_gate.sv mctl_scrub.sv mctl_scrub_log.sv \
                         mctl_sram_1p_256x16.sv mctl_sram_1p_256x48.sv
ECO1_FORMAL_TASKS      = prove scrub cover

.PHONY: eco1-formal eco1-formal-fails

# ------------------------------------------------------------------------------
# Proofs and covers on the patched RTL
# ------------------------------------------------------------------------------

# An undecided proof, an unreached cover or a task that did not run leaves no
# PASS file, so every task is checked for one after the run.
eco1-formal: eco1-src
	rm -rf $(ECO1_FORMAL)
	mkdir -p $(ECO1_FORMAL)
	cp $(addprefix $(ECO1_SRC)/rtl/,$(ECO1_FORMAL_RTL)) $(ECO1_FORMAL_FILES) $(ECO1_FORMAL)/
	cd $(ECO1_FORMAL) && $(SBY) -j $(FORMAL_JOBS) -f $(ECO1_FORMAL_JOB).sby $(ECO1_FORMAL_TASKS) > sby.log 2>&1 || \
	  { tail -20 $(ECO1_FORMAL)/sby.log; echo "eco1-formal: the formal run failed"; exit 1; }
	@for task in $(ECO1_FORMAL_TASKS); do \
	  test -f $(ECO1_FORMAL)/$(ECO1_FORMAL_JOB)_$$task/PASS || \
	    { echo "eco1-formal: task $$task did not pass"; exit 1; }; \
	  grep -h "successful proof\|reached cover" $(ECO1_FORMAL)/$(ECO1_FORMAL_JOB)_$$task/PASS | sed "s/^ */$$task: /"; \
	done
	@echo "eco1-formal: every property proved and every cover reached"

# ------------------------------------------------------------------------------
# The same proof on release 1.0's RTL must fail
# ------------------------------------------------------------------------------

eco1-formal-fails:
	rm -rf $(ECO1_FORMAL_RELEASED)
	mkdir -p $(ECO1_FORMAL_RELEASED)
	cp $(ECO1_ROOT)/rtl/mctl_scrub_walk.sv $(ECO1_ROOT)/rtl/mctl_clock_gate.sv $(ECO1_FORMAL_FILES) $(ECO1_FORMAL_RELEASED)/
	@if cd $(ECO1_FORMAL_RELEASED) && $(SBY) -j $(FORMAL_JOBS) -f $(ECO1_FORMAL_JOB).sby released > sby.log 2>&1; then \
	  echo "eco1-formal-fails: the proof passed release 1.0's RTL"; exit 1; fi
	@test -f $(ECO1_FORMAL_RELEASED)/$(ECO1_FORMAL_JOB)_released/FAIL || \
	  { echo "eco1-formal-fails: the run on release 1.0's RTL ended without a counterexample"; exit 1; }
	@for property in hot_bound patrol_bound; do \
	  grep -E "failed assertion .*props\.$$property at " $(ECO1_FORMAL_RELEASED)/$(ECO1_FORMAL_JOB)_released/FAIL || \
	    { echo "eco1-formal-fails: no counterexample to $$property"; exit 1; }; done
	@echo "eco1-formal-fails: the proof fails on release 1.0's RTL as it should"
