ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/core
MODEL := $(ROOT)/build/model/libme_model.a
RTL   := $(sort $(wildcard $(ROOT)/rtl/core/*.v)) $(ROOT)/rtl/cells/asic/me_sram_2p.v \
         $(ROOT)/rtl/cells/asic/me_mult.v $(ROOT)/rtl/cells/fpga/me_clock_gate.v

JOBS ?= 3
# The bench sends field starts at its own pace, not a raster's, so the
# progress watchdog is built out here and tested at the top level.
VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -O3 --top-module me_core -Wno-fatal --x-assign unique --x-initial unique \
  +define+ME_KNOB_NO_WATCHDOG

.PHONY: all test fpga-views selftest knobs wide lint ooc units xcheck xcheck-selftest clean

all: $(BUILD)/m32/tb_core $(BUILD)/m34/tb_core

$(MODEL):
	$(MAKE) -C $(ROOT)/model all

# M = 32, V = 7 and the later M = 34, V = 8
$(BUILD)/m32/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GV=7 -GM=32 --Mdir $(BUILD)/m32 -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(RTL) > $(BUILD)/m32.log 2>&1 || { tail -30 $(BUILD)/m32.log; exit 1; }

$(BUILD)/m34/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GV=8 -GM=34 --Mdir $(BUILD)/m34 -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=8 -DCORE_M=34 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(RTL) > $(BUILD)/m34.log 2>&1 || { tail -30 $(BUILD)/m34.log; exit 1; }

test: lint all
	./run_tests.sh $(BUILD)

# The same harness on the FPGA views of the SRAM and multiplier cells with the primitive models
FPGA_RTL := $(sort $(wildcard $(ROOT)/rtl/core/*.v)) $(ROOT)/rtl/cells/fpga/me_sram_2p.v \
            $(ROOT)/rtl/cells/fpga/me_mult.v $(ROOT)/rtl/cells/fpga/me_clock_gate.v \
            $(ROOT)/sim/prims/DP16KD.v $(ROOT)/sim/prims/PDPW16KD.v $(ROOT)/sim/prims/MULT18X18D.v

$(BUILD)/fpga/tb_core: tb_core.cpp $(FPGA_RTL) $(MODEL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GV=7 -GM=32 --Mdir $(BUILD)/fpga -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(FPGA_RTL) > $(BUILD)/fpga.log 2>&1 || { tail -30 $(BUILD)/fpga.log; exit 1; }

fpga-views: $(BUILD)/fpga/tb_core
	./run_tests.sh $(BUILD) fpga

# Every check must fail on a broken input. The mutant holds the lowest-needed
# counters for too few cycles before the window command.
MUTANT_RTL := $(filter-out %/me_core.v,$(RTL)) $(BUILD)/mutant/me_core.v

selftest: all $(BUILD)/mutant/tb_core $(BUILD)/mutant-count/tb_core $(BUILD)/mutant-figure/tb_core \
          $(BUILD)/mutant-resend/tb_core $(BUILD)/mutant-base/tb_core
	./run_tests.sh $(BUILD) selftest

$(BUILD)/mutant/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)/mutant
	sed "s/hold  <= 4'd9;/hold  <= 4'd7;/" $(ROOT)/rtl/core/me_core.v > $(BUILD)/mutant/me_core.v
	! cmp -s $(ROOT)/rtl/core/me_core.v $(BUILD)/mutant/me_core.v
	verilator $(VERILATOR_FLAGS) -GV=7 -GM=32 --Mdir $(BUILD)/mutant -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(MUTANT_RTL) > $(BUILD)/mutant.log 2>&1 || { tail -30 $(BUILD)/mutant.log; exit 1; }

# The cut counter steps by two, and CUT_FIGURE reads the previous word
$(BUILD)/mutant-count/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)/mutant-count
	sed "s/scene_count <= scene_count + 16'd1;/scene_count <= scene_count + 16'd2;/" $(ROOT)/rtl/core/me_core.v > $(BUILD)/mutant-count/me_core.v
	! cmp -s $(ROOT)/rtl/core/me_core.v $(BUILD)/mutant-count/me_core.v
	verilator $(VERILATOR_FLAGS) -GV=7 -GM=32 --Mdir $(BUILD)/mutant-count -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(filter-out %/me_core.v,$(RTL)) $(BUILD)/mutant-count/me_core.v > $(BUILD)/mutant-count.log 2>&1 \
	  || { tail -30 $(BUILD)/mutant-count.log; exit 1; }

$(BUILD)/mutant-figure/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)/mutant-figure
	sed "s/assign cut_figure   = scene_word;/assign cut_figure   = scene_reported;/" $(ROOT)/rtl/core/me_core.v > $(BUILD)/mutant-figure/me_core.v
	! cmp -s $(ROOT)/rtl/core/me_core.v $(BUILD)/mutant-figure/me_core.v
	verilator $(VERILATOR_FLAGS) -GV=7 -GM=32 --Mdir $(BUILD)/mutant-figure -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(filter-out %/me_core.v,$(RTL)) $(BUILD)/mutant-figure/me_core.v > $(BUILD)/mutant-figure.log 2>&1 \
	  || { tail -30 $(BUILD)/mutant-figure.log; exit 1; }

# The base test is left out after a flagged field
$(BUILD)/mutant-base/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)/mutant-base
	sed "s/(!scene_carried\[30\] || scene_scaled > scene_base_limit)/1'b1/" $(ROOT)/rtl/core/me_core.v > $(BUILD)/mutant-base/me_core.v
	! cmp -s $(ROOT)/rtl/core/me_core.v $(BUILD)/mutant-base/me_core.v
	verilator $(VERILATOR_FLAGS) -GV=7 -GM=32 --Mdir $(BUILD)/mutant-base -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(filter-out %/me_core.v,$(RTL)) $(BUILD)/mutant-base/me_core.v > $(BUILD)/mutant-base.log 2>&1 \
	  || { tail -30 $(BUILD)/mutant-base.log; exit 1; }

# A verdict cut by an SDRAM reset is sent again as an invalid header and zero words
$(BUILD)/mutant-resend/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)/mutant-resend
	sed -e "s/wire \[31:0\] resent_word   = !in_verdict ? 32'd0 :/wire [31:0] resent_word   = 1'b1 ? 32'd0 :/" \
	  -e "s/wire \[31:0\] resent_header = in_verdict ? last_header :/wire [31:0] resent_header = 1'b0 ? last_header :/" \
	  $(ROOT)/rtl/core/me_core.v > $(BUILD)/mutant-resend/me_core.v
	! cmp -s $(ROOT)/rtl/core/me_core.v $(BUILD)/mutant-resend/me_core.v
	verilator $(VERILATOR_FLAGS) -GV=7 -GM=32 --Mdir $(BUILD)/mutant-resend -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(filter-out %/me_core.v,$(RTL)) $(BUILD)/mutant-resend/me_core.v > $(BUILD)/mutant-resend.log 2>&1 \
	  || { tail -30 $(BUILD)/mutant-resend.log; exit 1; }

# Builds with one ordering knob each, every one must fail its scenario (outside CI)
CORE_KNOBS := ME_KNOB_NO_DONE_WAIT ME_KNOB_NO_LOWEST_HOLD ME_KNOB_EARLY_RELEASE ME_KNOB_NO_COMMAND_TAG \
              ME_KNOB_NO_FLUSH_COMMAND ME_KNOB_NO_QUEUE_LOST ME_KNOB_NO_RESET_EVENT_DROP ME_KNOB_NO_SCENE_MARK \
              ME_KNOB_SCENE_TEMPORAL

knobs: $(foreach knob,$(CORE_KNOBS),$(BUILD)/knobs/$(knob)/tb_core)
	./run_tests.sh $(BUILD) knobs

$(BUILD)/knobs/%/tb_core: tb_core.cpp $(RTL) $(MODEL)
	mkdir -p $(BUILD)/knobs
	grep -rq "$*" $(ROOT)/rtl/core
	verilator $(VERILATOR_FLAGS) +define+$* -GV=7 -GM=32 --Mdir $(BUILD)/knobs/$* -o tb_core \
	  -CFLAGS "-O2 -std=c++17 -DCORE_V=7 -DCORE_M=32 -I$(ROOT)/model" -LDFLAGS "$(MODEL)" \
	  tb_core.cpp $(RTL) > $(BUILD)/knobs/$*.log 2>&1 || { tail -30 $(BUILD)/knobs/$*.log; exit 1; }

# Full-width rows for the block period (outside CI)
wide: all
	./run_tests.sh $(BUILD) wide

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module me_core $(RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  -GV=8 -GM=34 --top-module me_core $(RTL)

clean:
	rm -rf $(BUILD)/m32 $(BUILD)/m34

# Out-of-context synthesis and place and route of me_core alone (outside CI)
OOC := $(BUILD)/ooc
SEED ?= 1

ooc: $(OOC)/me_core.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 67 --placer static \
	  --pre-pack ooc_clocks.py --seed $(SEED) --threads 1 --json $(OOC)/me_core.json \
	  --report $(OOC)/report_seed$(SEED).json --log $(OOC)/pnr_seed$(SEED).log

$(OOC)/me_core.json: ooc_core.ys $(RTL)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log ooc_core.ys

# Four-state run from power-up, with the FPGA and the ASIC clock gate views
XRTL_FPGA := $(RTL)
XRTL_ASIC := $(filter-out %/fpga/me_clock_gate.v,$(RTL)) $(ROOT)/rtl/cells/asic/me_clock_gate.v

xcheck: tb_core_x.v $(RTL)
	mkdir -p $(BUILD)/x
	iverilog -g2005 -DDUMP='"$(BUILD)/x/fpga.txt"' -o $(BUILD)/x/fpga.vvp -s tb_core_x tb_core_x.v $(XRTL_FPGA)
	iverilog -g2005 -DDUMP='"$(BUILD)/x/asic.txt"' -o $(BUILD)/x/asic.vvp -s tb_core_x tb_core_x.v $(XRTL_ASIC)
	vvp -n $(BUILD)/x/fpga.vvp | tee $(BUILD)/x/fpga.log | tail -n 2
	vvp -n $(BUILD)/x/asic.vvp | tee $(BUILD)/x/asic.log | tail -n 2
	grep -q "PASS xcheck" $(BUILD)/x/fpga.log
	grep -q "PASS xcheck" $(BUILD)/x/asic.log
	cmp $(BUILD)/x/fpga.txt $(BUILD)/x/asic.txt
	@echo "xcheck: both gate views agree"

# Line RAMs never written must give unknown words and fail the check, and so
# must a core without the watchdog, whose field 3 then gives no packets
xcheck-selftest: tb_core_x.v $(RTL)
	mkdir -p $(BUILD)/x
	iverilog -g2005 -DSKIP_LINES -DDUMP='"$(BUILD)/x/broken.txt"' -o $(BUILD)/x/broken.vvp -s tb_core_x tb_core_x.v $(XRTL_FPGA)
	! vvp -n $(BUILD)/x/broken.vvp | tee $(BUILD)/x/broken.log | grep -q "PASS xcheck"
	grep -m1 "unknown" $(BUILD)/x/broken.log
	iverilog -g2005 -DME_KNOB_NO_WATCHDOG -DDUMP='"$(BUILD)/x/nowatchdog.txt"' -o $(BUILD)/x/nowatchdog.vvp -s tb_core_x tb_core_x.v $(XRTL_FPGA)
	! vvp -n $(BUILD)/x/nowatchdog.vvp | tee $(BUILD)/x/nowatchdog.log | grep -q "PASS xcheck"
	grep -m1 "expected 12, 3 and 1" $(BUILD)/x/nowatchdog.log
	@echo "xcheck-selftest: the check failed on both broken inputs"

# Resources by unit, hierarchy kept (outside CI)
units: ooc_units.ys $(RTL)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/units.log ooc_units.ys
