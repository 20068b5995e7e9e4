.PHONY: test selftest full compare ooc memtag clean

BUILD := ../../build/caphost

test:
	./run.sh test

selftest:
	./run.sh selftest

full:
	./run.sh full

compare:
	./run.sh compare

ooc:
	./ooc.sh

memtag:
	mkdir -p $(BUILD)
	iverilog -g2005 -o $(BUILD)/memtag.vvp tb_regbus_memtag.v ../../rtl/regbus/me_regbus.v ../../rtl/cells/fpga/me_clock_div2.v
	vvp -n $(BUILD)/memtag.vvp | tee $(BUILD)/memtag.log
	grep -q "^PASS tb_regbus_memtag" $(BUILD)/memtag.log

clean:
	rm -rf ../../build/caphost
