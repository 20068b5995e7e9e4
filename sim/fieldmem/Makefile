# Field memory unit tests (Icarus)

ROOT    := ../..
BUILD   := $(ROOT)/build/fieldmem/sim
RTL     := $(wildcard $(ROOT)/rtl/fieldmem/*.v) $(ROOT)/rtl/cells/asic/me_sram_2p.v
BENCH   := tb_fieldmem.v sdram_model.v
TESTS   := capture window vector host video reset traffic reuse follow publish guard status \
           edges_video edges_usb edges_freeze edges_sdram
IVERILOG := iverilog -g2005 -Wall -Wno-timescale -I. -s tb_fieldmem

# Each fault must make its test fail: name, test, then compile options and plusargs.
FAULTS := \
  sdram_data:capture:-Ptb_fieldmem.CORRUPT_AT=100: \
  event_word:capture::+fault=2 \
  line_data:window::+fault=3 \
  gray_step:window::+fault=4 \
  late_refresh:capture:-Ptb_fieldmem.REFRESH_REQUEST=1100: \
  stream_word:vector::+fault=6 \
  reset_port:reset::+fault=7 \
  trcd:capture:-Ptb_fieldmem.T_RCD=1: \
  window_depth:window:-Ptb_fieldmem.DUT_M=40: \
  read_latency:window:-Ptb_fieldmem.DUT_READ_LATENCY=4: \
  capture_rate:capture::+fault=11 \
  refill_rate:traffic::+fault=12 \
  bridge_reset:vector::+fault=13 \
  ring_publish:vector::+fault=14 \
  ring_guard:window::+fault=15 \
  start_held:capture::+fault=16

# Faults planted in a copy of the RTL: name, test, file and a sed edit.
RTL_FAULTS := rtl_faults.txt

.PHONY: test test-m34 test-verilator selftest knobs lint ooc clean

# PARAMS and TAG select another window, as in test-m34.
PARAMS ?=
TAG    ?=

# The tests run four at a time and are reported in list order.
test:
	@mkdir -p $(BUILD)
	@$(IVERILOG) $(PARAMS) -o $(BUILD)/tb$(TAG).vvp $(BENCH) $(RTL)
	@echo $(TESTS) | tr ' ' '\n' | xargs -P 4 -I{} sh -c 'vvp -n $(BUILD)/tb$(TAG).vvp +test={} > $(BUILD)/{}$(TAG).log 2>&1'
	@passed=0; failed=0; \
	for t in $(TESTS); do \
	  if grep -q "^PASS $$t" $(BUILD)/$${t}$(TAG).log; then passed=$$((passed+1)); echo "PASS $$t"; \
	  else failed=$$((failed+1)); echo "FAIL $$t"; grep -E "ERROR|FAIL" $(BUILD)/$${t}$(TAG).log | head -n 12 | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the wider window of the later change
test-m34:
	@$(MAKE) --no-print-directory test PARAMS="-Ptb_fieldmem.V=8 -Ptb_fieldmem.M=34" TAG=_m34

# The same tests built with Verilator in timing mode
VBUILD := $(ROOT)/build/fieldmem/verilator

test-verilator:
	@mkdir -p $(VBUILD)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I. \
	  --top-module tb_fieldmem -Mdir $(VBUILD) -j 3 $(BENCH) $(RTL) > $(VBUILD)/build.log 2>&1 || \
	  { tail -n 20 $(VBUILD)/build.log; echo "0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for t in $(TESTS); do \
	  $(VBUILD)/Vtb_fieldmem +test=$$t > $(VBUILD)/$$t.log 2>&1; \
	  if grep -q "^PASS $$t" $(VBUILD)/$$t.log; then passed=$$((passed+1)); echo "PASS $$t"; \
	  else failed=$$((failed+1)); echo "FAIL $$t"; grep -E "ERROR|FAIL" $(VBUILD)/$$t.log | head -n 12 | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Runs every check on a deliberately broken input and expects each to fail.
selftest:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	for f in $(FAULTS); do \
	  name=$${f%%:*}; rest=$${f#*:}; t=$${rest%%:*}; rest=$${rest#*:}; opts=$${rest%%:*}; args=$${rest#*:}; \
	  $(IVERILOG) $$opts -o $(BUILD)/fault_$$name.vvp $(BENCH) $(RTL) || { failed=$$((failed+1)); echo "FAIL $$name (build)"; continue; }; \
	  vvp -n $(BUILD)/fault_$$name.vvp +test=$$t $$args > $(BUILD)/fault_$$name.log 2>&1; \
	  if grep -q "^FAIL $$t" $(BUILD)/fault_$$name.log; then passed=$$((passed+1)); echo "PASS $$name caught"; \
	  else failed=$$((failed+1)); echo "FAIL $$name not caught"; fi; \
	done; \
	while IFS='|' read -r name t file edit; do \
	  name=$$(echo $$name); t=$$(echo $$t); file=$$(echo $$file); edit=$$(echo "$$edit" | sed 's/^ *//;s/ *$$//'); \
	  [ -z "$$name" ] && continue; \
	  rm -rf $(BUILD)/rtl_$$name; mkdir -p $(BUILD)/rtl_$$name; cp $(RTL) $(BUILD)/rtl_$$name/; \
	  sed -e "$$edit" $(ROOT)/rtl/fieldmem/$$file > $(BUILD)/rtl_$$name/$$file; \
	  if cmp -s $(ROOT)/rtl/fieldmem/$$file $(BUILD)/rtl_$$name/$$file; then failed=$$((failed+1)); echo "FAIL $$name (the edit matches no line of $$file)"; continue; fi; \
	  $(IVERILOG) -o $(BUILD)/fault_$$name.vvp $(BENCH) $(BUILD)/rtl_$$name/*.v || { failed=$$((failed+1)); echo "FAIL $$name (build)"; continue; }; \
	  vvp -n $(BUILD)/fault_$$name.vvp +test=$$t > $(BUILD)/fault_$$name.log 2>&1; \
	  if grep -q "^FAIL $$t" $(BUILD)/fault_$$name.log; then passed=$$((passed+1)); echo "PASS $$name caught"; \
	  else failed=$$((failed+1)); echo "FAIL $$name not caught"; fi; \
	done < $(RTL_FAULTS); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Every knob that breaks an ordering rule must make its test fail (outside CI).
# A row marked finding records a knob that its test cannot catch, and must
# go on passing until the table is changed.
KNOBS := $(ROOT)/tests/cases/fieldmem_knobs.txt

knobs:
	@mkdir -p $(BUILD)/knobs
	@passed=0; failed=0; \
	while IFS='|' read -r knob t expect; do \
	  knob=$$(echo $$knob); t=$$(echo $$t); expect=$$(echo $$expect); [ -z "$$knob" ] && continue; \
	  if ! grep -rq "$$knob" $(ROOT)/rtl; then failed=$$((failed+1)); echo "FAIL $$knob: the RTL has no such knob"; continue; fi; \
	  $(IVERILOG) -D$$knob -o $(BUILD)/knobs/$$knob.vvp $(BENCH) $(RTL) || { failed=$$((failed+1)); echo "FAIL $$knob (build)"; continue; }; \
	  vvp -n $(BUILD)/knobs/$$knob.vvp +test=$$t > $(BUILD)/knobs/$$knob-$$t.log 2>&1; \
	  if grep -q "^FAIL $$t" $(BUILD)/knobs/$$knob-$$t.log; then \
	    if [ "$$expect" = finding ]; then failed=$$((failed+1)); echo "FAIL $$knob now fails $$t, update the table"; \
	    else passed=$$((passed+1)); echo "PASS $$knob fails $$t: $$(grep -m1 ERROR $(BUILD)/knobs/$$knob-$$t.log)"; fi; \
	  elif [ "$$expect" = finding ]; then passed=$$((passed+1)); echo "FINDING $$knob: $$t still passes"; \
	  else failed=$$((failed+1)); echo "FAIL $$knob: $$t still passes"; fi; \
	done < $(KNOBS); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module me_fieldmem $(RTL)

# Out-of-context place and route at 4/3 of 133.33 MHz, on the FPGA view of
# the SRAM cell so that block RAMs and their output registers map as in the
# device
SEED ?= 1
FREQ ?= 178
OOC  ?= $(ROOT)/build/fieldmem/ooc

ooc:
	@mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(abspath $(OOC))/yosys.log -s sim/fieldmem/ooc.ys \
	  -p "write_json $(abspath $(OOC))/me_fieldmem.json; tee -q -o $(abspath $(OOC))/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(FREQ) --placer static \
	  --seed $(SEED) --threads 1 --json $(OOC)/me_fieldmem.json --report $(OOC)/report_$(SEED).json \
	  --log $(OOC)/nextpnr_$(SEED).log > /dev/null 2>&1 || { grep -E "Max frequency for clock|^ERROR" $(OOC)/nextpnr_$(SEED).log | tail -n 2; exit 1; }
	@grep "Max frequency for clock" $(OOC)/nextpnr_$(SEED).log | tail -n 1

clean:
	rm -rf $(BUILD) $(OOC) $(VBUILD)
