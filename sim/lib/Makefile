# Unit benches of the crossing cells (Icarus)

ROOT     := ../..
BUILD    := $(ROOT)/build/lib
LIB      := $(ROOT)/rtl/lib
IVERILOG := iverilog -g2005 -Wall -Wno-timescale -s tb_async_fifo

# Storage views: parameters and sources
VIEW_lut    := -Ptb_async_fifo.DISTRIBUTED=1
VIEW_asic   := -Ptb_async_fifo.DISTRIBUTED=0
VIEW_fpga   := -Ptb_async_fifo.DISTRIBUTED=0 -Ptb_async_fifo.WIDTH=36 -Ptb_async_fifo.ADDR=10
VIEW_fpga18 := -Ptb_async_fifo.DISTRIBUTED=0 -Ptb_async_fifo.WIDTH=18
SRC_lut     :=
SRC_asic    := $(ROOT)/rtl/cells/asic/me_sram_2p.v
SRC_fpga    := $(ROOT)/rtl/cells/fpga/me_sram_2p.v $(ROOT)/sim/prims/PDPW16KD.v $(ROOT)/sim/prims/DP16KD.v
SRC_fpga18  := $(SRC_fpga)

# RAM output register setting
REG_noreg  := -Ptb_async_fifo.OUTREG=0
REG_outreg := -Ptb_async_fifo.OUTREG=1

# Clock ratios, write and read period in ps
RATIO_wfast := -Ptb_async_fifo.WPERIOD_PS=2900 -Ptb_async_fifo.RPERIOD_PS=7700
RATIO_rfast := -Ptb_async_fifo.WPERIOD_PS=7300 -Ptb_async_fifo.RPERIOD_PS=3100

VIEWS     := lut asic fpga fpga18
REGS      := noreg outreg
RATIOS    := wfast rfast
SCENARIOS := traffic wreset rreset breset

# A test is named by view, register setting, ratio and scenario
# (asic_outreg_rfast_wreset). Each configuration is built once.
CONFIGS := $(foreach v,$(VIEWS),$(foreach g,$(REGS),$(foreach r,$(RATIOS),$(v)_$(g)_$(r))))
TESTS   := $(foreach c,$(CONFIGS),$(foreach s,$(SCENARIOS),$(c)_$(s)))

.PHONY: test selftest sync sync-selftest clean

# RTL=folder builds from a copy of rtl/lib, as the self-test does.
RTL ?= $(LIB)

build = v=$$(echo $(1) | cut -d_ -f1); g=$$(echo $(1) | cut -d_ -f2); r=$$(echo $(1) | cut -d_ -f3); \
  case $$v in lut) p="$(VIEW_lut)"; s="$(SRC_lut)";; asic) p="$(VIEW_asic)"; s="$(SRC_asic)";; \
    fpga) p="$(VIEW_fpga)"; s="$(SRC_fpga)";; fpga18) p="$(VIEW_fpga18)"; s="$(SRC_fpga18)";; esac; \
  case $$g in noreg) p="$$p $(REG_noreg)";; outreg) p="$$p $(REG_outreg)";; esac; \
  case $$r in wfast) p="$$p $(RATIO_wfast)";; rfast) p="$$p $(RATIO_rfast)";; esac; \
  $(IVERILOG) $$p -o $(2) tb_async_fifo.v $(3)/me_async_fifo.v $(3)/me_sync.v $$s

# Builds four at a time, then runs four at a time and reports in list order.
test: sync
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/*.log
	@echo $(CONFIGS) | tr ' ' '\n' | xargs -P 4 -I{} sh -c '$(call build,{},$(BUILD)/{}.vvp,$(RTL)) > $(BUILD)/{}.build 2>&1 || rm -f $(BUILD)/{}.vvp'
	@echo $(TESTS) | tr ' ' '\n' | xargs -P 4 -I{} sh -c 't={}; c=$${t%_*}; \
	  if [ -f $(BUILD)/$$c.vvp ]; then vvp -n $(BUILD)/$$c.vvp +scenario=$${t##*_} > $(BUILD)/$$t.log 2>&1; \
	  else echo "FAIL $${t##*_} (build)" > $(BUILD)/$$t.log; cat $(BUILD)/$$c.build >> $(BUILD)/$$t.log; fi'
	@passed=0; failed=0; \
	for t in $(TESTS); do \
	  if grep -q "^PASS $${t##*_}" $(BUILD)/$$t.log; then passed=$$((passed+1)); echo "PASS $$t"; \
	  else failed=$$((failed+1)); echo "FAIL $$t"; grep -E "ERROR|FAIL|error" $(BUILD)/$$t.log | head -n 4 | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Each row of faults.txt alters one copy of the RTL with sed, and the named
# test of this bench (lib) or of the field memory bench (fieldmem) must then
# fail with the given message. The columns are tab-separated: name, bench,
# test, file under rtl/, sed edit and message.
FAULTS   := faults.txt
FIELDMEM := $(ROOT)/sim/fieldmem

selftest: sync-selftest
	@mkdir -p $(BUILD)/faults
	@[ -s $(FAULTS) ] || { echo "no rows in $(FAULTS)"; exit 1; }
	@passed=0; failed=0; tab=$$(printf '\t'); \
	while IFS="$$tab" read -r name bench t file edit message; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  folder=$${file%/*}; dir=$(BUILD)/faults/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  cp $(ROOT)/rtl/$$folder/*.v $$dir/; sed -e "$$edit" $(ROOT)/rtl/$$file > $$dir/$${file##*/}; \
	  if cmp -s $(ROOT)/rtl/$$file $$dir/$${file##*/}; then failed=$$((failed+1)); echo "FAIL $$name (the edit matches no line of $$file)"; continue; fi; \
	  if [ $$bench = lib ]; then \
	    c=$${t%_*}; scenario=$${t##*_}; \
	    { $(call build,$$c,$$dir/tb.vvp,$$dir); } > $$dir/build.log 2>&1; built=$$?; \
	  else \
	    scenario=$$t; \
	    iverilog -g2005 -Wno-timescale -I$(FIELDMEM) -s tb_fieldmem -o $$dir/tb.vvp $(FIELDMEM)/tb_fieldmem.v \
	      $(FIELDMEM)/sdram_model.v $$dir/*.v $(ROOT)/rtl/cells/asic/me_sram_2p.v > $$dir/build.log 2>&1; built=$$?; \
	  fi; \
	  if [ $$built -ne 0 ]; then failed=$$((failed+1)); echo "FAIL $$name (build)"; continue; fi; \
	  if [ $$bench = lib ]; then vvp -n $$dir/tb.vvp +scenario=$$scenario > $$dir/run.log 2>&1; \
	  else vvp -n $$dir/tb.vvp +test=$$scenario > $$dir/run.log 2>&1; fi; \
	  if grep -q "^FAIL $$scenario" $$dir/run.log && grep -qF "$$message" $$dir/run.log; then \
	    passed=$$((passed+1)); echo "PASS $$name caught by $$t: $$message"; \
	  else failed=$$((failed+1)); echo "FAIL $$name not caught by $$t"; fi; \
	done < $(FAULTS); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# HELD SYNCHRONIZER COPIES
sync:
	@mkdir -p $(BUILD)
	@iverilog -g2005 -Wall -Wno-timescale -s tb_sync_held -o $(BUILD)/sync_held.vvp tb_sync_held.v $(RTL)/me_sync_held.v
	@vvp -n $(BUILD)/sync_held.vvp > $(BUILD)/sync_held.log 2>&1; grep -q '^PASS sync_held' $(BUILD)/sync_held.log \
	  && echo "PASS sync_held" || { echo "FAIL sync_held"; grep -E 'ERROR|FAIL' $(BUILD)/sync_held.log | head -n 4; exit 1; }

# A registered copy, a copy without the release delay and a chained copy
# without meta must each fail.
SYNC_FAULTS := 's/late\[0\] <= meta | stable;/late[0] <= stable;/' \
               's/late\[0\] <= meta | stable;/late[0] <= meta;/' \
               's/late\[n\] <= meta | late\[n-1\];/late[n] <= late[n-1];/'

sync-selftest:
	@mkdir -p $(BUILD)/sync_faults
	@index=0; failed=0; for edit in $(SYNC_FAULTS); do index=$$((index+1)); dir=$(BUILD)/sync_faults/$$index; mkdir -p $$dir; \
	  sed -e "$$edit" $(LIB)/me_sync_held.v > $$dir/me_sync_held.v; \
	  if cmp -s $(LIB)/me_sync_held.v $$dir/me_sync_held.v; then echo "FAIL sync fault $$index (the edit matches no line)"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory sync RTL=$$dir BUILD=$$dir > $$dir/run.log 2>&1 \
	    && { echo "FAIL sync fault $$index passed"; failed=1; } || echo "PASS sync fault $$index caught: $$(grep -m1 ERROR $$dir/sync_held.log)"; \
	done; [ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
