# Motion estimator prototype

BUILD := build
SHELL := /bin/bash

.PHONY: test lint model-lib model-test model release clean

# CI
test:
	tools/run_tests.sh

lint:
	tools/lint.sh

model-lib:
	$(MAKE) -C model

model-test: model-lib
	$(MAKE) -C tests/model test
	$(MAKE) -C tests/model selftest

# ORDERING MODELS (outside CI)
model:
	$(MAKE) -C formal/ordering

clean:
	rm -rf $(BUILD)/*
include flow/flow.mk

# RELEASE RUNS (outside CI, from committed files)
release:
	tools/release.sh
