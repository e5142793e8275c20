# ==============================================================================
# Makefile : simulation, layout, equivalence and sign-off of mctl
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
ROOT         := $(abspath .)
BUILD        ?= $(ROOT)/build
THREADS      ?= 8

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include eco/eco.mk
include eco/formal.mk
include grade160/grade160.mk
include eco/eco2.mk
include eco/eco2_bench.mk
include eco/eco2_formal.mk
include eco/eco2_checks.mk
include lp160/lp160.mk
include lp160/lp160_flow.mk
include lp160/lp160_power.mk
include lp160/lp160_bench.mk
include lp160/lp160_checks.mk
include lp160/lp160_formal.mk
include lp160/lp160_repair.mk
include tools/equivalence.mk
include scripts/checks.mk
include scripts/model_check.mk

SIGNOFF      ?= signoff
SIGNOFF_CFG   = signoff/mctl.toml

.PHONY: all test ci bench bench-sweep lint signoff-function signoff-mutants signoff-early signoff release

all: place

test: ci

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Every run that design.json lists, through the simulator
bench:
	python3 scripts/run_bench.py --sim "$(SIM_CMD)" --out $(BUILD)/bench

lint:
	python3 scripts/run_bench.py --sim "$(SIM_CMD)" --out $(BUILD)/bench --lint-only

# The calibration run with every lane at every 100 ps of phase at both corners,
# which is too long for the listed runs
bench-sweep:
	python3 scripts/run_bench.py --sim "$(SIM_CMD)" --out $(BUILD)/bench \
	  --plusargs "+test=calibration +seed=1 +phase_step_ps=100 +watchdog_us=8000"

# ------------------------------------------------------------------------------
# Sign-off groups
# ------------------------------------------------------------------------------

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/function

signoff-mutants:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --only coverage,mutants --out $(BUILD)/signoff/mutants

signoff-early: place
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --early $(FLOW_BUILD)/place.def --out $(BUILD)/signoff/early

# The whole sign-off of each level's layout, each followed by the project's
# own checks on the same layout: release 1.0, ECO 1 (release 1.1), the 160
# MHz grade (release 2.0), ECO 2 (release 2.1) and the low-power layout
# (release 2.3). The levels are targets of their own, so that make -j3 -k
# signoff runs three at a time. The sustained-read power target compares
# releases 2.1 and 2.3 once both are signed off.
SIGNOFF_LEVELS = signoff-mctl signoff-mctl-eco1 signoff-mctl-160 signoff-mctl-160-eco2 signoff-mctl-160-lp

.PHONY: $(SIGNOFF_LEVELS) signoff-lp-power
signoff: $(SIGNOFF_LEVELS) signoff-lp-power

signoff-mctl: gds
	status=0; \
	  $(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl || status=1; \
	  $(MAKE) --no-print-directory checks FLOW_THREADS=$(THREADS) || status=1; \
	  exit $$status

signoff-mctl-eco1: eco1-gds eco1-config
	status=0; \
	  $(SIGNOFF) run $(ECO1_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl_eco1 || status=1; \
	  $(MAKE) --no-print-directory eco1-checks || status=1; \
	  exit $$status

signoff-mctl-160: g160-gds g160-src g160-config
	status=0; \
	  $(SIGNOFF) run $(G160_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl_160 || status=1; \
	  $(MAKE) --no-print-directory g160-checks || status=1; \
	  exit $$status

signoff-mctl-160-eco2: eco2-gds eco2-synth eco2-src eco2-config
	status=0; \
	  $(SIGNOFF) run $(ECO2_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl_160_eco2 || status=1; \
	  $(MAKE) --no-print-directory eco2-checks || status=1; \
	  exit $$status

signoff-mctl-160-lp: lp-gds lp-src lp-config eco2-src
	status=0; \
	  $(SIGNOFF) run $(LP_CFG) -j $(THREADS) --out $(BUILD)/signoff/mctl_160_lp || status=1; \
	  $(MAKE) --no-print-directory lp-checks CHECKS_THREADS=$(THREADS) || status=1; \
	  $(MAKE) --no-print-directory lp-lockstep || status=1; \
	  exit $$status

signoff-lp-power: signoff-mctl-160-eco2 signoff-mctl-160-lp
	$(MAKE) --no-print-directory eco2-power-window lp-power-runs POWER_THREADS=$(THREADS)
	$(MAKE) --no-print-directory lp-power-target

# The release bars on the layout of the latest release, 2.3
release: lp-gds lp-src lp-config
	$(SIGNOFF) run $(LP_CFG) -j $(THREADS) --release --out $(BUILD)/signoff/release

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Steps run side by side within CI_THREADS threads, each at its own pinned
# count; their logs go to build/ci
CI_THREADS ?= 15

ci:
	python3 scripts/ci_steps.py --threads $(CI_THREADS) --logs $(BUILD)/ci
