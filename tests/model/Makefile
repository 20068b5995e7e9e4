BUILD := ../../build/modeltest
MODEL_LIBRARY := ../../build/model/libme_model.a
LIBRARY_BUILD := $(MAKE) -C ../../model

CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -I../../model

SOURCES := $(wildcard *.cpp)
HEADERS := $(wildcard *.h) ../../model/me_model.h
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
RUNNER := $(BUILD)/model_tests
RUN_ARGUMENTS := --coef-table $(abspath ../../model/coef_table.txt) --work $(abspath $(BUILD))
RUN := timeout 900 $(RUNNER) $(RUN_ARGUMENTS)

.PHONY: all test selftest library clean

all: $(RUNNER)

test: $(RUNNER)
	$(RUN)

# Every check must fail once its expected value is corrupted, and the cut
# group on each fault planted in a copy of the model
selftest: $(RUNNER)
	PLANT_MODEL=$(abspath ../../model) PLANT_BUILD=$(abspath $(BUILD))/planted \
	PLANT_OBJECTS="$(abspath $(OBJECTS))" PLANT_COMPILE="$(CXX) $(CXXFLAGS)" \
	PLANT_ARGUMENTS="$(RUN_ARGUMENTS)" ./selftest.sh --plant planted_faults.txt $(RUN)

library:
	$(LIBRARY_BUILD)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(RUNNER): $(OBJECTS) library
	$(CXX) $(CXXFLAGS) $(OBJECTS) $(MODEL_LIBRARY) -o $@

clean:
	rm -rf $(BUILD)
