# ==============================================================================
# eco2_bench.mk : bench runs of ECO 2 on the patched and released RTL
# ==============================================================================

.PHONY: eco2-bench eco2-bench-fails

ECO2_BENCH    = $(ECO2_BUILD)/bench
ECO2_RELEASED = $(ECO2_BUILD)/released

# Runs of a design file that go on into ECO 2's scenarios (+then=)
ECO2_TAILED = python3 -c 'import json, sys; print("\n".join(run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+then=" in run))'

# ------------------------------------------------------------------------------
# Runs with ECO 2's scenarios on the patched RTL
# ------------------------------------------------------------------------------

eco2-bench: $(ECO2_DESIGN)
	cd $(ECO2_ROOT) && python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design $(ECO2_DESIGN) \
	  --out $(ECO2_BENCH) --only +then=
	@echo "eco2-bench: every run with a scenario of $(notdir $(ECO2_RUNS)) passed"

# ------------------------------------------------------------------------------
# The same runs on release 2.0's RTL
# ------------------------------------------------------------------------------

# Release 2.0 waits for a dead lane forever, so every dead-lane scenario must
# end at the read bound, and the short stop must let slipped data leave with
# OKAY. The scenarios with every clock running must pass on both. Each run's
# own test is release 1.1's and must pass up to the first scenario.
ECO2_BOUND_MESSAGE = ^BENCH ERROR .*: read not ended within 10 us of the rck stop
ECO2_SLIP_MESSAGE  = ^BENCH ERROR .*: R data matches no version
ECO2_TAIL_START    = ^test [a-z_]+ seed [0-9]+ after

# The simulator may print its warning summary after the bench's last line
ECO2_VERDICT = grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1

eco2-bench-fails:
	rm -rf $(ECO2_RELEASED)
	mkdir -p $(ECO2_RELEASED)/bench
	cp -r $(ECO2_ROOT)/rtl $(ECO2_ROOT)/tb $(ECO2_RELEASED)/
	for patch in $(filter-out %/mctl_eco2_rtl.patch,$(ECO2_PATCHES)); do \
	  patch -s -d $(ECO2_RELEASED) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO2_ROOT)/scripts/eco_design.py --design $(ECO2_ROOT)/design.json \
	  --prefix $(patsubst $(ECO2_ROOT)/%,%,$(ECO2_RELEASED)) --clock clk_core=6.25 \
	  --sdc constraints/func_160.sdc --flow-config flow/config_160.mk \
	  --runs $(ECO2_RUNS) --out $(ECO2_RELEASED)/design.json
	@$(ECO2_TAILED) $(ECO2_RELEASED)/design.json > $(ECO2_RELEASED)/runs.txt
	@test -s $(ECO2_RELEASED)/runs.txt || { echo "eco2-bench-fails: no run with a scenario"; exit 1; }
	-cd $(ECO2_ROOT) && python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design $(ECO2_RELEASED)/design.json \
	  --out $(ECO2_RELEASED)/bench --only +then= > $(ECO2_RELEASED)/bench/result.txt 2>&1
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  scenario=$$(echo "$$run" | grep -o 'then=[a-z_,]*' | cut -d= -f2); \
	  log=$(ECO2_RELEASED)/bench/$$name.log; \
	  case "$$scenario" in \
	    lane_live) message="";; \
	    lane_short) message='$(ECO2_SLIP_MESSAGE)';; \
	    lane_dead|lane_start|lane_two) message='$(ECO2_BOUND_MESSAGE)';; \
	    *) echo "FAIL  $$name: no expected result for $$scenario"; failed=1; continue;; \
	  esac; \
	  own_errors=$$(awk '/$(ECO2_TAIL_START)/ { exit } /^BENCH ERROR/' $$log 2>/dev/null | wc -l); \
	  if ! grep -qE '$(ECO2_TAIL_START)' $$log 2>/dev/null; then \
	    echo "FAIL  $$name: $$scenario never started on release 2.0's RTL"; failed=1; \
	  elif [ $$own_errors -ne 0 ]; then \
	    echo "FAIL  $$name: the run's own test failed on release 2.0's RTL"; failed=1; \
	  elif [ -z "$$message" ]; then \
	    if [ "$$($(ECO2_VERDICT))" = "BENCH PASS" ] && ! grep -q '^BENCH ERROR' $$log; then echo "PASS  $$name passes release 2.0's RTL"; \
	    else echo "FAIL  $$name: $$scenario fails release 2.0's RTL with every clock running"; failed=1; fi; \
	  elif [ "$$($(ECO2_VERDICT))" = "BENCH PASS" ]; then \
	    echo "FAIL  $$name passed release 2.0's RTL"; failed=1; \
	  elif ! awk '/$(ECO2_TAIL_START)/ { started = 1 } started' $$log | grep -qE "$$message"; then \
	    echo "FAIL  $$name: $$scenario failed release 2.0's RTL without the message '$$message'"; failed=1; \
	  else \
	    echo "PASS  $$name fails release 2.0's RTL in $$scenario: $$(grep -m1 -E "$$message" $$log | cut -c1-100)"; \
	  fi; \
	done < $(ECO2_RELEASED)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "eco2-bench-fails: a run did not act as it should on release 2.0's RTL"; exit 1; fi
	@echo "eco2-bench-fails: the dead-lane scenarios fail on release 2.0's RTL and the others pass"

# ------------------------------------------------------------------------------
# The lone-read bypass check on a mutant of the patched RTL
# ------------------------------------------------------------------------------

# The mutant of tests/cases/eco2_bypass_cut_inverted.patch cuts the bypass
# of every line, so reads stay correct and only leave R later. The lane_live
# runs must fail on it with the bypass message, at both periods.
ECO2_BYPASS_BAD     = $(ECO2_BUILD)/bypass_cut
ECO2_BYPASS_MESSAGE = ^BENCH ERROR .*: lone read of line [0-9a-f]+ left R over .* when it bypasses

.PHONY: eco2-bypass-fails
eco2-bypass-fails: $(ECO2_DESIGN)
	rm -rf $(ECO2_BYPASS_BAD)
	mkdir -p $(ECO2_BYPASS_BAD)/bench
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_BYPASS_BAD)/
	patch -s -d $(ECO2_BYPASS_BAD) -p1 --no-backup-if-mismatch < $(ECO2_ROOT)/tests/cases/eco2_bypass_cut_inverted.patch
	python3 $(ECO2_ROOT)/scripts/eco_design.py --design $(ECO2_ROOT)/design.json \
	  --prefix $(patsubst $(ECO2_ROOT)/%,%,$(ECO2_BYPASS_BAD)) --clock clk_core=6.25 \
	  --sdc constraints/func_160.sdc --flow-config flow/config_160.mk \
	  --add-file rtl/mctl_lane_watch.sv --runs $(ECO2_RUNS) --out $(ECO2_BYPASS_BAD)/design.json
	-cd $(ECO2_ROOT) && python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design $(ECO2_BYPASS_BAD)/design.json \
	  --out $(ECO2_BYPASS_BAD)/bench --only +then=lane_live > $(ECO2_BYPASS_BAD)/bench/result.txt 2>&1
	@failed=0; runs=0; \
	for log in $(ECO2_BYPASS_BAD)/bench/*lane_live*.log; do \
	  test -f $$log || continue; runs=$$((runs + 1)); \
	  if [ "$$($(ECO2_VERDICT))" = "BENCH PASS" ]; then echo "FAIL  $$(basename $$log .log) passed the mutant"; failed=1; \
	  elif ! grep -qE '$(ECO2_BYPASS_MESSAGE)' $$log; then echo "FAIL  $$(basename $$log .log) failed the mutant without the bypass message"; failed=1; \
	  else echo "PASS  $$(basename $$log .log) fails the mutant: $$(grep -m1 -E '$(ECO2_BYPASS_MESSAGE)' $$log | cut -c1-110)"; fi; \
	done; \
	if [ $$runs -ne 2 ]; then echo "eco2-bypass-fails: $$runs lane_live runs, 2 expected"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "eco2-bypass-fails: the bypass check did not fail as it should"; exit 1; fi
	@echo "eco2-bypass-fails: both lane_live runs fail the mutant with the bypass message"

# ------------------------------------------------------------------------------
# The dead-lane checks on mutants of the patched RTL
# ------------------------------------------------------------------------------

# Release 2.0's RTL fails every dead-lane run at its first check, the read
# bound, so the later checks of a dead lane are seen to fail here, each on a
# mutant of the patched RTL (tests/cases/eco2_NAME.patch) in the lane_dead
# run of lane 0, with its own message: LANE_DEAD not shown in STATUS, no
# interrupt when a flag sets, patrol going on while a flag is set, and every
# LOST line reaching the bookkeeping.
ECO2_DEAD_BAD  = $(ECO2_BUILD)/dead_checks
ECO2_DEAD_RUN  = +test=errors +seed=1 +then=lane_dead +lane=0
ECO2_DEAD_CASES = status_no_lane_dead:': STATUS [0-9a-f]+, LANE_DEAD [01]+ and READY expected' \
                  irq_no_lane_dead:': IRQ_STATUS [0-9a-f]+, only [0-9a-f]+ expected' \
                  walk_not_stopped:': patrol moved from line' \
                  lost_every_line:': [0-9]+ unexpected log entries'

.PHONY: eco2-dead-checks-fails
eco2-dead-checks-fails: $(ECO2_DESIGN)
	rm -rf $(ECO2_DEAD_BAD)
	@for case in $(ECO2_DEAD_CASES); do \
	  name=$${case%%:*}; dir=$(ECO2_DEAD_BAD)/$$name; \
	  mkdir -p $$dir/bench && cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $$dir/ && \
	  patch -s -d $$dir -p1 --no-backup-if-mismatch < $(ECO2_ROOT)/tests/cases/eco2_$$name.patch && \
	  python3 $(ECO2_ROOT)/scripts/eco_design.py --design $(ECO2_ROOT)/design.json \
	    --prefix $(patsubst $(ECO2_ROOT)/%,%,$(ECO2_DEAD_BAD))/$$name --clock clk_core=6.25 \
	    --sdc constraints/func_160.sdc --flow-config flow/config_160.mk \
	    --add-file rtl/mctl_lane_watch.sv --runs $(ECO2_RUNS) --out $$dir/design.json > /dev/null || exit 1; \
	done
	@for case in $(ECO2_DEAD_CASES); do \
	  name=$${case%%:*}; dir=$(ECO2_DEAD_BAD)/$$name; \
	  (cd $(ECO2_ROOT) && python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design $$dir/design.json \
	    --out $$dir/bench --only "$(ECO2_DEAD_RUN)" > $$dir/bench/result.txt 2>&1) & \
	done; wait
	@failed=0; \
	for case in $(ECO2_DEAD_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; logs=$$(ls $(ECO2_DEAD_BAD)/$$name/bench/*.log 2>/dev/null); \
	  if [ $$(echo "$$logs" | grep -c .) -ne 1 ]; then echo "FAIL  $$name: $$(echo "$$logs" | grep -c .) runs, 1 expected"; failed=1; continue; fi; \
	  log=$$logs; \
	  if [ "$$($(ECO2_VERDICT))" = "BENCH PASS" ]; then echo "FAIL  $$name: the lane_dead run passed the mutant"; failed=1; \
	  elif ! grep -qE "^BENCH ERROR .*$$message" $$log; then echo "FAIL  $$name: the run failed without '$$message'"; failed=1; \
	  else echo "PASS  $$name fails: $$(grep -m1 -E "^BENCH ERROR .*$$message" $$log | cut -c1-110)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco2-dead-checks-fails: a dead-lane check did not fail as it should"; exit 1; fi
	@echo "eco2-dead-checks-fails: each dead-lane check fails on its mutant with its message"
