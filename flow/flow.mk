# FPGA flow targets, included from the top-level Makefile
FLOW_BUILD ?= build/pnr

.PHONY: synth pack pnr seeds seeds-wide pinplan pinplan-check units ooc prims-test flow-selftest

synth:
	flow/synth.sh $(FLOW_BUILD)

pack: synth
	flow/pack.sh $(FLOW_BUILD)

# Committed seed only
pnr: synth
	flow/pnr.sh 2 $(FLOW_BUILD)

# Committed seed and three others, three at a time
seeds:
	flow/seeds.sh $(FLOW_BUILD)

# Wider vertical search (V = 8, M = 34), committed seed and seed 3 side by side.
# Both must pass, as only one of the other seeds is run.
WIDE_BUILD ?= build/pnr-wide
WIDE_PARAMS ?= V=8 M=34
WIDE_SEEDS ?= 2 3

seeds-wide:
	TOP_PARAMS="$(WIDE_PARAMS)" flow/synth.sh $(WIDE_BUILD)
	rm -f $(WIDE_BUILD)/seed*.rc
	for seed in $(WIDE_SEEDS); do \
	  (flow/pnr.sh $$seed $(WIDE_BUILD) > $(WIDE_BUILD)/seed$$seed.out 2>&1; \
	   echo $$? > $(WIDE_BUILD)/seed$$seed.rc) & \
	done; \
	wait; \
	failed=0; \
	for seed in $(WIDE_SEEDS); do \
	  status=$$(cat $(WIDE_BUILD)/seed$$seed.rc 2>/dev/null || echo 1); \
	  [ "$$status" -eq 0 ] && echo "SEED $$seed: PASS" || { echo "SEED $$seed: FAIL"; failed=$$((failed + 1)); }; \
	  sed 's/^/  /' $(WIDE_BUILD)/seed$$seed/summary.txt 2>/dev/null || echo "  no summary"; \
	done; \
	[ "$$failed" -eq 0 ]

pinplan:
	tools/pinplan.py --write constraints/me_top.lpf

pinplan-check:
	tools/pinplan.py --check constraints/me_top.lpf

units:
	tools/unit_resources.py

# make ooc TOP=me_engine FREQ=67 FILES="rtl/core/me_engine.v ..."
ooc:
	flow/ooc.sh $(TOP) $(FREQ) $(FILES)

prims-test:
	$(MAKE) -C sim/prims test

flow-selftest:
	tools/flow_selftest.sh
