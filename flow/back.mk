# ============================================================================
# back.mk
# Clock tree, routing and finishing stages
# ============================================================================

CTS_INPUTS    := $(PNR_SETUP) flow/lib/common.tcl flow/lib/cts.tcl flow/lib/scan.tcl \
                 flow/$(DESIGN)/clock.tcl constraints/func.sdc

GROUTE_INPUTS := $(PNR_SETUP) flow/lib/common.tcl flow/lib/route.tcl \
                 flow/$(DESIGN)/groute.tcl constraints/func.sdc

DROUTE_INPUTS := $(PNR_SETUP) flow/lib/common.tcl flow/lib/route.tcl \
                 flow/$(DESIGN)/droute.tcl constraints/func.sdc

ECO_INPUTS    := $(PNR_SETUP) flow/lib/common.tcl flow/lib/route.tcl flow/lib/eco.tcl flow/lib/cts.tcl \
                 flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_apply.tcl constraints/func.sdc

VIEWS_INPUTS  := $(PNR_SETUP) flow/lib/common.tcl flow/$(DESIGN)/views.tcl constraints/func.sdc constraints/shift.sdc

FINAL_INPUTS  := $(PNR_SETUP) flow/lib/common.tcl flow/lib/route.tcl \
                 flow/lib/finish.tcl flow/$(DESIGN)/finish.tcl constraints/func.sdc

# The detailed route and the ECO's route are the longest stages and run
# alone, so they take 14 threads. The count is part of their hash.
ROUTE_THREADS  ?= 14
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)
ROUTE_VERSION  := $(OPENROAD) -version; echo route threads $(ROUTE_THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: cts groute droute eco final views

cts: place
	$(call run_stage,4_cts,$(BUILD)/4_cts.odb,$(CTS_INPUTS),3_place,$(OPENROAD) -version,$(OPENROAD) flow/$(DESIGN)/clock.tcl)

groute: cts
	$(call run_stage,5_1_grt,$(BUILD)/5_1_grt.odb,$(GROUTE_INPUTS),4_cts,$(OPENROAD) -version,$(OPENROAD) flow/$(DESIGN)/groute.tcl)

droute: groute
	$(call run_stage,5_2_route,$(BUILD)/5_2_route.odb,$(DROUTE_INPUTS),5_1_grt,$(ROUTE_VERSION),$(OPENROAD_ROUTE) flow/$(DESIGN)/droute.tcl)

# The timing ECO repairs what extraction shows on the routed database, and
# passes a clean one through unchanged
eco: droute
	$(call run_stage,5_3_eco,$(BUILD)/5_3_eco.odb,$(ECO_INPUTS),5_2_route,$(ROUTE_VERSION),$(OPENROAD_ROUTE) flow/$(DESIGN)/eco.tcl)

final: eco
	$(call run_stage,6_final,$(BUILD)/6_final.gds,$(FINAL_INPUTS),5_3_eco,$(OPENROAD) -version,$(OPENROAD) flow/$(DESIGN)/finish.tcl)

# Hand-off views: GDS, netlist, abstract, corner SPEFs, mode SDCs and model
# constraints, then one timing model for each corner, each in a session of its own
views: final
	$(call run_stage,7_views,$(BUILD)/views/model_ff.sdc,$(VIEWS_INPUTS),6_final,$(OPENROAD) -version,env VIEW_STEP=layout $(OPENROAD) flow/$(DESIGN)/views.tcl)
	$(call run_stage,7_views_shift,$(BUILD)/views/$(DESIGN)_shift.sdc,$(VIEWS_INPUTS),7_views,$(OPENROAD) -version,env VIEW_STEP=shift $(OPENROAD) flow/$(DESIGN)/views.tcl)
	$(call run_stage,7_views_ss,$(BUILD)/views/$(DESIGN)_ss.lib,$(VIEWS_INPUTS),7_views_shift,$(OPENROAD) -version,env VIEW_STEP=ss $(OPENROAD) flow/$(DESIGN)/views.tcl)
	$(call run_stage,7_views_tt,$(BUILD)/views/$(DESIGN)_tt.lib,$(VIEWS_INPUTS),7_views_ss,$(OPENROAD) -version,env VIEW_STEP=tt $(OPENROAD) flow/$(DESIGN)/views.tcl)
	$(call run_stage,7_views_ff,$(BUILD)/views/$(DESIGN)_ff.lib,$(VIEWS_INPUTS),7_views_tt,$(OPENROAD) -version,env VIEW_STEP=ff $(OPENROAD) flow/$(DESIGN)/views.tcl)
