# ============================================================================
# flow.mk
# Implementation stages, redone when their inputs change
# ============================================================================

DESIGN      ?= comber_rxo
BUILD       ?= build/$(DESIGN)
NUM_THREADS ?= 8

export DESIGN NUM_THREADS
export BUILD_DIR := $(BUILD)

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
YOSYS    := yosys

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
SETUP     := flow/lib/setup.tcl flow/$(DESIGN)/setup.tcl
PNR_SETUP := $(SETUP) flow/$(DESIGN)/layer_rc.tcl

SYNTH_INPUTS := $(SETUP) flow/lib/synth.tcl constraints/func.sdc \
                $(sort $(shell find rtl -type f 2>/dev/null))

FLOORPLAN_INPUTS := $(PNR_SETUP) flow/lib/common.tcl flow/lib/floorplan.tcl \
                    flow/lib/pdn.tcl flow/lib/scan.tcl \
                    flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl

GPLACE_INPUTS := $(PNR_SETUP) flow/lib/common.tcl flow/lib/place.tcl \
                 flow/lib/scan.tcl flow/$(DESIGN)/gplace.tcl constraints/func.sdc

PLACE_INPUTS := $(PNR_SETUP) flow/lib/common.tcl flow/lib/place.tcl \
                flow/$(DESIGN)/place.tcl constraints/func.sdc

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# A stage's hash covers its input files, the tool version, the thread count
# and the hash of the stage before it. A stage whose output exists and whose
# hash matches the stored one is skipped, whatever the file dates say. Any
# tool error, or an ERROR line in the log, fails the make.
#   $(call run_stage,name,output,inputs,previous stage,tool version,command)
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@previous=$(if $(4),$$(cat $(BUILD)/$(4).sha256),none); \
	if [ -z "$$previous" ]; then echo "$(1): $(4) has no hash"; exit 1; fi; \
	hash=$$( { echo $$previous; $(5); echo threads $(NUM_THREADS); sha256sum $(3); } \
	         | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(2) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, skipped"; exit 0; \
	fi; \
	rm -f $(BUILD)/$(1).sha256; \
	echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	start=$$(date +%s); \
	if ! $(6) > $(BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	fi; \
	if grep -E -m 5 '^(\[ERROR|ERROR:|Error:)' $(BUILD)/logs/$(1).log; then \
	    echo "$(1): errors in the log"; exit 1; \
	fi; \
	if [ ! -f $(2) ]; then echo "$(1): $(2) was not written"; exit 1; fi; \
	echo $$hash > $(BUILD)/$(1).sha256; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan gplace place check-floorplan drc-map-test picture layout-picture layer-rc

synth:
	$(call run_stage,1_synth,$(BUILD)/1_synth.v,$(SYNTH_INPUTS),,$(YOSYS) -V,$(YOSYS) -c flow/lib/synth.tcl)

floorplan: synth
	$(call run_stage,2_floorplan,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),1_synth,$(OPENROAD) -version,$(OPENROAD) flow/$(DESIGN)/floorplan.tcl)

gplace: floorplan
	$(call run_stage,3_1_gplace,$(BUILD)/3_1_gplace.odb,$(GPLACE_INPUTS),2_floorplan,$(OPENROAD) -version,$(OPENROAD) flow/$(DESIGN)/gplace.tcl)

place: gplace
	$(call run_stage,3_place,$(BUILD)/3_place.odb,$(PLACE_INPUTS),3_1_gplace,$(OPENROAD) -version,$(OPENROAD) flow/$(DESIGN)/place.tcl)

# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------
# The estimates' layer and wire RC are fitted to a routed layout and its
# sign-off extraction. The fit records the tech LEF and the extraction rules
# that it holds for, and a stage stops when either has changed.
RC_RUN  ?= r13
RC_ODB  ?= $(BUILD)/6_final.odb
RC_DEF  ?= $(BUILD)/6_final.def
RC_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef

layer-rc:
	@mkdir -p $(BUILD)/logs
	RC_ODB=$(RC_ODB) RC_STEINER=$(BUILD)/steiner_lengths.txt \
	    $(OPENROAD) flow/lib/steiner_lengths.tcl > $(BUILD)/logs/steiner_lengths.log 2>&1
	python3 flow/lib/layer_rc.py $(RC_DEF) $(RC_SPEF) \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    flow/$(DESIGN)/layer_rc.tcl --run $(RC_RUN) --steiner $(BUILD)/steiner_lengths.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CHECK_STAGE selects the placed database: 3_1_gplace in CI, 3_place after
# legalization
CHECK_STAGE ?= 3_place

check-floorplan:
	@set -o pipefail; CHECK_ODB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	    | grep -E '^(pass|MISS|check_floorplan|\[ERROR|Error)'

# ----------------------------------------------------------------------------
# Violation and overflow maps
# ----------------------------------------------------------------------------
# flow/drc_map.py counts the detailed router's markers or the global router's
# overflowing gcells in bins; its test reads a known report and two that it
# must refuse
drc-map-test:
	python3 flow/drc_map.py tests/cases/drc_map/markers.rpt | diff - tests/cases/drc_map/markers.expected
	! python3 flow/drc_map.py tests/cases/drc_map/garbled.rpt
	! python3 flow/drc_map.py tests/cases/drc_map/no_bbox.rpt
	@echo "drc-map-test: pass"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# runs/layout.png is made by this target from the global placement
PICTURE_STAGE ?= 3_1_gplace

picture:
	PICTURE_ODB=$(abspath $(BUILD)/$(PICTURE_STAGE).odb) \
	PICTURE_PNG=$(abspath $(BUILD)/reports/$(PICTURE_STAGE)_density.png) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/density_picture.tcl
	test -s $(BUILD)/reports/$(PICTURE_STAGE)_density.png

# Macros and M2 to M5 signal routing of a routed database;
# runs/routed.png is made by this target
LAYOUT_ODB ?= $(BUILD)/6_final.odb

layout-picture:
	PICTURE_ODB=$(abspath $(LAYOUT_ODB)) \
	PICTURE_PNG=$(abspath $(BUILD)/reports/routed.png) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/layout_picture.tcl
	test -s $(BUILD)/reports/routed.png

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# signoff/comber_rxo.bumps.toml is generated from the floorplan and committed
bumps: floorplan
	BUMP_ODB=$(BUILD)/2_floorplan.odb BUMP_TOML=signoff/comber_rxo.bumps.toml \
	    $(OPENROAD) flow/$(DESIGN)/bumps.tcl

include flow/back.mk
