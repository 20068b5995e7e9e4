# Read after sim/tb/Makefile, so the scenarios are those of its CI set
.PHONY: print-ci-cases
print-ci-cases:
	@echo $(CI_CASES)
