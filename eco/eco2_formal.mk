# ==============================================================================
# eco2_formal.mk : ECO 2 proved equal to release 2.0 while no flag is set
# ==============================================================================

SBY                   ?= sby
FORMAL_JOBS           ?= 4
ECO2_FORMAL            = $(ECO2_BUILD)/formal
ECO2_FORMAL_FAILS      = $(ECO2_BUILD)/formal_fails
ECO2_FORMAL_JOB        = eco2_equiv
ECO2_FORMAL_TASKS      = codeword fifo lane return rpath regs walk scrub top
ECO2_FORMAL_FILES      = $(addprefix $(ECO2_ROOT)/eco/formal/,$(ECO2_FORMAL_JOB).sby eco2_miter.tcl \
                         eco2_macros.sv eco2_gate_props.sv eco2_trace_diff.py sg13g2_slgcp_1.sv)
ECO2_FORMAL_PATCH      = $(ECO2_ROOT)/eco/mctl_eco2_rtl.patch
ECO2_FORMAL_RELEASE    = $(filter-out $(ECO2_FORMAL_PATCH),$(filter %_rtl.patch,$(ECO2_PATCHES)))

# Every file that the patch changes must be a module that a task proves
ECO2_FORMAL_PROVED     = mctl.sv mctl_async_fifo.sv mctl_lane_watch.sv mctl_regs.sv mctl_rpath.sv mctl_rpath_lane.sv mctl_rpath_return.sv \
                         mctl_rs_codeword.sv mctl_scrub.sv mctl_scrub_walk.sv

# Broken patch, in which E0 also pops during a memory reset
ECO2_FORMAL_BAD        = $(ECO2_ROOT)/tests/cases/eco2_formal_pop_bad.sed
ECO2_FORMAL_BAD_TASK   = rpath
ECO2_FORMAL_BAD_DIFFER = g_lane[0].u_lane.beat_pop g_lane[1].u_lane.beat_pop g_lane[2].u_lane.beat_pop

.PHONY: eco2-formal eco2-formal-fails

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# $(1) folder, $(2) ECO 2 RTL patch: release 2.0's RTL in gold/, patched in gate/
define eco2_formal_sources
	mkdir -p $(1)/release $(1)/patched
	cp -r $(ECO2_ROOT)/rtl $(1)/release/
	for patch in $(ECO2_FORMAL_RELEASE); do patch -s -d $(1)/release -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp -r $(1)/release/rtl $(1)/patched/
	test -s $(2) && patch -s -d $(1)/patched -p1 --no-backup-if-mismatch < $(2)
	mv $(1)/release/rtl $(1)/gold
	mv $(1)/patched/rtl $(1)/gate
	rmdir $(1)/release $(1)/patched
	cp $(ECO2_FORMAL_FILES) $(1)/
	@cd $(1) && for file in gold/*.sv gate/*.sv; do \
	  name=$${file#*/}; \
	  cmp -s gold/$$name gate/$$name && continue; \
	  case " $(ECO2_FORMAL_PROVED) " in *" $$name "*) ;; \
	    *) echo "eco2-formal: the patch changes $$name, which no task proves"; exit 1 ;; esac; \
	done
endef

# ------------------------------------------------------------------------------
# Proof on the patched RTL
# ------------------------------------------------------------------------------

# A task that is undecided, did not run or left no PASS file fails the rule
eco2-formal:
	rm -rf $(ECO2_FORMAL)
	$(call eco2_formal_sources,$(ECO2_FORMAL),$(ECO2_FORMAL_PATCH))
	@cd $(ECO2_FORMAL); \
	  status=0; \
	  $(SBY) -j $(FORMAL_JOBS) -f $(ECO2_FORMAL_JOB).sby $(ECO2_FORMAL_TASKS) > sby.log 2>&1 || status=1; \
	  for task in $(ECO2_FORMAL_TASKS); do \
	    folder=$(ECO2_FORMAL_JOB)_$$task; \
	    seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null); \
	    if test -f $$folder/PASS && grep -q "successful proof" $$folder/PASS; then \
	      echo "$$task: proved in $${seconds:-?} s"; \
	    else \
	      echo "eco2-formal: task $$task did not pass"; status=1; \
	      for trace in $$folder/engine_*/trace*.vcd; do \
	        if test -f $$trace; then echo "$$trace"; python3 eco2_trace_diff.py $$trace || true; fi; \
	      done; \
	    fi; \
	  done; \
	  if test $$status -ne 0; then tail -20 sby.log; echo "eco2-formal: the proof failed"; exit 1; fi
	@echo "eco2-formal: ECO 2 equals release 2.0 in every task"

# ------------------------------------------------------------------------------
# The same proof on a broken patch must fail
# ------------------------------------------------------------------------------

eco2-formal-fails:
	rm -rf $(ECO2_FORMAL_FAILS)
	mkdir -p $(ECO2_FORMAL_FAILS)
	sed -f $(ECO2_FORMAL_BAD) $(ECO2_FORMAL_PATCH) > $(ECO2_FORMAL_FAILS)/broken.patch
	@if cmp -s $(ECO2_FORMAL_PATCH) $(ECO2_FORMAL_FAILS)/broken.patch; then \
	  echo "eco2-formal-fails: $(notdir $(ECO2_FORMAL_BAD)) no longer changes the patch"; exit 1; fi
	$(call eco2_formal_sources,$(ECO2_FORMAL_FAILS),$(ECO2_FORMAL_FAILS)/broken.patch)
	@if cd $(ECO2_FORMAL_FAILS) && $(SBY) -j $(FORMAL_JOBS) -f $(ECO2_FORMAL_JOB).sby $(ECO2_FORMAL_TASKS) > sby.log 2>&1; then \
	  echo "eco2-formal-fails: the proof passed the broken patch"; exit 1; fi
	@cd $(ECO2_FORMAL_FAILS)/$(ECO2_FORMAL_JOB)_$(ECO2_FORMAL_BAD_TASK) && test -f FAIL && test -f engine_0/trace.vcd || \
	  { echo "eco2-formal-fails: task $(ECO2_FORMAL_BAD_TASK) ended without a counterexample"; exit 1; }
	@cd $(ECO2_FORMAL_FAILS) && python3 eco2_trace_diff.py $(ECO2_FORMAL_JOB)_$(ECO2_FORMAL_BAD_TASK)/engine_0/trace.vcd \
	  $(addprefix --expect ,$(ECO2_FORMAL_BAD_DIFFER)) || \
	  { echo "eco2-formal-fails: the counterexample is not the expected one"; exit 1; }
	@echo "eco2-formal-fails: the proof fails on the broken patch as it should"
