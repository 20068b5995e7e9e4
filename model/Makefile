BUILD := ../build/model
SEQ := ../build/seq
TOOLS := ../tools
CASES := ../tests/cases

CXX := g++
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -I.
PYTHON := python3

LIBRARY := $(BUILD)/libme_model.a
LIBRARY_OBJECTS := $(BUILD)/me_model.o $(BUILD)/me_coef.o $(BUILD)/me_io.o
PROGRAMS := $(BUILD)/me_run $(BUILD)/seqgen $(BUILD)/accuracy $(BUILD)/coef_check $(BUILD)/smoke_test

.PHONY: all check check-fail table edge accuracy clean
.SECONDARY:

all: $(LIBRARY) $(PROGRAMS)

# LIBRARY AND PROGRAMS
$(BUILD)/%.o: %.cpp me_model.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/%.o: $(TOOLS)/%.cpp me_model.h | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/%: $(BUILD)/%.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $< -L$(BUILD) -lme_model -o $@

$(BUILD) $(SEQ):
	mkdir -p $@

# CHECKS
check: all edge
	$(PYTHON) $(TOOLS)/coefgen.py --check coef_table.txt
	$(BUILD)/coef_check coef_table.txt
	$(BUILD)/seqgen $(CASES)/seq_smoke.txt $(BUILD)/smoke.seq $(BUILD)/smoke.truth
	$(BUILD)/me_run $(BUILD)/smoke.seq coef_table.txt $(BUILD)/smoke.packets
	$(BUILD)/smoke_test $(BUILD)/smoke.seq $(BUILD)/smoke.packets 3 2

# Every check must fail on a broken input, with its own message rather than
# any error
check-fail: all $(SEQ)/edge.seq
	sed '20s/ -\{0,1\}[0-9]*$$/ 77/' coef_table.txt > $(BUILD)/coef_broken.txt
	! $(PYTHON) $(TOOLS)/coefgen.py --check $(BUILD)/coef_broken.txt 2> $(BUILD)/fail.log && grep -q "line 20: expected" $(BUILD)/fail.log
	! $(BUILD)/coef_check $(BUILD)/coef_broken.txt 2> $(BUILD)/fail.log && grep -q "phase 3 tap 0: generator" $(BUILD)/fail.log
	head -n 60 coef_table.txt > $(BUILD)/coef_short.txt
	! $(BUILD)/coef_check $(BUILD)/coef_short.txt 2> $(BUILD)/fail.log && grep -q "expected 96 entries" $(BUILD)/fail.log
	$(BUILD)/seqgen $(CASES)/seq_smoke.txt $(BUILD)/smoke.seq $(BUILD)/smoke.truth
	$(BUILD)/me_run $(BUILD)/smoke.seq coef_table.txt $(BUILD)/smoke.packets
	! $(BUILD)/smoke_test $(BUILD)/smoke.seq $(BUILD)/smoke.packets 2 2 2> $(BUILD)/fail.log \
	  && grep -q "found the pan" $(BUILD)/fail.log
	! $(BUILD)/smoke_test $(BUILD)/smoke.seq $(BUILD)/smoke.packets 3 2 128 2> $(BUILD)/fail.log \
	  && grep -q "CUT only on field 4" $(BUILD)/fail.log
	sed '5s/^\([0-9a-f]*\) /\1 00000001 /' $(BUILD)/smoke.packets > $(BUILD)/smoke_broken.packets
	! $(BUILD)/smoke_test $(BUILD)/smoke.seq $(BUILD)/smoke_broken.packets 3 2 2> $(BUILD)/fail.log \
	  && grep -q "me_run packet differs" $(BUILD)/fail.log
	head -c 20000 $(BUILD)/smoke.seq > $(BUILD)/smoke_short.seq
	! $(BUILD)/me_run $(BUILD)/smoke_short.seq coef_table.txt $(BUILD)/smoke_short.packets 2> $(BUILD)/fail.log \
	  && grep -q "shorter than its header" $(BUILD)/fail.log
	sed '/^0 1 1 /d' $(BUILD)/smoke.truth > $(BUILD)/smoke_short.truth
	! $(BUILD)/accuracy $(BUILD)/smoke.seq $(BUILD)/smoke_short.truth > /dev/null 2> $(BUILD)/fail.log \
	  && grep -q "1 blocks have no truth" $(BUILD)/fail.log
	! $(BUILD)/accuracy --search-lines 7 --reach $(EDGE_REACH) $(SEQ)/edge.seq $(SEQ)/edge.truth \
	  > $(BUILD)/edge_v7.md 2> $(BUILD)/edge_v7.log && grep -q "do not both occur" $(BUILD)/edge_v7.log
	! $(BUILD)/accuracy --reach 32 2 $(SEQ)/edge.seq $(SEQ)/edge.truth \
	  > $(BUILD)/edge_one_parity.md 2> $(BUILD)/edge_one_parity.log && grep -q "do not both occur" $(BUILD)/edge_one_parity.log
	! $(BUILD)/accuracy --cut-ctrl 0x040D1001 --cuts none $(SEQ)/edge.seq $(SEQ)/edge.truth \
	  > $(BUILD)/edge_ratio_one.md 2> $(BUILD)/edge_ratio_one.log && grep -q "fields flagged as cuts: [0-9]" $(BUILD)/edge_ratio_one.log
	$(BUILD)/accuracy --search-lines 7 --dump $(BUILD)/edge_v7.dump $(SEQ)/edge.seq $(SEQ)/edge.truth > $(BUILD)/edge_v7_dump.md 2>&1
	! $(BUILD)/accuracy --cuts none --baseline $(BUILD)/edge_v7.dump $(SEQ)/edge.seq $(SEQ)/edge.truth \
	  > $(BUILD)/edge_baseline.md 2> $(BUILD)/edge_baseline.log && grep -q "differs from the run before the change" $(BUILD)/edge_baseline.log
	@echo "check-fail: every check failed on its broken input"

table:
	$(PYTHON) $(TOOLS)/coefgen.py coef_table.txt

# EDGE SEQUENCE
# vy = +32 and -32 must both occur on the first and last block rows of each
# parity within the first four fields
EDGE_REACH := 32 4

$(SEQ)/edge.seq: $(CASES)/seq_edge.txt $(BUILD)/seqgen | $(SEQ)
	$(BUILD)/seqgen $< $@ $(SEQ)/edge.truth

edge: all $(SEQ)/edge.seq
	$(BUILD)/accuracy --reach $(EDGE_REACH) --cuts none $(SEQ)/edge.seq $(SEQ)/edge.truth > $(BUILD)/edge.md \
	  || { tail -n 6 $(BUILD)/edge.md; exit 1; }
	tail -n 6 $(BUILD)/edge.md

# FULL-SIZE ACCURACY RUNS (outside CI)
# Every case is judged against a truth file written for the default V = 8.
# The scene-cut bars pass when their failures are exactly the listed misses.
ACCURACY_CASES := pan vertical vertical_noise zoom_cut vertical_fast vertical_fast_noise
CUT_CASES := zoom cut_parity cut_double cut_calm_busy cut_noise flash flash_strong fade_up fade_black
MODEL_SOURCES := me_model.h me_model.cpp me_coef.cpp me_io.cpp coef_table.txt $(TOOLS)/seqgen.cpp $(TOOLS)/accuracy.cpp \
  $(TOOLS)/accuracy_runs.sh

accuracy: edge | $(SEQ)
	$(CXX) --version | head -n 1 > $(BUILD)/accuracy_build.txt
	sha256sum $(MODEL_SOURCES) $(CASES)/seq_edge.txt \
	  $(foreach name,$(ACCURACY_CASES) $(CUT_CASES),$(CASES)/seq_$(name).txt) >> $(BUILD)/accuracy_build.txt
	cat $(BUILD)/accuracy_build.txt $(BUILD)/edge.md
	$(TOOLS)/expect_misses.sh accuracy tools/accuracy_runs.sh $(abspath $(BUILD)) $(abspath $(SEQ))

clean:
	rm -rf $(BUILD)
