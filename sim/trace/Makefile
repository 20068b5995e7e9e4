BUILD ?= ../../build/trace
RTL := ../../rtl
TRACE_RTL ?= $(RTL)/trace/me_trace.v
JOBS ?= 3
CXXOPT ?= -O2

VERILATOR ?= verilator
CELLS := $(RTL)/cells/asic/me_clock_gate.v $(RTL)/cells/asic/me_sram_2p.v
PULSE_RTL := $(RTL)/lib/me_pulse_sync.v $(RTL)/lib/me_sync.v

.PHONY: all test selftest coverage clean

all: $(BUILD)/obj/tb_trace

# A bench that does not build is removed, so its cases fail rather than run stale.
$(BUILD)/obj/tb_trace: tb_trace.cpp $(TRACE_RTL) $(CELLS)
	mkdir -p $(BUILD)/obj
	$(VERILATOR) --cc --exe --build -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module me_trace $(abspath $(TRACE_RTL) $(CELLS)) \
	  -CFLAGS "-std=c++17 $(CXXOPT)" --MAKEFLAGS "OPT_FAST=$(CXXOPT) OPT_GLOBAL=$(CXXOPT)" --Mdir $(abspath $(BUILD))/obj -o tb_trace $(abspath tb_trace.cpp)

# Cases listed in the known misses must fail and every other must pass.
test:
	@$(MAKE) --no-print-directory $(BUILD)/obj/tb_trace || rm -f $(BUILD)/obj/tb_trace
	../../tools/expect_misses.sh trace $(CURDIR)/run.sh $(abspath $(BUILD)) $(abspath $(RTL))

# Every planted fault must make the bench fail
selftest:
	./selftest.sh $(abspath $(BUILD))/selftest $(abspath $(RTL)) $(abspath ../../tests/cases/trace_selftest.txt)

# Line coverage of me_trace from this bench (outside CI)
coverage:
	./coverage.sh $(abspath $(BUILD))/coverage $(abspath $(RTL))

clean:
	rm -rf $(BUILD)
