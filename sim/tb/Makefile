ROOT := ../..
BUILD := $(ROOT)/build/tb
export TB_BUILD = $(abspath $(BUILD))
MODEL_DIR := $(ROOT)/model
MODEL_LIB := $(ROOT)/build/model/libme_model.a
CASES := $(ROOT)/tests/cases
SHELL := /bin/bash

CXX := g++
HOST_LIB_DIR := $(ROOT)/sw/lib
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -I. -I$(MODEL_DIR) -I$(HOST_LIB_DIR)
JOBS := 3

COMMON_SOURCES := sdram_model.cpp usb_host.cpp video_source.cpp pattern.cpp checker.cpp scenario.cpp trace_check.cpp
TB_SOURCES := tb_main.cpp testbench.cpp $(COMMON_SOURCES)
HEADERS := $(wildcard *.h) $(HOST_LIB_DIR)/me_protocol.h

# The real top level by default; STANDIN=1 builds against models kept under build/tb only
ifeq ($(STANDIN),1)
RTL_FILES = $(sort $(wildcard $(BUILD)/standin/*.v))
OBJ := $(BUILD)/obj_standin
else
RTL_FILES = $(shell find $(ROOT)/rtl -name '*.v' -not -path '*/cells/asic/*' | sort) $(sort $(wildcard $(ROOT)/sim/prims/*.v))
OBJ := $(BUILD)/obj
endif
# The product build takes V and M from the defaults of me_top
PRODUCT_V := $(shell sed -nE 's/^ *parameter V *= *([0-9]+).*/\1/p' $(ROOT)/rtl/top/me_top.v)
PRODUCT_M := $(shell sed -nE 's/^ *parameter M *= *([0-9]+).*/\1/p' $(ROOT)/rtl/top/me_top.v)
PARAMETER_FLAGS := -GV=$(PRODUCT_V) -GM=$(PRODUCT_M)
# V7=1 builds the release 1.0 search range (V = 7, M = 32) in its own folder
ifeq ($(V7),1)
PARAMETER_FLAGS := -GV=7 -GM=32
OBJ := $(OBJ)_v7
endif
# DEFINES=NAME builds a variant with +define+NAME in its own folder
ifneq ($(DEFINES),)
OBJ := $(OBJ)_$(subst +,_,$(DEFINES))
DEFINE_FLAGS := $(addprefix +define+,$(subst +, ,$(DEFINES)))
endif
# TRACE=1 adds FST waveforms (tb --trace FILE FROM_US TO_US)
ifeq ($(TRACE),1)
TRACE_FLAGS := --trace-fst --trace-structs
OBJ := $(OBJ)_trace
endif
TB := $(OBJ)/tb

COEF_TABLE := $(MODEL_DIR)/coef_table.txt
TB_FLAGS := $(if $(wildcard $(COEF_TABLE)),--coef $(COEF_TABLE))
export TB_FLAGS

CI_CASES = $(filter-out $(CASES)/tb_full%,$(sort $(wildcard $(CASES)/tb_*.txt))) $(sort $(wildcard $(CASES)/wide_*.txt))

.PHONY: all tb test selftest cut-selftest full full-cut knobs v7 watchdog watchdog-full clean cosim cosim-test

all: tb $(BUILD)/selftest

tb: $(TB)

$(MODEL_LIB): $(wildcard $(MODEL_DIR)/*.cpp) $(MODEL_DIR)/me_model.h
	$(MAKE) -C $(MODEL_DIR) BUILD=$(abspath $(dir $(MODEL_LIB))) $(abspath $(MODEL_LIB))

# TESTBENCH
$(TB): tb_harness.sv $(TB_SOURCES) $(HEADERS) $(RTL_FILES) $(MODEL_LIB)
	@test -n "$(RTL_FILES)" || { echo "no RTL for the top level"; exit 1; }
	@test -n "$(PRODUCT_V)" && test -n "$(PRODUCT_M)" || { echo "no V and M defaults found in rtl/top/me_top.v"; exit 1; }
	mkdir -p $(OBJ)
	verilator --cc --exe --build --timing -j $(JOBS) -O3 --x-assign unique --x-initial unique $(TRACE_FLAGS) $(DEFINE_FLAGS) $(PARAMETER_FLAGS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps --top-module tb_harness -Mdir $(OBJ) -o tb \
	  -CFLAGS "-O2 -I$(abspath .) -I$(abspath $(MODEL_DIR)) -I$(abspath $(HOST_LIB_DIR))" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  tb_harness.sv $(abspath $(RTL_FILES)) $(abspath $(TB_SOURCES)) > $(OBJ)/build.log 2>&1 \
	  || { tail -n 40 $(OBJ)/build.log; exit 1; }

# SELF-TEST OF THE MODELS AND CHECKERS
$(BUILD)/selftest: selftest.cpp $(COMMON_SOURCES) $(HEADERS) $(MODEL_LIB)
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) selftest.cpp $(COMMON_SOURCES) $(MODEL_LIB) -o $@

$(BUILD)/pan.seq: $(BUILD)/selftest
	$(BUILD)/selftest --write-seq $@ 2 1 64 24 8

# CI SCENARIOS
test: $(TB) $(BUILD)/pan.seq
	@./run_scenarios.sh $(TB) $(BUILD)/runs $(JOBS) $(CI_CASES)

# Every check fails on a broken input: SDRAM rules, framing, the vector and
# trace checkers in isolation, then the top level against a corrupted expected
# word, read data that miss the capture edge and a wrong trigger entry
selftest: $(BUILD)/selftest $(TB)
	$(BUILD)/selftest
	@mkdir -p $(BUILD)/runs
	@$(TB) $(CASES)/tb_reduced_full_lines.txt $(TB_FLAGS) --corrupt-first-exact > $(BUILD)/runs/corrupt.log 2>&1; \
	if grep -q "self-test: corrupted .*, caught" $(BUILD)/runs/corrupt.log; then \
	  echo "ok   top level: a corrupted expected word fails tb_reduced_full_lines"; \
	else \
	  echo "FAIL top level: corrupted expected word not caught"; grep "self-test" $(BUILD)/runs/corrupt.log; exit 1; \
	fi
	@$(TB) $(CASES)/tb_reset_core_midtraffic.txt $(TB_FLAGS) --corrupt-recovery > $(BUILD)/runs/corrupt_recovery.log 2>&1; \
	if grep -q "^FAIL tb_reset_core_midtraffic (1 errors)" $(BUILD)/runs/corrupt_recovery.log \
	  && grep -q "recovery: source field .* the third after soft reset core .* header" $(BUILD)/runs/corrupt_recovery.log; then \
	  echo "ok   top level: a recovered field with VALID cleared fails the recovery check of tb_reset_core_midtraffic"; \
	else \
	  echo "FAIL top level: a recovered field with VALID cleared was not caught"; grep "recovery" $(BUILD)/runs/corrupt_recovery.log; exit 1; \
	fi
	@sed 's/^sdram_board_delay .*/sdram_board_delay 2.0/' $(CASES)/tb_sdram_read_early.txt > $(BUILD)/runs/tb_sdram_read_outside.txt
	@$(TB) $(BUILD)/runs/tb_sdram_read_outside.txt $(TB_FLAGS) > $(BUILD)/runs/read_outside.log 2>&1; \
	if grep -q "^FAIL tb_sdram_read_outside (" $(BUILD)/runs/read_outside.log && grep -q "vector check:" $(BUILD)/runs/read_outside.log; then \
	  echo "ok   top level: a read round trip of 2.0 ns, outside the capture window, fails tb_sdram_read_early"; \
	else \
	  echo "FAIL top level: a read round trip of 2.0 ns was not caught"; tail -n 3 $(BUILD)/runs/read_outside.log; exit 1; \
	fi
	@sed 's/^usb_input_delay .*/usb_input_delay 300/' $(CASES)/tb_usb_input_delay_long.txt > $(BUILD)/runs/tb_usb_input_delay_outside.txt
	@$(TB) $(BUILD)/runs/tb_usb_input_delay_outside.txt $(TB_FLAGS) > $(BUILD)/runs/usb_input_outside.log 2>&1; \
	if grep -q "^FAIL tb_usb_input_delay_outside (" $(BUILD)/runs/usb_input_outside.log && grep -q "USB FIFO:\|framing:\|response tag" $(BUILD)/runs/usb_input_outside.log; then \
	  echo "ok   top level: USB input delay cells at 300% (9.5 ns), past the capture edge, fail tb_usb_input_delay_long"; \
	else \
	  echo "FAIL top level: USB input delay cells at 300% were not caught"; tail -n 3 $(BUILD)/runs/usb_input_outside.log; exit 1; \
	fi
	@sed '0,/^trace_expect trigger 0$$/s//trace_expect trigger 1/' $(CASES)/tb_trace_model_immediate.txt > $(BUILD)/runs/tb_trace_wrong_trigger.txt
	@$(TB) $(BUILD)/runs/tb_trace_wrong_trigger.txt $(TB_FLAGS) > $(BUILD)/runs/trace_wrong_trigger.log 2>&1; \
	if grep -q "^FAIL tb_trace_wrong_trigger (1 errors)" $(BUILD)/runs/trace_wrong_trigger.log && grep -q "trace_expect trigger 1 failed" $(BUILD)/runs/trace_wrong_trigger.log; then \
	  echo "ok   top level: a wrong expected trigger entry fails tb_trace_model_immediate"; \
	else \
	  echo "FAIL top level: a wrong expected trigger entry was not caught"; tail -n 3 $(BUILD)/runs/trace_wrong_trigger.log; exit 1; \
	fi
	@$(MAKE) --no-print-directory DEFINES=ME_KNOB_RESET_FIELD_INVALID tb > $(BUILD)/runs/knob_reset_build.log 2>&1 \
	  || { echo "FAIL top level: the ME_KNOB_RESET_FIELD_INVALID variant did not build"; tail -n 5 $(BUILD)/runs/knob_reset_build.log; exit 1; }
	@$(OBJ)_ME_KNOB_RESET_FIELD_INVALID/tb $(CASES)/tb_clock_loss_vblank.txt $(TB_FLAGS) > $(BUILD)/runs/knob_reset.log 2>&1; \
	if grep -q "^FAIL tb_clock_loss_vblank (" $(BUILD)/runs/knob_reset.log && grep -q "vector check:" $(BUILD)/runs/knob_reset.log; then \
	  echo "ok   top level: invalid rows after a reset (ME_KNOB_RESET_FIELD_INVALID) fail tb_clock_loss_vblank"; \
	else \
	  echo "FAIL top level: ME_KNOB_RESET_FIELD_INVALID passed tb_clock_loss_vblank"; tail -n 3 $(BUILD)/runs/knob_reset.log; exit 1; \
	fi
	@$(MAKE) --no-print-directory DEFINES=ME_KNOB_CORRUPT_VECTOR tb > $(BUILD)/runs/knob_corrupt_build.log 2>&1 \
	  || { echo "FAIL top level: the ME_KNOB_CORRUPT_VECTOR variant did not build"; tail -n 5 $(BUILD)/runs/knob_corrupt_build.log; exit 1; }
	@$(OBJ)_ME_KNOB_CORRUPT_VECTOR/tb $(CASES)/tb_reduced_full_lines.txt $(TB_FLAGS) > $(BUILD)/runs/knob_corrupt.log 2>&1; \
	if grep -q "^FAIL tb_reduced_full_lines (" $(BUILD)/runs/knob_corrupt.log && grep -q "row 1: word 3 (block 2) got" $(BUILD)/runs/knob_corrupt.log \
	  && ! grep -E "row [02-9][0-9]*: word|row 1: word [0-24-9]" $(BUILD)/runs/knob_corrupt.log | grep -q "got"; then \
	  echo "ok   top level: bit 0 of block 2 in block row 1 flipped as sent (ME_KNOB_CORRUPT_VECTOR) fails tb_reduced_full_lines there only"; \
	else \
	  echo "FAIL top level: ME_KNOB_CORRUPT_VECTOR did not fail tb_reduced_full_lines at row 1 block 2 alone"; tail -n 3 $(BUILD)/runs/knob_corrupt.log; exit 1; \
	fi
	@sed 's/^burst sdram 16$$/wait_us 20\nburst sdram 16 may_miss/' $(CASES)/tb_reset_sdram_midtraffic.txt > $(BUILD)/runs/tb_burst_late.txt
	@$(TB) $(BUILD)/runs/tb_burst_late.txt $(TB_FLAGS) > $(BUILD)/runs/burst_late.log 2>&1; \
	if grep -q "^FAIL tb_burst_late (1 errors)" $(BUILD)/runs/burst_late.log && grep -q "never met the reset they were meant to cross$$" $(BUILD)/runs/burst_late.log; then \
	  echo "ok   top level: a burst queued 20 us after the SDRAM reset fails tb_reset_sdram_midtraffic, also with may_miss"; \
	else \
	  echo "FAIL top level: a burst queued after its reset was excused by may_miss"; tail -n 3 $(BUILD)/runs/burst_late.log; exit 1; \
	fi
	@sed 's/^power_up$$/model_search_lines 7\npower_up/' $(CASES)/wide_pan.txt > $(BUILD)/runs/wide_pan_model7.txt
	@$(TB) $(BUILD)/runs/wide_pan_model7.txt $(TB_FLAGS) > $(BUILD)/runs/wide_pan_model7.log 2>&1; \
	if grep -q "^FAIL wide_pan_model7 (" $(BUILD)/runs/wide_pan_model7.log && grep -q "vector check:" $(BUILD)/runs/wide_pan_model7.log; then \
	  echo "ok   top level: wide_pan fails against a model held at V = 7"; \
	else \
	  echo "FAIL top level: wide_pan passes against a model held at V = 7, so it never leaves the old range"; \
	  tail -n 3 $(BUILD)/runs/wide_pan_model7.log; exit 1; \
	fi
	@$(MAKE) --no-print-directory cut-selftest

# Each scene-cut check against a corrupted verdict word or a wrong expectation
cut-selftest: $(TB)
	@./cut_selftest.sh $(TB) $(CASES) $(BUILD)/runs-cut-self $(JOBS)

# CO-SIMULATION
# The host programs link the testbench objects and the Verilated model of the
# tb build, so the RTL is compiled once for both.
COSIM_TB_OBJECTS = $(addprefix $(OBJ)/,$(patsubst %.cpp,%.o,testbench.cpp $(COMMON_SOURCES))) \
  $(OBJ)/Vtb_harness__ALL.a $(OBJ)/verilated.o $(OBJ)/verilated_threads.o $(OBJ)/verilated_timing.o
COSIM_LIBS := -pthread -latomic
MECTL_DIR := $(ROOT)/sw/mectl
MECTL_SOURCE := $(MECTL_DIR)/mectl.cpp
HOST_LIB_SOURCES := $(filter-out %/me_ftdi.cpp,$(wildcard $(HOST_LIB_DIR)/*.cpp))
HOST_LIB_HEADERS := $(wildcard $(HOST_LIB_DIR)/*.h) $(wildcard $(MECTL_DIR)/*.h)

$(BUILD)/cosim-selftest: cosim_selftest.cpp cosim_transport.cpp $(HEADERS) $(TB) $(MODEL_LIB)
	$(CXX) $(CXXFLAGS) cosim_selftest.cpp cosim_transport.cpp $(COSIM_TB_OBJECTS) $(MODEL_LIB) $(COSIM_LIBS) -o $@

# A DEFINES variant keeps its program beside its Verilated model
COSIM_PROGRAM := $(if $(DEFINES),$(OBJ)/mectl-cosim,$(BUILD)/mectl-cosim)

$(COSIM_PROGRAM): mectl_cosim.cpp cosim_transport.cpp $(HEADERS) $(HOST_LIB_HEADERS) $(wildcard $(MECTL_SOURCE)) $(HOST_LIB_SOURCES) $(TB) $(MODEL_LIB)
	$(CXX) $(CXXFLAGS) -I$(MECTL_DIR) mectl_cosim.cpp cosim_transport.cpp $(MECTL_SOURCE) $(HOST_LIB_SOURCES) \
	  $(COSIM_TB_OBJECTS) $(MODEL_LIB) $(COSIM_LIBS) -o $@

cosim:
	@test -f $(MECTL_SOURCE) || { echo "cosim: $(MECTL_SOURCE) is missing, so mectl-cosim cannot be built"; exit 1; }
	@$(MAKE) --no-print-directory $(COSIM_PROGRAM)

# The transport against the testbench, then five bad inputs, each of which
# must fail the run: a flipped bit in the ID response, a wrong expected ID, a
# corrupted expected vector word, a host request recorded with the wrong tag
# and a raster applied by the host program that the checker does not model.
# Then the SDRAM phase window at its ends and one step past them, and the
# same test on a window moved one step, which must fail.
cosim-test: $(BUILD)/cosim-selftest
	@mkdir -p $(BUILD)/runs
	@$(BUILD)/cosim-selftest $(CASES)/cosim_selftest.txt $(TB_FLAGS) > $(BUILD)/runs/cosim_selftest.log 2>&1; status=$$?; \
	grep -E "^(ok|FAIL|PASS|speed)" $(BUILD)/runs/cosim_selftest.log; \
	if [ $$status -eq 0 ] && grep -q "^PASS cosim self-test (0 own checks failed, testbench passed)" $(BUILD)/runs/cosim_selftest.log \
	  && grep -q "^PASS cosim_selftest$$" $(BUILD)/runs/cosim_selftest.log; then \
	  echo "ok   cosim self-test passes through the transport with the testbench's checks"; \
	else \
	  echo "FAIL cosim self-test (exit $$status), log in $(BUILD)/runs/cosim_selftest.log"; exit 1; \
	fi
	@$(BUILD)/cosim-selftest $(CASES)/cosim_selftest.txt $(TB_FLAGS) --corrupt-byte 4 > $(BUILD)/runs/cosim_corrupt_byte.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL ID read: status 0, data 0x4D450003" $(BUILD)/runs/cosim_corrupt_byte.log; then \
	  echo "ok   a flipped bit 0 in device byte 4 (ID bits 7:0) fails the ID check"; \
	else \
	  echo "FAIL a flipped bit in device byte 4 was not caught (exit $$status)"; exit 1; \
	fi
	@$(BUILD)/cosim-selftest $(CASES)/cosim_selftest.txt $(TB_FLAGS) --expect-id 0x4D450001 > $(BUILD)/runs/cosim_wrong_id.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL ID read: status 0, data 0x4D450002, expected status 0 and 0x4D450001" $(BUILD)/runs/cosim_wrong_id.log; then \
	  echo "ok   a wrong expected ID fails the ID check"; \
	else \
	  echo "FAIL a wrong expected ID was not caught (exit $$status)"; exit 1; \
	fi
	@$(BUILD)/cosim-selftest $(CASES)/cosim_selftest.txt $(TB_FLAGS) --corrupt-first-exact > $(BUILD)/runs/cosim_corrupt_expected.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "self-test: corrupted .*, caught" $(BUILD)/runs/cosim_corrupt_expected.log \
	  && grep -q "^FAIL cosim self-test (0 own checks failed, testbench failed)" $(BUILD)/runs/cosim_corrupt_expected.log; then \
	  echo "ok   a corrupted expected vector word fails the testbench verdict of the host session"; \
	else \
	  echo "FAIL a corrupted expected vector word did not fail the host session (exit $$status)"; exit 1; \
	fi
	@$(BUILD)/cosim-selftest $(CASES)/cosim_selftest.txt $(TB_FLAGS) --corrupt-host-tag 0 > $(BUILD)/runs/cosim_host_tag.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "response tag 1 where the request host at 0x00000000 had tag 2" $(BUILD)/runs/cosim_host_tag.log \
	  && grep -q "^FAIL cosim self-test (0 own checks failed, testbench failed)" $(BUILD)/runs/cosim_host_tag.log; then \
	  echo "ok   a host request recorded with the wrong tag fails the testbench's response check"; \
	else \
	  echo "FAIL a host request recorded with the wrong tag was not caught (exit $$status)"; exit 1; \
	fi
	@$(BUILD)/cosim-selftest $(CASES)/cosim_selftest.txt $(TB_FLAGS) --raster-lines 20 > $(BUILD)/runs/cosim_raster.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "the host program applied a raster other than the scenario's reference 'r64'" $(BUILD)/runs/cosim_raster.log; then \
	  echo "ok   a raster applied by the host program other than the scenario's fails the testbench"; \
	else \
	  echo "FAIL a raster applied by the host program other than the scenario's was not caught (exit $$status)"; exit 1; \
	fi
	@$(BUILD)/cosim-selftest $(CASES)/cosim_phase.txt $(TB_FLAGS) --phase-edges > $(BUILD)/runs/cosim_phase.log 2>&1; status=$$?; \
	grep -E "^(ok|FAIL) +SDRAM_PHASE" $(BUILD)/runs/cosim_phase.log; \
	if [ $$status -eq 0 ] && grep -q "^PASS cosim self-test (0 own checks failed, testbench passed)" $(BUILD)/runs/cosim_phase.log; then \
	  echo "ok   the SDRAM phase window of sdram_window holds at both ends against the SDRAM model"; \
	else \
	  echo "FAIL the SDRAM phase window does not match the SDRAM model (exit $$status), log in $(BUILD)/runs/cosim_phase.log"; exit 1; \
	fi
	@$(BUILD)/cosim-selftest $(CASES)/cosim_phase.txt $(TB_FLAGS) --phase-edges --window-offset 1 > $(BUILD)/runs/cosim_phase_moved.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL SDRAM_PHASE -9 (one step below, command setup)" $(BUILD)/runs/cosim_phase_moved.log \
	  && grep -q "^FAIL SDRAM_PHASE +17 (high end)" $(BUILD)/runs/cosim_phase_moved.log; then \
	  echo "ok   a window moved one step later fails at both ends"; \
	else \
	  echo "FAIL a window moved one step later was not caught (exit $$status)"; exit 1; \
	fi

# RELEASE 1.0 SEARCH RANGE (V = 7, M = 32)
# The model takes V from the build. The last check runs tb_edge_rows_down on
# this build, where the vectors stop at vy = 28, and needs exactly its four
# expect_vy errors with the vectors themselves equal, which shows that the
# reach check fails when the limits are never reached.
V7_CASES := tb_basic_power_up tb_reduced_full_lines tb_edges_zoom wide_old_limit tb_clock_loss_vblank \
  tb_reset_core_midtraffic tb_reset_sdram_midtraffic

v7:
	@$(MAKE) --no-print-directory V7=1 tb
	@./run_scenarios.sh $(OBJ)_v7/tb $(BUILD)/runs-v7 $(JOBS) $(addprefix $(CASES)/,$(addsuffix .txt,$(V7_CASES)))
	@$(OBJ)_v7/tb $(CASES)/tb_edge_rows_down.txt $(TB_FLAGS) > $(BUILD)/runs-v7/tb_edge_rows_down.log 2>&1; \
	log=$(BUILD)/runs-v7/tb_edge_rows_down.log; \
	if grep -q "^FAIL tb_edge_rows_down (4 errors)" $$log && [ $$(grep -c "never reached in a parity" $$log) -eq 4 ] \
	  && grep -q "model search range V = 7 from the RTL build" $$log && ! grep -q "vector check:" $$log; then \
	  echo "ok   tb_edge_rows_down fails its reach check at V = 7 with every vector equal"; \
	else \
	  echo "FAIL tb_edge_rows_down at V = 7 did not fail on its reach check alone"; tail -n 6 $$log; exit 1; \
	fi

# WATCHDOG
# Each stall knob builds its own variant and runs its scenario, which expects
# the watchdog to give one field up. The first scenario must also fail on a
# build whose watchdog never fires.
WATCHDOG_RUNS := ME_KNOB_WITHHOLD_COMMIT:watchdog_withhold_commit ME_KNOB_DROP_DONE:watchdog_drop_done \
  ME_KNOB_WITHHOLD_COMMIT:watchdog_cut ME_KNOB_DROP_DONE:watchdog_drop_done_short_field \
  ME_KNOB_DROP_DONE:watchdog_stale_bound

watchdog:
	@mkdir -p $(BUILD)/runs-watchdog; failed=0; \
	for entry in $(WATCHDOG_RUNS) ME_KNOB_WITHHOLD_COMMIT+ME_KNOB_NO_WATCHDOG:watchdog_withhold_commit:fails; do \
	  IFS=: read -r knob scenario expect <<< "$$entry"; \
	  variant=$$(echo $$knob | tr + _); \
	  if ! $(MAKE) --no-print-directory DEFINES=$$knob tb > $(BUILD)/runs-watchdog/$$variant.build.log 2>&1; then \
	    echo "FAIL $$knob: variant did not build"; failed=1; continue; \
	  fi; \
	  log=$(BUILD)/runs-watchdog/$$variant.$$scenario.log; \
	  $(OBJ)_$$variant/tb $(CASES)/$$scenario.txt $(TB_FLAGS) > $$log 2>&1; \
	  if [ "$$expect" = fails ]; then \
	    if grep -q "^FAIL $$scenario (" $$log && grep -q "the watchdog fired 0 times" $$log; then \
	      echo "ok   $$scenario fails on the $$knob build"; \
	    else echo "FAIL $$scenario did not fail on the $$knob build"; tail -n 5 $$log; failed=1; fi; \
	  elif grep -q "^PASS $$scenario$$" $$log; then \
	    echo "ok   $$scenario on the $$knob build"; \
	  else echo "FAIL $$scenario on the $$knob build"; tail -n 8 $$log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# The withheld commit on a 1080i field, outside CI: the field must be given
# up, its verdict out before field n+2 starts and full vectors back on n+3.
watchdog-full:
	@mkdir -p $(BUILD)/runs-watchdog
	$(MAKE) --no-print-directory DEFINES=ME_KNOB_WITHHOLD_COMMIT tb > $(BUILD)/runs-watchdog/full.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/runs-watchdog/full.build.log; exit 1; }
	set -o pipefail; $(OBJ)_ME_KNOB_WITHHOLD_COMMIT/tb $(CASES)/watchdog_full1080i.txt $(TB_FLAGS) \
	  | tee $(BUILD)/runs-watchdog/watchdog_full1080i.log
	grep -q "^PASS watchdog_full1080i$$" $(BUILD)/runs-watchdog/watchdog_full1080i.log

# BROKEN VARIANTS (outside CI)
# Each knob builds the design with one ordering rule broken and runs the
# scenario that should catch it. A knob marked finding is known to pass its
# scenario (see Known weaknesses in the README) and must go on passing until
# the list is changed. KNOB+STALL builds a knob together with the stall knob
# that its scenario needs.
KNOBS := ME_KNOB_RESET_FIELD_INVALID:tb_clock_loss_vblank \
  ME_KNOB_RESET_FIELD_INVALID:tb_reset_sdram_midtraffic:finding \
  ME_KNOB_NO_COMMAND_TAG:tb_ordering_core_reset_stale_done:finding \
  ME_KNOB_NO_FLUSH_COMMAND:tb_ordering_core_reset_flush:finding \
  ME_KNOB_NO_DONE_WAIT:tb_ordering_core_reset_stale_done \
  ME_KNOB_NO_LOWEST_HOLD:tb_ordering_core_reset_stale_done:finding \
  ME_KNOB_NO_WRITTEN_HOLD:tb_ordering_core_reset_stale_done:finding \
  ME_KNOB_NO_RING_GUARD:tb_ordering_vector_ring_full:finding \
  ME_KNOB_LATE_COMMIT_CLEAR:tb_ordering_sdram_reset_mid_field \
  ME_KNOB_NO_FOLLOW_COMMITS:tb_ordering_broken_rows:finding \
  ME_KNOB_EARLY_RELEASE:tb_ordering_broken_rows \
  ME_FAULT_EHXPLLL_DIRECTION:tb_sdram_phase_step \
  ME_KNOB_KEEP_UNKNOWN_GENERATION:tb_reset_core_field_start \
  ME_KNOB_NO_ORPHAN_BREAK:tb_soak_51427 \
  ME_KNOB_NO_ORPHAN_BREAK:tb_soak_56561 \
  ME_KNOB_RESET_ROWS_UNBROKEN:tb_sdram_reset_broken_rows \
  ME_KNOB_NO_WRITER_LOST_CLOSE:tb_soak_55243 \
  ME_KNOB_NO_WRITER_LOST_CLOSE:tb_soak_56561 \
  ME_KNOB_NO_WRITER_LOST_CLOSE:tb_soak_57410 \
  ME_KNOB_KEEP_OLDEST_START:tb_soak_55362 \
  ME_KNOB_KEEP_OLDEST_START:tb_soak_90339 \
  ME_KNOB_NO_KEPT_FLAGS:tb_soak_80151 \
  ME_KNOB_NO_KEPT_FLAGS:tb_soak_80236 \
  ME_KNOB_DROP_DONE+ME_KNOB_STALE_BOUND:watchdog_stale_bound \
  ME_KNOB_NO_SCENE_MARK:tb_cut_late_start \
  ME_KNOB_NO_SCENE_MARK:tb_cut_parity1 \
  ME_KNOB_SCENE_TEMPORAL:tb_cut_busier \
  ME_KNOB_SCENE_TEMPORAL:tb_cut_parity0:finding \
  ME_KNOB_FREEZE_KEEPS_REFERENCES:tb_freeze_resume

knobs:
	@mkdir -p $(BUILD)/runs; caught=0; known=0; missed=0; \
	for entry in $(KNOBS); do \
	  IFS=: read -r knob scenario expect <<< "$$entry"; \
	  variant=$$(echo $$knob | tr + _); unknown=""; \
	  for part in $${knob//+/ }; do grep -rq "$$part" $(ROOT)/rtl $(ROOT)/sim/prims || unknown=$$part; done; \
	  if [ -n "$$unknown" ]; then \
	    echo "FAIL $$unknown: the RTL has no such knob"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if ! $(MAKE) --no-print-directory DEFINES=$$knob tb > $(BUILD)/runs/knob_$$variant.build.log 2>&1; then \
	    echo "FAIL $$knob: variant did not build"; missed=$$((missed + 1)); continue; \
	  fi; \
	  log=$(BUILD)/runs/knob_$$variant.$$scenario.log; \
	  $(OBJ)_$$variant/tb $(CASES)/$$scenario.txt $(TB_FLAGS) > $$log 2>&1; \
	  if grep -q "^FAIL $$scenario (" $$log; then \
	    if [ "$$expect" = finding ]; then echo "FAIL $$knob now fails $$scenario, update the list"; missed=$$((missed + 1)); \
	    else echo "ok   $$knob fails $$scenario"; caught=$$((caught + 1)); fi; \
	  elif grep -q "^PASS $$scenario$$" $$log; then \
	    if [ "$$expect" = finding ]; then echo "FINDING $$knob passes $$scenario"; known=$$((known + 1)); \
	    else echo "MISS $$knob passes $$scenario"; missed=$$((missed + 1)); fi; \
	  else \
	    echo "FAIL $$knob: $$scenario gave no verdict"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught caught, $$known findings, $$missed missed"; [ $$missed -eq 0 ]

# FULL-SIZE RUNS (outside CI)
# The pan of release 1.0, then the edge sequence of the model's generator,
# whose first and last block rows reach vy = +32 and -32. FULL_CASES picks one.
FULL_CASES := tb_full1080i tb_full1080i_edges

$(BUILD)/edge.seq: $(CASES)/seq_edge.txt $(MODEL_LIB)
	$(MAKE) -C $(MODEL_DIR) BUILD=$(abspath $(dir $(MODEL_LIB))) SEQ=$(abspath $(BUILD)) $(abspath $(BUILD))/edge.seq

full: $(TB) $(if $(filter tb_full1080i_edges,$(FULL_CASES)),$(BUILD)/edge.seq)
	@mkdir -p $(BUILD)/runs; failed=0; \
	for name in $(FULL_CASES); do \
	  set -o pipefail; $(TB) $(CASES)/$$name.txt $(TB_FLAGS) --report $(BUILD)/runs/$$name.report --verbose \
	    | tee $(BUILD)/runs/$$name.log || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Scene cuts on 1080i, outside CI: a cut at each parity, field n+1 single
# against field n alone, bit-exact with the model, with the latency to field
# n+2 timed at the port as in the full runs above
FULL_CUT_CASES := tb_full1080i_cut

full-cut: $(TB)
	@mkdir -p $(BUILD)/runs; failed=0; count=0; \
	for name in $(FULL_CUT_CASES); do \
	  count=$$((count + 1)); \
	  set -o pipefail; $(TB) $(CASES)/$$name.txt $(TB_FLAGS) --report $(BUILD)/runs/$$name.report --verbose \
	    | tee $(BUILD)/runs/$$name.log || failed=$$((failed + 1)); \
	done; \
	echo "$$((count - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
