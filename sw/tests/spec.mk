SPEC_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPEC_ROOT := $(abspath $(SPEC_DIR)/../..)
SPEC_BUILD ?= $(SPEC_ROOT)/build/sw/tests
SPEC_CXX ?= g++
SPEC_FLAGS := -O2 -std=c++17 -Wall -Wextra -I$(SPEC_ROOT)/sw/lib -I$(SPEC_ROOT)/model -I$(SPEC_DIR)

# spec_protocol needs the header only, and spec_capture runs mectl with the
# model; the others link the stream parser and Device from their own object,
# so they do not wait for the whole library
SPEC_HEADER_ONLY := spec_protocol
SPEC_PROGRAM_LINKED := spec_capture
SPEC_LINKED := $(filter-out $(SPEC_HEADER_ONLY) $(SPEC_PROGRAM_LINKED),$(basename $(notdir $(wildcard $(SPEC_DIR)/spec_*.cpp))))
SPEC_PROGRAMS := $(addprefix $(SPEC_BUILD)/,$(SPEC_HEADER_ONLY) $(SPEC_LINKED) $(SPEC_PROGRAM_LINKED))
SPEC_MODEL_LIBRARY := $(SPEC_ROOT)/build/model/libme_model.a

.PHONY: spec-test spec-selftest spec-model

spec-test: $(SPEC_PROGRAMS)
	@failed=0; for program in $(SPEC_PROGRAMS); do $$program || failed=1; done; [ $$failed -eq 0 ]

# Every check fails once with its expected value changed
spec-selftest: $(SPEC_PROGRAMS)
	@missed=0; for program in $(SPEC_PROGRAMS); do \
	  count=$$($$program --count) || { echo "FAIL $$program --count"; missed=1; continue; }; \
	  caught=0; \
	  for k in $$(seq 1 $$count); do \
	    if $$program --break $$k > /dev/null; then echo "MISS $$(basename $$program) check $$k passes when broken"; missed=1; \
	    else caught=$$((caught + 1)); fi; \
	  done; \
	  echo "$$(basename $$program): $$caught of $$count checks fail when broken"; \
	done; [ $$missed -eq 0 ]

$(SPEC_BUILD)/spec_protocol: $(SPEC_DIR)/spec_protocol.cpp $(SPEC_DIR)/spec_check.h $(SPEC_ROOT)/sw/lib/me_protocol.h
	mkdir -p $(SPEC_BUILD)
	$(SPEC_CXX) $(SPEC_FLAGS) $< -o $@

$(SPEC_BUILD)/me_host.o: $(SPEC_ROOT)/sw/lib/me_host.cpp $(wildcard $(SPEC_ROOT)/sw/lib/*.h)
	mkdir -p $(SPEC_BUILD)
	$(SPEC_CXX) $(SPEC_FLAGS) -c $< -o $@

$(SPEC_BUILD)/spec_%: $(SPEC_DIR)/spec_%.cpp $(SPEC_DIR)/spec_check.h $(SPEC_BUILD)/me_host.o
	mkdir -p $(SPEC_BUILD)
	$(SPEC_CXX) $(SPEC_FLAGS) $< $(SPEC_BUILD)/me_host.o -o $@

$(SPEC_BUILD)/%.o: $(SPEC_ROOT)/sw/lib/%.cpp $(wildcard $(SPEC_ROOT)/sw/lib/*.h) $(SPEC_ROOT)/model/me_model.h
	mkdir -p $(SPEC_BUILD)
	$(SPEC_CXX) $(SPEC_FLAGS) -c $< -o $@

$(SPEC_BUILD)/mectl.o: $(SPEC_ROOT)/sw/mectl/mectl.cpp $(SPEC_ROOT)/sw/mectl/mectl.h $(wildcard $(SPEC_ROOT)/sw/lib/*.h) $(SPEC_ROOT)/model/me_model.h
	mkdir -p $(SPEC_BUILD)
	$(SPEC_CXX) $(SPEC_FLAGS) -c $< -o $@

spec-model:
	$(MAKE) -C $(SPEC_ROOT)/model BUILD=$(SPEC_ROOT)/build/model $(SPEC_MODEL_LIBRARY)

$(SPEC_MODEL_LIBRARY): spec-model

$(SPEC_BUILD)/spec_capture: $(SPEC_DIR)/spec_capture.cpp $(SPEC_DIR)/spec_check.h $(SPEC_BUILD)/mectl.o $(SPEC_BUILD)/me_host.o \
		$(SPEC_BUILD)/me_check.o $(SPEC_MODEL_LIBRARY)
	mkdir -p $(SPEC_BUILD)
	$(SPEC_CXX) $(SPEC_FLAGS) -I$(SPEC_ROOT)/sw/mectl $< $(SPEC_BUILD)/mectl.o $(SPEC_BUILD)/me_host.o \
		$(SPEC_BUILD)/me_check.o $(SPEC_MODEL_LIBRARY) -o $@
