include flow/settings.mk

SHELL  := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= python3

# FLOW FOLDERS
BUILD     ?= build/flow
SYNTH_DIR := $(BUILD)/synth
STAMPS    := $(BUILD)/stamps
LOGS      := $(BUILD)/logs
REPORTS   := $(BUILD)/reports
OPENROAD  := openroad -no_init -exit -threads $(THREADS)
OPENROAD_DRT := openroad -no_init -exit -threads $(DRT_THREADS)

RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || \
               echo rtl/mlsd_pkg.sv $(filter-out rtl/mlsd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export RTL_FILES
export SDC_FUNC  := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export STAGE_DIR := $(BUILD)

.PHONY: FORCE synth floorplan pdn place check-floorplan clean-flow

# STAMPS
# A stage is redone when the hash of its input files and settings changes.
# The stamp is rewritten only then, so make sees the change and nothing else.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(1),$(name)=$($(name)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Layer RC of every stage from placement on
RC_SETTINGS := RC_TCL ROUTE_LAYER_RC RC_CORNER_SCALE PLACE_ROUTE_FACTOR PLACE_SIGNAL_RC_LAYERS PLACE_CLOCK_RC_LAYERS

# SYNTHESIS
SYNTH_SETTINGS := DESIGN STD_LIB_SLOW MACRO_LIB_SLOW DONT_USE_CELLS SYNTH_SAT_SWEEP ABC_DRIVER_CELL ABC_LOAD_FF ABC_PERIOD_PS \
                  TIEHI_CELL_PORT TIELO_CELL_PORT MIN_BUF_CELL_PORTS RTL_FILES
export SYNTH_DIR
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl scripts/cell_report.py FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS) $(SYNTH_DIR)
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_report.py $(SYNTH_DIR)/stat.json --liberty $(STD_LIB_SLOW) $(MACRO_LIB_SLOW) \
	  --macro $(MACRO) --scan-map $(SCAN_MAP) --json $(SYNTH_DIR)/cells.json | tee $(SYNTH_DIR)/cells.txt

# FLOORPLAN
FLOORPLAN_SETTINGS := UTILIZATION OUTLINE_CELL_AREA ASPECT CORE_MARGIN STRIP CHANNEL BACK_GAP CHANNEL_SMALL BACK_GAP_SMALL \
                      HALO_PIN HALO_OTHER MACROS_WEST MACROS_NORTH MACROS_SOUTH PINS_WEST PINS_EAST PINS_SOUTH CLOCK_PIN_GAP CLOCK_PIN_INSET \
                      SCAN_MAP NOSCAN TECH_LEF STD_LEF MACRO_LEF

floorplan: $(BUILD)/1_floorplan.odb

$(STAMPS)/floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl flow/load.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@cat $(REPORTS)/floorplan.txt

# POWER GRID
PDN_SETTINGS := RAIL_PITCH

pdn: $(BUILD)/2_pdn.odb

$(STAMPS)/pdn: $(BUILD)/1_floorplan.odb flow/pdn.tcl flow/load.tcl FORCE
	$(call stamp,$(PDN_SETTINGS))

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

# PLACEMENT
GLOBAL_PLACE_SETTINGS := PLACE_DENSITY GPL_TIMING_ARGS PLACE_FENCES PLACE_FENCE_DENSITY PLACE_FENCE_FANOUT HALO_OTHER \
                         SIGNAL_LAYERS $(RC_SETTINGS)
DETAIL_PLACE_SETTINGS := PLACE_REPAIR_TNS PLACE_REPAIR_PASSES PLACE_CHAIN_ROUNDS SIGNAL_LAYERS FILL_CELLS $(RC_SETTINGS)
SCAN_SETTINGS  := SCAN_CHAINS LOCKUP_CELL SCAN_OUT_BUF NOSCAN

place: $(BUILD)/3_3_place.odb

$(STAMPS)/global_place: $(BUILD)/2_pdn.odb flow/global_place.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(GLOBAL_PLACE_SETTINGS))

$(BUILD)/3_1_global.odb: $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || { tail -20 $(LOGS)/global_place.log; exit 1; }

$(STAMPS)/scan: $(BUILD)/3_1_global.odb flow/scan.tcl flow/load.tcl FORCE
	$(call stamp,$(SCAN_SETTINGS))

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || { tail -20 $(LOGS)/scan.log; exit 1; }

$(STAMPS)/detail_place: $(BUILD)/3_2_scan.odb flow/detail_place.tcl flow/repair.tcl flow/stage.tcl flow/load.tcl flow/rc.tcl flow/report.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(DETAIL_PLACE_SETTINGS))

$(BUILD)/3_3_place.odb: $(STAMPS)/detail_place
	$(OPENROAD) flow/detail_place.tcl > $(LOGS)/detail_place.log 2>&1 || { tail -20 $(LOGS)/detail_place.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_3_place.def $(REPORTS)/placement.png --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEF)
	@cat $(REPORTS)/place_timing.txt

# CHECKS
PLACED_ODB ?= $(BUILD)/3_3_place.odb

check-floorplan: $(PLACED_ODB)
	openroad -python scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) $(BUILD)/1_floorplan.odb $(PLACED_ODB)

clean-flow:
	rm -rf $(BUILD)

include flow/backend.mk
include ci.mk
include scripts/checks.mk
include flow/handoff.mk
