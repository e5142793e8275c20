# ==============================================================================
# lp160_formal.mk : release 2.2 RTL against release 2.1, one module a task
# ==============================================================================

SBY                   ?= sby
LP_FORMAL_JOBS        ?= 3
LP_FORMAL              = $(LP_BUILD)/formal
LP_FORMAL_FAILS        = $(LP_BUILD)/formal_fails
LP_FORMAL_DIR          = $(LP_ROOT)/lp160/formal
LP_FORMAL_JOB          = lp_equiv
LP_FORMAL_TASKS        = bqueue launch exec regs codeword rpath return sched wblines scrub log walk wpath \
                         sram1p16 sram1p48 sram2p16 sram2p32
LP_FORMAL_FILES        = $(addprefix $(LP_FORMAL_DIR)/,$(LP_FORMAL_JOB).sby lp_miter.tcl lp_macros.sv lp_views.sv \
                         lp_gate_props.sv lp_results.py) \
                         $(LP_ROOT)/eco/formal/sg13g2_slgcp_1.sv $(LP_ROOT)/eco/formal/eco2_trace_diff.py
LP_FORMAL_RELEASE      = $(filter %_rtl.patch,$(ECO2_PATCHES))

# Every file that the power patch changes must be a module that a task proves
LP_FORMAL_PROVED       = mctl_axi_bqueue.sv mctl_launch.sv mctl_launch_exec.sv mctl_regs_field.sv mctl_rpath.sv \
                         mctl_rpath_return.sv mctl_rs_codeword.sv mctl_sched.sv mctl_sched_wblines.sv mctl_scrub.sv \
                         mctl_scrub_log.sv mctl_scrub_walk.sv mctl_sram_1p_256x16.sv mctl_sram_1p_256x48.sv \
                         mctl_sram_2p_256x16.sv mctl_sram_2p_256x32.sv mctl_wpath.sv

# The age matrix gate enabled one cycle late, a patch on the power patch
LP_FORMAL_BAD          = $(LP_ROOT)/tests/cases/lp_enable_late.patch
LP_FORMAL_BAD_TASK     = sched
LP_FORMAL_BAD_DIFFER   = g_age_row[0].g_age_column[1].g_pair.j_older

# Edits of the power patch, each with the task that it must fail: the
# single-port SRAMs' read-data gate opened after a write, and the write
# path's delay gate closed before a tag access reaches its last stage
LP_FORMAL_BAD_EDITS    = lp_formal_rdata_write:sram1p16 lp_formal_delay_short:wpath

.PHONY: lp-formal lp-formal-fails

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# $(1) folder, $(2) power patch, $(3) patch on it or nothing: release 2.1's
# RTL in gold/, release 2.2's in gate/
define lp_formal_sources
	mkdir -p $(1)/release $(1)/power
	cp -r $(LP_ROOT)/rtl $(1)/release/
	for patch in $(LP_FORMAL_RELEASE); do patch -s -d $(1)/release -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp -r $(1)/release/rtl $(1)/power/
	test -s $(2) && patch -s -d $(1)/power -p1 --no-backup-if-mismatch < $(2)
	$(if $(3),patch -s -d $(1)/power -p1 --no-backup-if-mismatch < $(3))
	mv $(1)/release/rtl $(1)/gold
	mv $(1)/power/rtl $(1)/gate
	rmdir $(1)/release $(1)/power
	cp $(LP_FORMAL_FILES) $(1)/
	@cd $(1) && for file in gold/*.sv gate/*.sv; do \
	  name=$${file#*/}; \
	  cmp -s gold/$$name gate/$$name && continue; \
	  case " $(LP_FORMAL_PROVED) " in *" $$name "*) ;; \
	    *) echo "lp-formal: the power patch changes $$name, which no task proves"; exit 1 ;; esac; \
	done
endef

# ------------------------------------------------------------------------------
# Proof on the power patch
# ------------------------------------------------------------------------------

# A failed, undecided or missing task fails the rule, and a bounded one is listed
lp-formal:
	rm -rf $(LP_FORMAL)
	$(call lp_formal_sources,$(LP_FORMAL),$(LP_PATCH))
	@cd $(LP_FORMAL); \
	  start=$$(date +%s); \
	  $(SBY) -j $(LP_FORMAL_JOBS) -f $(LP_FORMAL_JOB).sby $(LP_FORMAL_TASKS) > sby.log 2>&1 || true; \
	  echo "lp-formal: $$(( $$(date +%s) - start )) s of wall time"; \
	  status=0; \
	  python3 lp_results.py $(LP_FORMAL_JOB) $(LP_FORMAL_TASKS) > results.txt || status=1; \
	  cat results.txt; \
	  test $$status -eq 0 || { echo "lp-formal: the proof failed"; exit 1; }
	@echo "lp-formal: release 2.2 equals release 2.1 in every task, bounded tasks excepted"

# ------------------------------------------------------------------------------
# The same proof on a broken power patch must fail
# ------------------------------------------------------------------------------

# $(1) edit, $(2) task that the edited patch must fail
define lp_formal_edit
	mkdir -p $(LP_FORMAL_FAILS)/$(1)
	$(call lp_formal_sources,$(LP_FORMAL_FAILS)/$(1),$(LP_FORMAL_FAILS)/$(1).patch)
	cd $(LP_FORMAL_FAILS)/$(1) && $(SBY) -f $(LP_FORMAL_JOB).sby $(2) > sby.log 2>&1 || true
	cd $(LP_FORMAL_FAILS)/$(1) && { python3 lp_results.py $(LP_FORMAL_JOB) $(2) > results.txt || true; } && cat results.txt
	cd $(LP_FORMAL_FAILS)/$(1)/$(LP_FORMAL_JOB)_$(2) && test -f FAIL && test -f engine_0/trace.vcd || \
	  { echo "lp-formal-fails: task $(2) ended without a counterexample on $(1).sed"; exit 1; }

endef

lp-formal-fails:
	rm -rf $(LP_FORMAL_FAILS)
	mkdir -p $(LP_FORMAL_FAILS)/late
	$(call lp_formal_sources,$(LP_FORMAL_FAILS)/late,$(LP_PATCH),$(LP_FORMAL_BAD))
	@cd $(LP_FORMAL_FAILS)/late && $(SBY) -f $(LP_FORMAL_JOB).sby $(LP_FORMAL_BAD_TASK) > sby.log 2>&1 || true; \
	  python3 lp_results.py $(LP_FORMAL_JOB) $(LP_FORMAL_BAD_TASK) > results.txt || true; cat results.txt
	@cd $(LP_FORMAL_FAILS)/late/$(LP_FORMAL_JOB)_$(LP_FORMAL_BAD_TASK) && test -f FAIL && test -f engine_0/trace.vcd || \
	  { echo "lp-formal-fails: task $(LP_FORMAL_BAD_TASK) ended without a counterexample"; exit 1; }
	@cd $(LP_FORMAL_FAILS)/late && python3 eco2_trace_diff.py $(LP_FORMAL_JOB)_$(LP_FORMAL_BAD_TASK)/engine_0/trace.vcd \
	  $(addprefix --expect ,$(LP_FORMAL_BAD_DIFFER)) || \
	  { echo "lp-formal-fails: the counterexample is not the expected one"; exit 1; }
	@for edit in $(LP_FORMAL_BAD_EDITS); do \
	  name=$${edit%%:*}; task=$${edit##*:}; \
	  sed -f $(LP_ROOT)/tests/cases/$$name.sed $(LP_PATCH) > $(LP_FORMAL_FAILS)/$$name.patch; \
	  if cmp -s $(LP_PATCH) $(LP_FORMAL_FAILS)/$$name.patch; then \
	    echo "lp-formal-fails: $$name.sed no longer changes the power patch"; exit 1; fi; \
	done
	$(foreach edit,$(LP_FORMAL_BAD_EDITS),$(call lp_formal_edit,$(firstword $(subst :, ,$(edit))),$(lastword $(subst :, ,$(edit)))))
	@echo "lp-formal-fails: the proof fails on every broken patch as it should"

# ------------------------------------------------------------------------------
# The line report's entry is used only with its valid
# ------------------------------------------------------------------------------

# Release 2.2 loads the line report only with lres_valid, so a report
# register without its reset holds a stale value until the first line (the
# survivor of run r33's mutant draw, u_rpath.lres_entry never reset). The
# scheduler is its only reader; the task proves it equal to release 2.1's
# with the entry free whenever lres_valid is low, and must fail with the
# entry always free.
LP_FORMAL_ENTRY       = $(LP_BUILD)/formal_entry
LP_FORMAL_ENTRY_EDIT  = $(LP_FORMAL_DIR)/lres_entry_free.sed
LP_FORMAL_ENTRY_BAD   = $(LP_ROOT)/tests/cases/lp_formal_entry_always_free.sed

# $(1) folder, $(2) edit of the patched scheduler
define lp_formal_entry_run
	rm -rf $(1)
	$(call lp_formal_sources,$(1),$(LP_PATCH))
	sed -f $(2) $(1)/gate/mctl_sched.sv > $(1)/gate/mctl_sched.sv.new
	@test $$(grep -c 'lres_entry_used' $(1)/gate/mctl_sched.sv.new) -eq 7 || \
	  { echo "$@: $(notdir $(2)) did not apply to mctl_sched.sv"; exit 1; }
	mv $(1)/gate/mctl_sched.sv.new $(1)/gate/mctl_sched.sv
	cd $(1) && $(SBY) -f $(LP_FORMAL_JOB).sby sched_entry > sby.log 2>&1 || true
	cd $(1) && { python3 lp_results.py $(LP_FORMAL_JOB) sched_entry > results.txt || true; } && cat results.txt
endef

.PHONY: lp-formal-entry lp-formal-entry-fails

lp-formal-entry:
	$(call lp_formal_entry_run,$(LP_FORMAL_ENTRY),$(LP_FORMAL_ENTRY_EDIT))
	@cd $(LP_FORMAL_ENTRY) && python3 lp_results.py $(LP_FORMAL_JOB) sched_entry > /dev/null || \
	  { echo "lp-formal-entry: the proof failed"; exit 1; }
	@echo "lp-formal-entry: the scheduler uses the line report's entry only with lres_valid"

lp-formal-entry-fails:
	$(call lp_formal_entry_run,$(LP_FORMAL_ENTRY)_fails,$(LP_FORMAL_ENTRY_BAD))
	@cd $(LP_FORMAL_ENTRY)_fails/$(LP_FORMAL_JOB)_sched_entry && test -f FAIL && test -f engine_0/trace.vcd || \
	  { echo "lp-formal-entry-fails: the task ended without a counterexample on $(notdir $(LP_FORMAL_ENTRY_BAD))"; exit 1; }
	@echo "lp-formal-entry-fails: the entry always free fails the task as it should"
