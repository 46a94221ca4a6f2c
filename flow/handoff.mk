# HAND-OFF VIEWS
# Every session that writes a Liberty model or a timing report loads one
# corner's Liberty only, since a second corner in the same session leaks its
# delays into the first one's arcs and hides hold misses at the top.
# A session's outputs are removed before it starts and again when it fails,
# so that a stale or partial view is never taken as up to date.
HANDOFF  := $(BUILD)/handoff
CORNERS  := slow typ fast
MODES    := func shift
export HANDOFF

LIBS_slow := $(STD_LIB_SLOW) $(MACRO_LIB_SLOW)
LIBS_typ  := $(STD_LIB_TYP) $(MACRO_LIB_TYP)
LIBS_fast := $(STD_LIB_FAST) $(MACRO_LIB_FAST)
SDC_func  := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)

HANDOFF_NETLISTS := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v
HANDOFF_SPEF     := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIB      := $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC      := $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_TIMING   := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/timing/$(mode)_$(corner).txt))

.PHONY: handoff views

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC) \
         $(HANDOFF)/summary.txt
	@cat $(HANDOFF)/summary.txt

views: handoff

# LAYOUT
$(STAMPS)/handoff_gds: $(BUILD)/6_final.gds FORCE
	$(call stamp,)

$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/handoff_gds
	@mkdir -p $(@D)
	cp $(BUILD)/6_final.gds $@.part && mv $@.part $@

# ABSTRACT AND NETLISTS
$(STAMPS)/handoff_physical: $(BUILD)/6_final.odb flow/views.tcl FORCE
	$(call stamp,DESIGN)

$(HANDOFF_NETLISTS) &: $(STAMPS)/handoff_physical
	@mkdir -p $(HANDOFF) $(LOGS)
	@rm -f $(HANDOFF_NETLISTS)
	VIEW_STEP=physical $(OPENROAD) flow/views.tcl > $(LOGS)/handoff_physical.log 2>&1 || \
	  { rm -f $(HANDOFF_NETLISTS); tail -20 $(LOGS)/handoff_physical.log; exit 1; }

# PARASITICS AND TIMING MODELS
# One session for each corner extracts the SPEF and writes the Liberty
# model in the functional mode.
define handoff_corner
$(STAMPS)/handoff_corner_$(1): $(BUILD)/6_final.odb flow/views.tcl $(SDC_FUNC) FORCE
	$$(call stamp,DESIGN LIBS_$(1) RCX_RULES RC_CORNER_SCALE)

$(HANDOFF)/$(DESIGN)_$(1).spef $(HANDOFF)/$(DESIGN)_$(1).lib &: $(STAMPS)/handoff_corner_$(1)
	@mkdir -p $(HANDOFF) $(LOGS)
	@rm -f $(HANDOFF)/$(DESIGN)_$(1).spef $(HANDOFF)/$(DESIGN)_$(1).lib
	VIEW_STEP=corner VIEW_CORNER=$(1) $$(OPENROAD) flow/views.tcl > $(LOGS)/handoff_$(1).log 2>&1 || \
	  { rm -f $(HANDOFF)/$(DESIGN)_$(1).spef $(HANDOFF)/$(DESIGN)_$(1).lib; tail -20 $(LOGS)/handoff_$(1).log; exit 1; }
endef

$(foreach corner,$(CORNERS),$(eval $(call handoff_corner,$(corner))))

# CONSTRAINTS
# The port delays count from the clock arrival at a register, so each mode's
# SDC is written with the parasitics of all three corners read.
define handoff_sdc
$(STAMPS)/handoff_sdc_$(1): $(BUILD)/6_final.odb flow/views.tcl $(SDC_$(1)) $(HANDOFF_SPEF) FORCE
	$$(call stamp,DESIGN LIBS_slow LIBS_typ LIBS_fast)

$(HANDOFF)/$(DESIGN)_$(1).sdc: $(STAMPS)/handoff_sdc_$(1)
	@mkdir -p $(HANDOFF) $(LOGS)
	@rm -f $$@
	VIEW_STEP=sdc VIEW_MODE=$(1) $$(OPENROAD) flow/views.tcl > $(LOGS)/handoff_sdc_$(1).log 2>&1 || \
	  { rm -f $$@; tail -20 $(LOGS)/handoff_sdc_$(1).log; exit 1; }
endef

$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode))))

# TIMING REPORTS
# One session for each mode and corner, with the project's SDC and that
# corner's SPEF.
define handoff_timing
$(STAMPS)/handoff_timing_$(1)_$(2): $(BUILD)/6_final.odb flow/handoff_timing.tcl $(SDC_$(1)) \
                                    $(HANDOFF)/$(DESIGN)_$(2).spef FORCE
	$$(call stamp,DESIGN LIBS_$(2))

$(HANDOFF)/timing/$(1)_$(2).txt $(HANDOFF)/timing/$(1)_$(2).rpt &: $(STAMPS)/handoff_timing_$(1)_$(2)
	@mkdir -p $(HANDOFF)/timing $(LOGS)
	@rm -f $(HANDOFF)/timing/$(1)_$(2).txt $(HANDOFF)/timing/$(1)_$(2).rpt
	TIMING_STEP=session TIMING_MODE=$(1) VIEW_CORNER=$(2) $$(OPENROAD) flow/handoff_timing.tcl \
	  > $(LOGS)/handoff_timing_$(1)_$(2).log 2>&1 || { rm -f $(HANDOFF)/timing/$(1)_$(2).txt \
	  $(HANDOFF)/timing/$(1)_$(2).rpt; tail -20 $(LOGS)/handoff_timing_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# SUMMARY
$(STAMPS)/handoff_summary: $(HANDOFF_TIMING) flow/handoff_timing.tcl FORCE
	$(call stamp,MODES CORNERS)

$(HANDOFF)/summary.txt: $(STAMPS)/handoff_summary
	@rm -f $@
	TIMING_STEP=summary TIMING_RUNS="$(HANDOFF_TIMING)" $(OPENROAD) flow/handoff_timing.tcl \
	  > $(LOGS)/handoff_summary.log 2>&1 || { rm -f $@; tail -20 $(LOGS)/handoff_summary.log; exit 1; }
