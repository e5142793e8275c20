# ----------------------------------------------------------------------------
# model.mk
# Reference model: vectors, self-test and Murphi runs
# ----------------------------------------------------------------------------

MODEL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/model

.PHONY: model model-design vectors model-test

# The Murphi runs stay outside CI. Each fault variant must be reported as an error.
model:
	cd $(MODEL_ROOT) && python3 -m model.run_models --build $(MODEL_BUILD)

model-design:
	cd $(MODEL_ROOT) && python3 -m model.run_models --build $(MODEL_BUILD) --design-only

vectors:
	cd $(MODEL_ROOT) && python3 -m model.gen_vectors tests/cases

model-test:
	cd $(MODEL_ROOT) && python3 -m unittest discover -s model -t . -v
