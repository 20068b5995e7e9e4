BUILD ?= ../../build/formal/rotate
RTL := ../../rtl/core/me_rotate.v
SHORT := $(BUILD)/me_rotate_short.v
PROVE := OUT=$(BUILD) ./prove.sh
SHIFT := OUT=$(BUILD) ./shift_check.sh

# PARAMETER SETS
# Reference rotators take any RAM index below M. The current block's rotator
# takes even indexes at M = 34 and whole groups of eight lines at M = 32.
M34_REFERENCE := N=34 K=10 WIDTH=32 SB=6 CUT=2 LIMIT=34 EVEN=0
M34_CURRENT   := N=34 K=8 WIDTH=32 SB=6 CUT=2 LIMIT=34 EVEN=1
M34_ANY_LINE  := N=34 K=8 WIDTH=32 SB=6 CUT=2 LIMIT=34 EVEN=0
M32_REFERENCE := N=32 K=10 WIDTH=32 SB=5 CUT=2 LIMIT=32 EVEN=0
M32_CURRENT   := N=4 K=1 WIDTH=256 SB=2 CUT=1 LIMIT=4 EVEN=0

PROOFS := m34-reference m34-current m34-any-line m32-reference m32-current
BROKEN := short-m34-reference short-m34-current short-m34-any-line short-m32-reference
LEGAL := legal-m34 legal-m32
ILLEGAL := illegal-fetch-m34 illegal-current-m34 illegal-current-m32

.PHONY: test selftest $(PROOFS) $(BROKEN) $(LEGAL) $(ILLEGAL)

test: $(PROOFS) $(LEGAL)

m34-reference:
	@$(PROVE) $(RTL) $@ pass $(M34_REFERENCE)
m34-current:
	@$(PROVE) $(RTL) $@ pass $(M34_CURRENT)
m34-any-line:
	@$(PROVE) $(RTL) $@ pass $(M34_ANY_LINE)
m32-reference:
	@$(PROVE) $(RTL) $@ pass $(M32_REFERENCE)
m32-current:
	@$(PROVE) $(RTL) $@ pass $(M32_CURRENT)

# The window's own line index checks, which the proofs rest on
legal-m34:
	@$(SHIFT) $@ 34 none pass
legal-m32:
	@$(SHIFT) $@ 32 none pass

# A rotator pruned one position too far must give a counterexample, and an
# illegal line index must stop the bench
selftest: $(BROKEN) $(ILLEGAL)

illegal-fetch-m34:
	@$(SHIFT) $@ 34 ILLEGAL_FETCH "is not below M"
illegal-current-m34:
	@$(SHIFT) $@ 34 ILLEGAL_CURRENT "is odd"
illegal-current-m32:
	@$(SHIFT) $@ 32 ILLEGAL_CURRENT "is not a multiple of 8"

$(SHORT): $(RTL)
	mkdir -p $(BUILD)
	sed 's/localparam MUX = K + reach(b);/localparam MUX = K + reach(b) - 1;/' $(RTL) > $@
	! cmp -s $(RTL) $@

short-m34-reference: $(SHORT)
	@$(PROVE) $(SHORT) $@ counterexample $(M34_REFERENCE)
short-m34-current: $(SHORT)
	@$(PROVE) $(SHORT) $@ counterexample $(M34_CURRENT)
short-m34-any-line: $(SHORT)
	@$(PROVE) $(SHORT) $@ counterexample $(M34_ANY_LINE)
short-m32-reference: $(SHORT)
	@$(PROVE) $(SHORT) $@ counterexample $(M32_REFERENCE)
