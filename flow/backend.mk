# CLOCK TREE
CTS_SETTINGS := CLOCK_ROOTS CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
                CTS_FEED_BUF CTS_FEED_DISTANCE CTS_SLEW_TARGET CTS_MACRO_LEAD CTS_MACRO_WRITE_LEAD CTS_MACRO_BUF CTS_SKEW_TARGET CTS_EXCHANGE_TARGET CTS_WRITE_POINTER_LEAD \
                CTS_PAD_CELLS CTS_LEAF_PAD CTS_REPAIR_TNS CTS_REPAIR_PASSES CTS_SHIFT_SETUP_GUARD HOLD_MARGIN \
                HALO_OTHER DONT_USE_CELLS SIGNAL_LAYERS $(RC_SETTINGS)

.PHONY: cts route eco eco-routed eco-last final layout views

cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts: $(BUILD)/3_3_place.odb flow/cts.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(REPORTS)/cts_timing.txt

# ROUTING
GRT_SETTINGS := GRT_ADJUSTMENTS GRT_GUIDE_ADJUSTMENTS GRT_CONGESTION_ITERATIONS ANTENNA_CELL ANTENNA_ITERATIONS GRT_REPAIR_PASSES GRT_REPAIR_TNS \
                GRT_GUIDE_REPAIR_PASSES SIGNAL_LAYERS $(RC_SETTINGS)
DRT_SETTINGS := FILL_CELLS DRT_END_ITERATION DRT_ANTENNA_ROUND ANTENNA_CELL DRT_THREADS

route: $(BUILD)/5_2_route.odb

$(STAMPS)/global_route: $(BUILD)/4_cts.odb flow/global_route.tcl flow/repair.tcl flow/load.tcl flow/rc.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(GRT_SETTINGS))

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || { tail -20 $(LOGS)/global_route.log; exit 1; }
	@cat $(REPORTS)/grt_summary.txt

$(STAMPS)/detail_route: $(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/load.tcl FORCE
	$(call stamp,$(DRT_SETTINGS))

$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route
	THREADS=$(DRT_THREADS) $(OPENROAD_DRT) flow/detail_route.tcl > $(LOGS)/detail_route.log 2>&1 || { tail -20 $(LOGS)/detail_route.log; exit 1; }
	@cat $(REPORTS)/drt_summary.txt

# ECO
ECO_SETTINGS := ECO_STAGE ROUTE_LAYER_RC ECO_ROUTE_FACTOR ECO_REPAIR_TNS ECO_SETUP_PASSES ECO_HOLD_PASSES \
                ECO_GRT_ANTENNA_ITERATIONS ECO_GRT_CRITICAL_NETS ECO_DESIGN_MARGIN ECO_HOLD_MARGIN ANTENNA_CELL FILL_CELLS DRT_END_ITERATION GRT_GUIDE_ADJUSTMENTS \
                GRT_CONGESTION_ITERATIONS RCX_RULES SIGNAL_LAYERS $(RC_SETTINGS) \
                DONT_USE_CELLS THREADS DRT_THREADS

eco: $(BUILD)/5_3_eco.odb

$(STAMPS)/eco: $(BUILD)/5_2_route.odb flow/eco.tcl flow/eco_shift.tcl flow/eco_procs.tcl flow/stage.tcl flow/load.tcl flow/rc.tcl flow/report.tcl flow/extract.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
ifeq ($(ECO_STAGE),1)
	$(OPENROAD) flow/eco_shift.tcl > $(LOGS)/eco_shift.log 2>&1 || { tail -20 $(LOGS)/eco_shift.log; exit 1; }
	@cat $(REPORTS)/eco_shift_summary.txt
	THREADS=$(DRT_THREADS) $(OPENROAD_DRT) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	@cat $(REPORTS)/eco_summary.txt
else
	@echo "ECO stage off (ECO_STAGE = $(ECO_STAGE)): the routed database goes on to the finish unchanged"
	cp $(BUILD)/5_2_route.odb $@.part && mv $@.part $@
endif

# ROUTED ECO
# Each round's extraction runs alone (flow/eco_extract.tcl) and the round
# reads its SPEF, so that the round's database keeps the router's patches.
ECO_ROUTED_SETTINGS := ECO_ROUTED_STAGE ECO_SHIFT_HOLD_MARGIN ECO_ROUTED_HOLD_MARGIN ECO_ROUTED_DESIGN_MARGIN ECO_MACRO_PIN_SLEW \
                       ECO_MACRO_PIN_BUFFER ECO_CLOCK_MOVE_SLEW ECO_ROUTED_DRT_END_ITERATION ECO_ROUTED_ANTENNA_ROUNDS ECO_ANTENNA_MARGIN ECO_GRT_CRITICAL_NETS GRT_CONGESTION_ITERATIONS ECO_HOLD_PASSES ECO_ROUTE_FACTOR \
                       CLOCK_ROOTS CTS_PAD_CELLS ANTENNA_CELL FILL_CELLS DRT_END_ITERATION GRT_GUIDE_ADJUSTMENTS RCX_RULES RC_CORNER_SCALE SIGNAL_LAYERS \
                       $(RC_SETTINGS) DONT_USE_CELLS THREADS DRT_THREADS

eco-routed: $(BUILD)/5_4_eco.odb

$(STAMPS)/eco_routed: $(BUILD)/5_3_eco.odb flow/eco_extract.tcl flow/eco_routed_shift.tcl flow/eco_routed.tcl flow/eco_routed_antenna.tcl flow/eco_procs.tcl \
                      flow/stage.tcl flow/load.tcl flow/rc.tcl flow/report.tcl flow/extract.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,$(ECO_ROUTED_SETTINGS))

$(BUILD)/5_4_eco.odb: $(STAMPS)/eco_routed
ifeq ($(ECO_ROUTED_STAGE),1)
	ECO_EXTRACT_INPUT=5_3_eco.odb ECO_EXTRACT_BASE=eco_routed_shift $(OPENROAD) flow/eco_extract.tcl > $(LOGS)/eco_extract_shift.log 2>&1 || \
	  { tail -20 $(LOGS)/eco_extract_shift.log; exit 1; }
	$(OPENROAD) flow/eco_routed_shift.tcl > $(LOGS)/eco_routed_shift.log 2>&1 || { tail -20 $(LOGS)/eco_routed_shift.log; exit 1; }
	@cat $(REPORTS)/eco_routed_shift_summary.txt
	ECO_EXTRACT_INPUT=5_4_shift.odb ECO_EXTRACT_BASE=eco_routed_func $(OPENROAD) flow/eco_extract.tcl > $(LOGS)/eco_extract_func.log 2>&1 || \
	  { tail -20 $(LOGS)/eco_extract_func.log; exit 1; }
	THREADS=$(DRT_THREADS) $(OPENROAD_DRT) flow/eco_routed.tcl > $(LOGS)/eco_routed.log 2>&1 || { tail -20 $(LOGS)/eco_routed.log; exit 1; }
	THREADS=$(DRT_THREADS) $(OPENROAD_DRT) flow/eco_routed_antenna.tcl > $(LOGS)/eco_routed_antenna.log 2>&1 || \
	  { tail -20 $(LOGS)/eco_routed_antenna.log; exit 1; }
	@cat $(REPORTS)/eco_routed_summary.txt
else
	@echo "Routed ECO off (ECO_ROUTED_STAGE = $(ECO_ROUTED_STAGE)): the ECO's database goes on to the finish unchanged"
	cp $(BUILD)/5_3_eco.odb $@.part && mv $@.part $@
endif

# LAST VIOLATIONS
# Drivers at their capacitance limit, hold endpoints and scan links over the
# antenna ratio that the routed ECO leaves, on the extraction of its result
# (flow/eco_last.tcl).
ECO_LAST_SETTINGS := ECO_ROUTED_STAGE ECO_ROUTED_ANTENNA_ROUNDS ECO_ANTENNA_MARGIN ANTENNA_CELL ECO_LAST_HOLD_MARGIN ECO_LAST_SETUP_GUARD ECO_LAST_SETUP_PASSES ECO_LAST_SETUP_TNS ECO_LAST_HOLD_CELL ECO_LAST_CAP_MARGIN ECO_LAST_MACRO_SLEW ECO_LINK_BUFFER ECO_LINK_SPAN \
                     ECO_ROUTED_DRT_END_ITERATION ECO_ROUTE_FACTOR FILL_CELLS GRT_GUIDE_ADJUSTMENTS GRT_CONGESTION_ITERATIONS \
                     ECO_GRT_CRITICAL_NETS RCX_RULES RC_CORNER_SCALE SIGNAL_LAYERS $(RC_SETTINGS) DONT_USE_CELLS THREADS DRT_THREADS

eco-last: $(BUILD)/5_5_eco.odb

$(STAMPS)/eco_last: $(BUILD)/5_4_eco.odb flow/eco_extract.tcl flow/eco_last.tcl flow/eco_procs.tcl flow/stage.tcl flow/load.tcl \
                    flow/rc.tcl flow/report.tcl flow/extract.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(ECO_LAST_SETTINGS))

$(BUILD)/5_5_eco.odb: $(STAMPS)/eco_last
ifeq ($(ECO_ROUTED_STAGE),1)
	ECO_EXTRACT_INPUT=5_4_eco.odb ECO_EXTRACT_BASE=eco_last $(OPENROAD) flow/eco_extract.tcl > $(LOGS)/eco_extract_last.log 2>&1 || \
	  { tail -20 $(LOGS)/eco_extract_last.log; exit 1; }
	THREADS=$(DRT_THREADS) $(OPENROAD_DRT) flow/eco_last.tcl > $(LOGS)/eco_last.log 2>&1 || { tail -20 $(LOGS)/eco_last.log; exit 1; }
	@cat $(REPORTS)/eco_last_summary.txt
else
	@echo "Last stage off with the routed ECO (ECO_ROUTED_STAGE = $(ECO_ROUTED_STAGE))"
	cp $(BUILD)/5_4_eco.odb $@.part && mv $@.part $@
endif

# FINISH
FINISH_SETTINGS := $(RC_SETTINGS) RCX_RULES FILL_CELLS
GDS_SETTINGS    := KLAYOUT_TECH GDS_LAYER_MAP GDS_FILES GDS_ALLOW_EMPTY TECH_LEF STD_LEF MACRO_LEF

final: $(BUILD)/6_final.gds

$(STAMPS)/finish: $(BUILD)/5_5_eco.odb flow/finish.tcl flow/stage.tcl flow/load.tcl flow/rc.tcl flow/report.tcl flow/extract.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call stamp,$(FINISH_SETTINGS))

$(BUILD)/6_final.odb: $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }
	@cat $(REPORTS)/final_summary.txt

$(STAMPS)/gds: $(BUILD)/6_final.odb scripts/def_to_gds.py FORCE
	$(call stamp,$(GDS_SETTINGS))

$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) scripts/def_to_gds.py $(BUILD)/6_final.def $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/6_final.def $(REPORTS)/layout.png --lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEF)
	@tail -3 $(LOGS)/gds.log

layout: $(BUILD)/6_final.gds
