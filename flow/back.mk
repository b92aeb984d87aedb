# ============================================================================
# back.mk
# Clock tree stage
# ============================================================================

CTS_INPUTS    := $(SETUP) flow/lib/common.tcl flow/lib/cts.tcl \
                 flow/$(DESIGN)/clock.tcl constraints/func.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: cts

cts: place
	$(call run_stage,4_cts,$(BUILD)/4_cts.odb,$(CTS_INPUTS),3_place,$(OPENROAD) -version,$(OPENROAD) flow/$(DESIGN)/clock.tcl)
