# LANDING CHECKS
# Included by the Makefile; `make ci` is the test command that .ci/run calls.

SIGNOFF_CONFIG := signoff/mlsd.toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci function early fourstate scan-shift signoff

ci: function place check-floorplan early fourstate scan-shift

# Bench, design rules, lock, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Constraints of both modes on the placed database
early: $(BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_place.odb --out $(SIGNOFF_OUT)/early

# No control output unknown after reset, from unknown flops and memories
fourstate:
	bash scripts/fourstate.sh build/fourstate

# Shift through every chain of the placed netlist
scan-shift: $(BUILD)/3_3_place.odb
	bash scripts/scan_shift.sh build/scan

# FULL SIGN-OFF
# Every stage from the sources, the whole sign-off run, then the own checks,
# which read the parasitics that sign-off extracted. All of them run before
# the target fails.
signoff: layout views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT)/mlsd || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
