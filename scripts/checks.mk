# OWN CHECKS
# Targets that sign-off does not measure, with one "KEY value" line per figure
# in build/checks/NAME.txt

CHECKS     := build/checks
FINAL_ODB  ?= $(BUILD)/6_final.odb
FINAL_GDS  ?= $(BUILD)/6_final.gds
CLOCK_ODB  ?= $(FINAL_ODB)
SPEF_DIR   ?= $(SIGNOFF_OUT)/mlsd/parasitics
# Set when sign-off ran on another build folder (-D build=...)
SIGNOFF_ODB ?=
# TopMetal2 is measured on the GDS once there is one, before that on the grid
TM2_LAYOUT ?= $(if $(wildcard $(FINAL_GDS)),$(FINAL_GDS),$(BUILD)/2_pdn.odb)
OWN_CHECKS := check-floorplan check-place-timing check-holdfix check-clocks check-clock-slew check-utilization check-tm2 check-antenna-strict fourstate scan-shift

.PHONY: own-checks own-checks-faults $(filter check-%,$(OWN_CHECKS))

# Run all, then fail if any failed
own-checks:
	@status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Setup at detailed placement, slow corner, functional mode. The floor of
# -0.31 ns is the slow-corner setup that no layout of the design may fall
# behind; routed layouts have ended 0.35 to 0.45 ns below their placement
# figure, so a netlist that places below the floor cannot reach it.
PLACE_WNS_FLOOR := -0.31

check-place-timing: $(BUILD)/3_3_place.odb
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/place_timing.py $(REPORTS)/place_timing.txt --floor $(PLACE_WNS_FLOOR) --report $(CHECKS)/place_timing.txt

check-holdfix:
	$(PYTHON) scripts/hold_fix.py $(FINAL_ODB) --spef-dir $(SPEF_DIR) $(if $(SIGNOFF_ODB),--signoff-odb $(SIGNOFF_ODB)) --work $(CHECKS)/holdfix --report $(CHECKS)/holdfix.txt

check-clocks:
	$(PYTHON) scripts/clock_report.py $(CLOCK_ODB) --spef-dir $(SPEF_DIR) $(if $(SIGNOFF_ODB),--signoff-odb $(SIGNOFF_ODB)) --work $(CHECKS)/clocks --report $(CHECKS)/clocks.txt

check-clock-slew:
	$(PYTHON) scripts/clock_report.py $(CLOCK_ODB) --slew --spef-dir $(SPEF_DIR) $(if $(SIGNOFF_ODB),--signoff-odb $(SIGNOFF_ODB)) --work $(CHECKS)/clock_slew --report $(CHECKS)/clock_slew.txt

check-utilization:
	openroad -python -no_init -exit scripts/utilization.py $(BUILD)/1_floorplan.odb --final $(FINAL_ODB) --report $(CHECKS)/utilization.txt

check-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_LAYOUT) --report $(CHECKS)/tm2.txt

# The stricter antenna deck on the final GDS (about 40 minutes)
check-antenna-strict:
	bash scripts/strict_antenna.sh $(FINAL_GDS) $(CHECKS)/antenna_strict $(CHECKS)/antenna_strict.txt

# BAD INPUTS
# Each check must fail on its bad input with the message before the bar. A
# pass, or a failure without that message, fails the target. The wrong
# utilization target is judged on the present floorplan, because one left
# from an older outline read 54.8% and passed it.
FAULTS := $(CHECKS)/faults
CASE   := tests/cases/checks

own-checks-faults: $(BUILD)/1_floorplan.odb
	@mkdir -p $(FAULTS)
	$(PYTHON) $(CASE)/skewed_case.py $(FAULTS)/skewed.v
	$(PYTHON_EXE) $(CASE)/tm2_close.py $(FAULTS)/tm2_close.gds
	sed 's/^export OUTLINE_CELL_AREA .*/export OUTLINE_CELL_AREA := 2600000.0/' flow/settings.mk > $(FAULTS)/outline.mk
	@status=0; \
	for entry in \
	  "is below the floor|$(PYTHON) scripts/place_timing.py $(CASE)/place_timing_3e6ccfa.txt --floor $(PLACE_WNS_FLOOR) --report $(FAULTS)/place_timing.txt" \
	  "cannot read the report|$(PYTHON) scripts/place_timing.py $(CASE)/place_timing_unread.txt --floor $(PLACE_WNS_FLOOR) --report $(FAULTS)/place_unread.txt" \
	  "cannot read the report|$(PYTHON) scripts/place_timing.py $(FAULTS)/missing_place_timing.txt --floor $(PLACE_WNS_FLOOR) --report $(FAULTS)/place_missing.txt" \
	  "hold-fix cells take|$(PYTHON) scripts/hold_fix.py $(FAULTS)/skewed.v --top skewed --func $(CASE)/skewed.sdc --shift none --work $(FAULTS)/holdfix --report $(FAULTS)/holdfix.txt" \
	  "skew at the exchange flops|$(PYTHON) scripts/clock_report.py $(FAULTS)/skewed.v --top skewed --mode func=$(CASE)/skewed.sdc --work $(FAULTS)/clocks --report $(FAULTS)/clocks.txt" \
	  "clk_core slew|$(PYTHON) scripts/clock_report.py $(FAULTS)/skewed.v --top skewed --slew --mode func=$(CASE)/skewed.sdc --work $(FAULTS)/slew --report $(FAULTS)/slew.txt" \
	  "outside 55.0 +- 0.5%|openroad -python -no_init -exit scripts/utilization.py $(BUILD)/1_floorplan.odb --target 0.55 --final none --report $(FAULTS)/utilization.txt" \
	  "is not the freeze cell area|openroad -python -no_init -exit scripts/utilization.py $(BUILD)/1_floorplan.odb --settings $(FAULTS)/outline.mk --final none --report $(FAULTS)/outline.txt" \
	  "TM2.bR 3.000 um|$(PYTHON_EXE) scripts/tm2_spacing.py $(FAULTS)/tm2_close.gds --report $(FAULTS)/tm2.txt" \
	  "TM2.bR 3.000 um|$(PYTHON_EXE) scripts/tm2_spacing.py $(CASE)/tm2_close.rects --report $(FAULTS)/tm2_rects.txt" \
	  "gates over a cumulative ratio of 220|$(PYTHON) scripts/strict_antenna.py $(CASE)/antenna_over.lyrdb --report $(FAULTS)/antenna_over.txt" \
	  "cannot read the report|$(PYTHON) scripts/strict_antenna.py $(CASE)/antenna_unread.lyrdb --report $(FAULTS)/antenna_unread.txt" \
	  "strict antenna: no GDS|bash scripts/strict_antenna.sh $(FAULTS)/missing.gds $(FAULTS)/antenna_strict $(FAULTS)/antenna_strict.txt"; do \
	  says=$${entry%%|*}; command=$${entry#*|}; \
	  if $$command > $(FAULTS)/last.log 2>&1; then echo "PASSED on a bad input: $$command"; status=1; \
	  elif grep -qF "$$says" $(FAULTS)/last.log; then echo "fails as it should: $$(grep -F "$$says" $(FAULTS)/last.log | head -1)"; \
	  else echo "failed without '$$says': $$command"; tail -3 $(FAULTS)/last.log; status=1; fi; \
	done; exit $$status
