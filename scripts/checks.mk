# OWN CHECKS
# Targets that sign-off does not measure. Each check prints its figures, writes
# one "KEY value" line per figure to build/checks/NAME.txt and fails on a miss.

CHECKS     := build/checks
FINAL_ODB  ?= $(BUILD)/6_final.odb
FINAL_GDS  ?= $(BUILD)/6_final.gds
CLOCK_ODB  ?= $(FINAL_ODB)
SPEF_DIR   ?= $(SIGNOFF_OUT)/mlsd/parasitics
# TopMetal2 is measured on the GDS once there is one, before that on the grid
TM2_LAYOUT ?= $(if $(wildcard $(FINAL_GDS)),$(FINAL_GDS),$(BUILD)/2_pdn.odb)
OWN_CHECKS := check-holdfix check-clocks check-clock-slew check-utilization check-tm2 fourstate scan-shift

.PHONY: own-checks $(filter check-%,$(OWN_CHECKS))

# Every check runs, and the target fails if any of them failed.
own-checks:
	@status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

check-holdfix:
	$(PYTHON) scripts/hold_fix.py $(FINAL_ODB) --spef-dir $(SPEF_DIR) --work $(CHECKS)/holdfix --report $(CHECKS)/holdfix.txt

check-clocks:
	$(PYTHON) scripts/clock_report.py $(CLOCK_ODB) --spef-dir $(SPEF_DIR) --work $(CHECKS)/clocks --report $(CHECKS)/clocks.txt

check-clock-slew:
	$(PYTHON) scripts/clock_report.py $(CLOCK_ODB) --slew --spef-dir $(SPEF_DIR) --work $(CHECKS)/clock_slew --report $(CHECKS)/clock_slew.txt

check-utilization:
	openroad -python -no_init -exit scripts/utilization.py $(BUILD)/1_floorplan.odb --final $(FINAL_ODB) --report $(CHECKS)/utilization.txt

check-tm2:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_LAYOUT) --report $(CHECKS)/tm2.txt
