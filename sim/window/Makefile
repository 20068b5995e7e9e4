BUILD := ../../build/window
DUT_DIR ?= ../../rtl/fieldmem
RTL := ../../rtl
JOBS ?= 3

VERILATOR ?= verilator
SOURCES := tb_window_top.v tb_window.cpp sdram_model.cpp
HEADERS := checks.h pattern.h sdram_model.h
DUT_FILES := $(wildcard $(DUT_DIR)/*.v $(RTL)/lib/*.v $(RTL)/cells/asic/*.v)

# Verilator builds one model per window depth
# The M = 23 model is below the depth the RTL accepts, so it is built
# without the depth check to show the deadlock of the ordering note.
define model
$(BUILD)/m$(1)/tb_window: $(SOURCES) $(HEADERS) $(DUT_FILES)
	mkdir -p $(BUILD)/m$(1)
	$(VERILATOR) --cc --exe --build -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_window_top -GV=$(2) -GM=$(1) $(3) \
	  -y $(DUT_DIR) -y $(RTL)/lib -y $(RTL)/cells/asic \
	  -CFLAGS "-std=c++17 -O2 -DWINDOW_V=$(2) -DWINDOW_M=$(1) -I$(CURDIR)" \
	  --Mdir $(BUILD)/m$(1) -o tb_window $(SOURCES)
endef

$(eval $(call model,32,7))
$(eval $(call model,34,8))
$(eval $(call model,23,7,+define+ME_KNOB_NO_DEPTH_CHECK))

MODELS := $(BUILD)/m32/tb_window $(BUILD)/m34/tb_window $(BUILD)/m23/tb_window

.PHONY: all test selftest knobs clean

all: $(MODELS)

# A model that does not build is removed, so its cases fail rather than run stale.
# Cases listed in the known misses must fail and every other must pass.
test:
	@for model in $(MODELS); do $(MAKE) --no-print-directory $$model || rm -f $$model; done
	../../tools/expect_misses.sh window bash -c '$(CURDIR)/run_cases.sh $(abspath $(BUILD)) \
	  $(abspath ../../tests/cases/window_cases.txt); $(CURDIR)/window_depth.sh'

# Every check must fail on its planted fault
selftest:
	@for model in $(MODELS); do $(MAKE) --no-print-directory $$model || rm -f $$model; done
	./selftest.sh $(BUILD) ../../tests/cases/window_selftest.txt

# Every knob that breaks an ordering rule must make its case fail (outside CI)
knobs:
	./run_knobs.sh $(abspath $(BUILD))/knobs ../../tests/cases/window_knobs.txt ../../tests/cases/window_cases.txt

clean:
	rm -rf $(BUILD)
