# ==============================================================================
# lp160_repair.mk : repair tests on releases 2.3 and 2.2
# ==============================================================================

.PHONY: lp-repair-bench lp-repair-bench-fails lp-review-bench-fails

LP_REPAIR_TESTS   = lane_cal_fail cl_change inject_core_reset twr_zero
LP_REVIEW_TESTS   = opfifo_core_reset ahb_short_core_reset
LP_REPAIR_BENCH   = $(LP_BUILD)/repair
LP22_REPAIR_BENCH = $(LP22_BUILD)/repair

# Design file of the repair bench: a level's own, with tb/mctl_tb_repair.sv
# in place of the locked top and one run for each test
define LP_REPAIR_DESIGN_PY
import json, os, sys
source, target, tests = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(source))
bench = design["bench"]
locked = [path for path in bench["files"] if os.path.basename(path) == "mctl_tb.sv"]
if len(locked) != 1:
    sys.exit(f"{source}: {len(locked)} locked bench tops, one expected")
own = os.path.join(os.path.dirname(locked[0]), "mctl_tb_repair.sv")
if not os.path.isfile(own):
    sys.exit(f"{source}: no {own}")
bench["files"] = [own if path == locked[0] else path for path in bench["files"]]
bench["top"] = "mctl_tb_repair"
bench["plusargs"] = [f"+test={test} +seed=1" for test in tests]
json.dump(design, open(target, "w"), indent=2)
endef
export LP_REPAIR_DESIGN_PY

# $(1) level's design file, $(2) folder of the runs, $(3) tests
define lp_repair_design
	rm -rf $(2)
	mkdir -p $(2)/runs
	cd $(LP_ROOT) && python3 -c "$$LP_REPAIR_DESIGN_PY" $(1) $(2)/design.json $(3)
endef

# ------------------------------------------------------------------------------
# Every repair test on the repaired RTL
# ------------------------------------------------------------------------------

lp-repair-bench: $(LP_DESIGN)
	$(call lp_repair_design,$<,$(LP_REPAIR_BENCH),$(LP_REPAIR_TESTS) $(LP_REVIEW_TESTS))
	cd $(LP_ROOT) && python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design $(LP_REPAIR_BENCH)/design.json \
	  --out $(LP_REPAIR_BENCH)/runs
	@echo "lp-repair-bench: every repair test passed on the repaired RTL"

# ------------------------------------------------------------------------------
# The same tests on release 2.2's RTL
# ------------------------------------------------------------------------------

# Each test must fail on release 2.2 with the message of its defect: no
# LANE_DEAD for a lane that failed calibration, wrong data after a CL change
# either way, an armed burst left partly clean by a core reset, and a
# PRECHARGE 7 cycles after a WRITE with the tWR field 0, in FILL and in RUN.
LP_REPAIR_EXPECT = lane_cal_fail:'lane_cal_fail: STATUS [0-9a-f]+ after the reads, LANE_DEAD bit 8' \
                   cl_change:'cl_change, CL 2 to 3: line [0-9a-f]+, [1-8] of 8 beats wrong' \
                   cl_change:'cl_change, CL 3 to 2 from a start at CL 3: line [0-9a-f]+, [1-8] of 8 beats wrong' \
                   inject_core_reset:'inject_core_reset, reset [0-3] clk_mem cycles after the WRITE: beat [0-7] of line [0-9a-f]+ not injected' \
                   twr_zero:'twr_zero, FILL: PRECHARGE( ALL)? 7 cycles after the WRITE' \
                   twr_zero:'twr_zero, RUN: PRECHARGE( ALL)? 7 cycles after the WRITE'

# The simulator may print its warning summary after the bench's last line
LP_REPAIR_VERDICT = grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1

lp-repair-bench-fails: $(LP22_DESIGN)
	$(call lp_repair_design,$<,$(LP22_REPAIR_BENCH),$(LP_REPAIR_TESTS))
	-cd $(LP_ROOT) && python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design $(LP22_REPAIR_BENCH)/design.json \
	  --out $(LP22_REPAIR_BENCH)/runs > $(LP22_REPAIR_BENCH)/runs/result.txt 2>&1
	@failed=0; \
	for test in $(LP_REPAIR_TESTS); do \
	  echo " $(LP_REPAIR_EXPECT) " | grep -q " $$test:" || { echo "FAIL  $$test: no expected message"; failed=1; }; \
	done; \
	for case in $(LP_REPAIR_EXPECT); do \
	  test=$${case%%:*}; message=$${case#*:}; log=$(LP22_REPAIR_BENCH)/runs/test=$$test,seed=1.log; \
	  if [ ! -s $$log ]; then echo "FAIL  $$test: no log $$log"; failed=1; \
	  elif [ "$$($(LP_REPAIR_VERDICT))" != "BENCH FAIL" ]; then \
	    echo "FAIL  $$test: '$$($(LP_REPAIR_VERDICT))' on release 2.2's RTL, BENCH FAIL expected"; failed=1; \
	  elif ! grep -qE "^BENCH ERROR .*$$message" $$log; then \
	    echo "FAIL  $$test failed release 2.2's RTL without '$$message'"; failed=1; \
	  else echo "PASS  $$test fails release 2.2's RTL: $$(grep -m1 -E "^BENCH ERROR .*$$message" $$log | cut -c1-120)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "lp-repair-bench-fails: a repair test did not fail as it should on release 2.2"; exit 1; fi
	@echo "lp-repair-bench-fails: every repair test fails release 2.2's RTL with the message of its defect"

# ------------------------------------------------------------------------------
# The review tests on release 2.3 with one mend reverted
# ------------------------------------------------------------------------------

# Each copy is release 2.3's RTL with one mend taken out of one file by a sed
# script, and the test of that mend must fail on it with its message: the
# launcher pops a word that was never pushed once rst_core_n resets the
# operation FIFO's write pointer, and a register access ends OKAY although the
# core dropped it once hclk ignores the acknowledge's taken bit.
LP_REVIEW_FAILS  = $(LP_BUILD)/review_fails
LP_REVIEW_Y1_SED ?= $(LP_ROOT)/tests/cases/review_y1_revert.sed
LP_REVIEW_Y2_SED ?= $(LP_ROOT)/tests/cases/review_y2_revert.sed
LP_REVIEW_EXPECT = opfifo_core_reset:'opfifo_core_reset, reset [0-9]+ ps after a clk_mem edge: pop [0-9]+ since the FIFO was cleared with [0-9]+ pushes, .* never pushed' \
                   ahb_short_core_reset:'ahb_short_core_reset, pulse at [0-9]+ ps: (write|read) of FILL_LINES ended OKAY.*, but the core never took it'

# $(1) copy, $(2) sed script, $(3) test, $(4) RTL file. A script must change
# one line of the file for each of its substitutions.
define lp_review_copy
	$(call lp_sources,$(LP_REVIEW_FAILS)/$(1)/src,$(LP_PATCHES),$(LP_REVIEW_FAILS)/$(1)/design.json)
	sed -f $(2) $(LP_REVIEW_FAILS)/$(1)/src/rtl/$(4) > $(LP_REVIEW_FAILS)/$(1)/$(4)
	@changed=$$({ diff $(LP_REVIEW_FAILS)/$(1)/src/rtl/$(4) $(LP_REVIEW_FAILS)/$(1)/$(4) || true; } | grep -c '^>' || true); \
	substitutions=$$(grep -c '^s' $(2) || true); \
	if [ "$$changed" -eq 0 ] || [ "$$changed" -ne "$$substitutions" ]; then \
	  echo "lp-review-bench-fails: $(notdir $(2)) changed $$changed lines of rtl/$(4), $$substitutions expected"; exit 1; fi
	mv $(LP_REVIEW_FAILS)/$(1)/$(4) $(LP_REVIEW_FAILS)/$(1)/src/rtl/$(4)
	$(call lp_repair_design,$(LP_REVIEW_FAILS)/$(1)/design.json,$(LP_REVIEW_FAILS)/$(1)/bench,$(3))
	-cd $(LP_ROOT) && python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design $(LP_REVIEW_FAILS)/$(1)/bench/design.json \
	  --out $(LP_REVIEW_FAILS)/$(1)/bench/runs > $(LP_REVIEW_FAILS)/$(1)/bench/runs/result.txt 2>&1
endef

lp-review-bench-fails:
	$(call lp_review_copy,y1,$(LP_REVIEW_Y1_SED),opfifo_core_reset,mctl.sv)
	$(call lp_review_copy,y2,$(LP_REVIEW_Y2_SED),ahb_short_core_reset,mctl_regs.sv)
	@failed=0; \
	for case in y1:opfifo_core_reset y2:ahb_short_core_reset; do \
	  copy=$${case%%:*}; test=$${case#*:}; log=$(LP_REVIEW_FAILS)/$$copy/bench/runs/test=$$test,seed=1.log; \
	  message=$$(for expect in $(LP_REVIEW_EXPECT); do if [ "$${expect%%:*}" = "$$test" ]; then echo "$${expect#*:}"; fi; done); \
	  if [ -z "$$message" ]; then echo "FAIL  $$test: no expected message"; failed=1; \
	  elif [ ! -s $$log ]; then echo "FAIL  $$test: no log $$log"; failed=1; \
	  elif [ "$$($(LP_REPAIR_VERDICT))" != "BENCH FAIL" ]; then \
	    echo "FAIL  $$test: '$$($(LP_REPAIR_VERDICT))' with its mend reverted, BENCH FAIL expected"; failed=1; \
	  elif ! grep -qE "^BENCH ERROR .*$$message" $$log; then \
	    echo "FAIL  $$test failed with its mend reverted without '$$message'"; failed=1; \
	  else echo "PASS  $$test fails with its mend reverted: $$(grep -m1 -E "^BENCH ERROR .*$$message" $$log | cut -c1-160)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "lp-review-bench-fails: a review test did not fail as it should with its mend reverted"; exit 1; fi
	@echo "lp-review-bench-fails: every review test fails with its mend reverted, with the message of its hazard"
