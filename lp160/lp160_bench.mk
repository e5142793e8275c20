# ==============================================================================
# lp160_bench.mk : lockstep and gate activity runs of release 2.2
# ==============================================================================

.PHONY: lp-lockstep lp-lockstep-fails

LP_LOCKSTEP  = $(LP_BUILD)/lockstep
LP_GATES     = $(LP_ROOT)/lp160/mctl_lp_gates.txt
LP_SIM_JOBS ?= 3
LP_WORKLOAD  = +test=workload +seed=1

LP_LOCKSTEP_CMD = python3 $(LP_ROOT)/lp160/lockstep.py --sim "$(SIM_CMD)" --reference $(ECO2_DESIGN) \
                  --design $(LP22_DESIGN) --jobs $(LP_SIM_JOBS) --activity-run "$(LP_WORKLOAD)"

# ------------------------------------------------------------------------------
# Every bench run on both releases, and the activity of each coarse gate
# ------------------------------------------------------------------------------

lp-lockstep: $(LP22_DESIGN) $(ECO2_DESIGN)
	$(LP_LOCKSTEP_CMD) --gates $(LP_GATES) --out $(LP_LOCKSTEP)/all

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

# Each case must fail in its own way. The scheduler's age gate enabled one
# cycle late must fail the lockstep, and the E1 stage gate stuck open must go
# above its idle bound (both patch the 2.2 copy). The activity check must fail
# on a gate that release 2.2 lacks, on a missing list and on a run without an
# idle stretch, and an output that the wrapper does not compare must stop the
# runs before they start.
LP_FAILS = $(LP_LOCKSTEP)/fails

lp-lockstep-fails: $(LP22_DESIGN) $(ECO2_DESIGN)
	@failed=0; \
	run() { name=$$1; shift; \
	  if $(LP_LOCKSTEP_CMD) --out $(LP_FAILS)/$$name "$$@" > $(LP_FAILS)/$$name.log 2>&1; \
	  then echo "PASS  $$name: $$(grep 'failed as expected' $(LP_FAILS)/$$name.log | cut -c11-160)"; \
	  else echo "FAIL  $$name: $$(tail -1 $(LP_FAILS)/$$name.log | cut -c1-160)"; failed=1; fi; }; \
	mkdir -p $(LP_FAILS); \
	run enable_late --gates $(LP_GATES) --patch $(LP_ROOT)/tests/cases/lp_enable_late.patch --expect mismatch; \
	run enable_stuck --gates $(LP_GATES) --patch $(LP_ROOT)/tests/cases/lp_enable_stuck.patch \
	  --only "$(LP_WORKLOAD)" --expect above-bound; \
	run gate_unknown --gates $(LP_ROOT)/tests/cases/lp_gates_unknown.txt --only "$(LP_WORKLOAD)" --expect unknown-gate; \
	run gates_missing --gates $(LP_FAILS)/no_gate_list.txt --only "$(LP_WORKLOAD)" --expect no-file; \
	run no_stretch --gates $(LP_GATES) --idle-cycles 100000000 --only "$(LP_WORKLOAD)" --expect no-stretch; \
	run output_added --gates $(LP_GATES) --patch $(LP_ROOT)/tests/cases/lp_output_added.patch --expect uncompared; \
	if [ $$failed -ne 0 ]; then echo "lp-lockstep-fails: a case did not fail as it should"; exit 1; fi
	@echo "lp-lockstep-fails: every case fails the lockstep or the activity check as it should"
