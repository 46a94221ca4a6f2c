# LANDING CHECKS
# .ci/run calls `make ci`

SIGNOFF_CONFIG := signoff/mlsd.toml
SIGNOFF_OUT    := build/signoff
# Extra flags of the whole sign-off run, such as --record for a release run
SIGNOFF_ARGS   :=

.PHONY: ci ci-flow ci-layout function early fourstate reset-release drift scan-shift signoff

# The landing flow runs to detailed placement. The floorplan, constraint and
# scan checks read the database after scan stitching, and the placement
# timing check reads the detailed placement's report. It runs in its own
# folder with synthesis left without the SAT sweep, which takes 21 of its 24
# minutes.
CI_BUILD := build/ci
CI_ODB := $(BUILD)/3_2_scan.odb

ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target function ci-flow fourstate reset-release drift

ci-flow:
	@$(MAKE) --no-print-directory ci-layout BUILD=$(CI_BUILD) SYNTH_SAT_SWEEP=0

ci-layout: $(CI_ODB)
	@$(MAKE) --no-print-directory -j 3 --output-sync=target check-floorplan early scan-shift check-place-timing PLACED_ODB=$(CI_ODB) \
	  FLOORPLAN_CHECK_ARGS=--global-placement

# Bench, design rules, lock, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# Constraints of both modes on the placed database
early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -D build=$(BUILD) --out $(SIGNOFF_OUT)/early

# No control output unknown after reset, from unknown flops and memories
fourstate:
	bash scripts/fourstate.sh build/fourstate

# Both stream ports at a reset release whose synchronizer chains part by one edge
reset-release:
	bash scripts/reset_release.sh build/reset_release

# Long basic-rate packets through the model at -20 to +20 ppm
drift:
	$(PYTHON) model/gen_cases.py --drift

# Shift through every chain of the placed netlist
scan-shift: $(PLACED_ODB)
	SCAN_DATABASE=$(PLACED_ODB) bash scripts/scan_shift.sh build/scan

# FULL SIGN-OFF
# The own checks read the parasitics that sign-off extracted, so they run
# after it. Both run to the end before the target fails.
signoff: layout views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/mlsd || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
