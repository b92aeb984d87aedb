# ============================================================================
# checks.mk
# Own checks of the targets that sign-off does not measure
# ============================================================================

DESIGN ?= comber_rxo
BUILD  ?= build/$(DESIGN)

# ----------------------------------------------------------------------------
# Inputs, all of which may be given on the command line
# ----------------------------------------------------------------------------
CHECK_ODB        ?= $(BUILD)/6_final.odb
CHECK_SIGNOFF    ?= build/signoff/$(DESIGN)
CHECK_RESULTS    ?= $(BUILD)/reports/checks
CHECK_WORK       ?= $(BUILD)/checks
CHECK_CHAINS     ?= $(BUILD)/reports/scan_chains.txt
CHECK_REPORTS    ?= $(BUILD)/reports
CHECK_STAGES     ?= 3_place:place 4_cts:cts 5_1_grt:grt 5_2_route:route 5_3_eco:route
CHECK_PROPAGATED ?= 1
CHECK_THREADS    ?= 3
HOLD_PATTERN     ?= hold*
CORR_SPEF        ?= $(CHECK_SIGNOFF)/parasitics/SS.spef
CORR_ESTIMATE    ?= placement
POWER_SPEF       ?= $(CHECK_SIGNOFF)/parasitics/TT.spef
CLOCK_SPEF_SS    ?= $(CHECK_SIGNOFF)/parasitics/SS.spef
CLOCK_SPEF_TT    ?= $(CHECK_SIGNOFF)/parasitics/TT.spef
CLOCK_SPEF_FF    ?= $(CHECK_SIGNOFF)/parasitics/FF.spef
CLOCK_SDC_FUNC   ?=
CLOCK_SDC_SHIFT  ?=
CLOCK_SKEW_BUDGET ?= ss 60 ff 45
POWER_PLUSARGS   ?= +test=workload +period_ns=1.176

CHECK_ENV := BUILD_DIR=$(BUILD) CHECK_ODB=$(CHECK_ODB) CHECK_SIGNOFF=$(CHECK_SIGNOFF) \
             CHECK_RESULTS=$(CHECK_RESULTS) CHECK_WORK=$(CHECK_WORK) CHECK_CHAINS=$(CHECK_CHAINS) \
             CHECK_PROPAGATED=$(CHECK_PROPAGATED)
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_PYTHON   := $(or $(PYTHON_EXE),python3)
GATES          := $(CHECK_WORK)/gates

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# The result file is removed first. A command that fails without writing
# one leaves a MISS line naming its log, so no stale pass remains.
#   $(call own_check,name,command)
define own_check
	@mkdir -p $(CHECK_RESULTS) $(CHECK_WORK)
	@rm -f $(CHECK_RESULTS)/$(1).txt
	@echo "$(1): running, log in $(CHECK_WORK)/$(1).log"
	@if ! ( $(2) ) > $(CHECK_WORK)/$(1).log 2>&1; then \
	    grep -E -v 'WARNING STA-1(111|212|140)' $(CHECK_WORK)/$(1).log | tail -n 8; \
	    if [ ! -s $(CHECK_RESULTS)/$(1).txt ]; then \
	        printf '%-16s %-14s %-16s MISS  cannot run: see %s\n' $(1) - - $(CHECK_WORK)/$(1).log > $(CHECK_RESULTS)/$(1).txt; \
	    fi; \
	    cat $(CHECK_RESULTS)/$(1).txt; exit 1; \
	fi
	@cat $(CHECK_RESULTS)/$(1).txt
	@! grep -q ' MISS ' $(CHECK_RESULTS)/$(1).txt
endef

# Verilator build, redone only when its inputs change
#   $(call gate_build,folder,top,extra flags,bench files)
define gate_build
	@hash=$$( { verilator --version; echo "$(3)"; cat $(GATES)/netlist.v $(GATES)/cells.v $(GATES)/stubs.v \
	            $(GATES)/*.svh $(4); } | sha256sum | cut -d' ' -f1 ); \
	if [ -x $(1)/simulation ] && [ "$$hash" = "$$(cat $(1)/inputs.sha256 2>/dev/null)" ]; then \
	    echo "$(2): simulation model unchanged"; exit 0; \
	fi; \
	rm -rf $(1); mkdir -p $(1); \
	echo "$(2): building the simulation model, log in $(1).log"; \
	timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -O1 \
	    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique $(3) \
	    --top-module $(2) -Mdir $(1) -o simulation -I$(GATES) -Itb -Itb/models \
	    $(GATES)/cells.v $(GATES)/stubs.v $(MACRO_MODELS) $(GATES)/netlist.v $(4) > $(1).log 2>&1 \
	    || { tail -n 20 $(1).log; echo "$(2): the simulation model does not build"; exit 1; }; \
	echo $$hash > $(1)/inputs.sha256
endef

MACRO_MODELS := tb/models/crx_mem_fault_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                tb/models/fakeram7_256x32.sv tb/models/fakeregfile_64x64.sv
BENCH_FILES  := tb/crx_tb_if.sv tb/crx_tb_pkg.sv tb/crx_tb_env.sv tb/crx_tb_tests.sv tb/comber_rxo_tb.sv \
                tests/power/crx_power_tb.sv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
OWN_CHECKS  := check-scan check-slvt check-idle-power check-hold-buffers check-correlation \
               check-stage-wns check-clock-tree
CLOCK_TREES := clock-tree-ss clock-tree-tt clock-tree-ff

.PHONY: own-checks gate-netlist $(OWN_CHECKS) $(CLOCK_TREES) check-clock-tree-test \
        $(foreach corner,ss tt ff,clock-func-$(corner) clock-shift-$(corner))

# The checks run CHECK_JOBS at a time, and every one runs to its end
CHECK_JOBS ?= 3

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(CHECK_JOBS) $(OWN_CHECKS) || status=1; \
	missed=$$(cat $(CHECK_RESULTS)/*.txt 2>/dev/null | grep -c ' MISS ' || true); \
	echo "own checks: $$missed results missed"; \
	[ $$status -eq 0 ] && [ $$missed -eq 0 ]

# Netlist of the database, cell models and scan chains
gate-netlist:
	$(call own_check,gate_netlist,$(CHECK_ENV) CHECK_GATES=$(GATES) $(CHECK_OPENROAD) checks/gate_netlist.tcl \
	    && CHECK_GATES=$(GATES) yosys -q -c checks/cell_models.tcl)

check-scan: gate-netlist
	$(call gate_build,$(CHECK_WORK)/scan_model,crx_scan_shift_tb,,checks/scan_shift_tb.sv)
	$(call own_check,scan,timeout 1800 $(CHECK_WORK)/scan_model/simulation > $(CHECK_WORK)/scan_shift.log 2>&1; \
	    cat $(CHECK_WORK)/scan_shift.log; \
	    passed=$$(sed -n 's/^SCAN CHAINS \([0-9]*\) of \([0-9]*\)$$/\1 \2/p' $(CHECK_WORK)/scan_shift.log); \
	    [ -n "$$passed" ] || exit 1; set -- $$passed; \
	    state=$$([ $$1 -eq $$2 ] && grep -q '^SCAN PASS$$' $(CHECK_WORK)/scan_shift.log && echo pass || echo MISS); \
	    printf '%-16s %-14s %-16s %s  chains shifted through on %s\n' scan "$$1 of $$2" "all" $$state \
	        $(notdir $(CHECK_ODB)) > $(CHECK_RESULTS)/scan.txt)

check-slvt:
	$(call own_check,slvt,$(CHECK_ENV) $(CHECK_OPENROAD) checks/slvt_share.tcl)

check-hold-buffers:
	$(call own_check,hold_buffers,$(CHECK_ENV) HOLD_PATTERN='$(HOLD_PATTERN)' $(CHECK_OPENROAD) checks/hold_buffers.tcl)

check-idle-power: gate-netlist
	$(call gate_build,$(CHECK_WORK)/power_model,crx_power_tb,--trace-saif --trace-underscore,$(BENCH_FILES))
	$(call own_check,idle_power,ulimit -s unlimited \
	    && $(CHECK_PYTHON) checks/power_activity.py --simulator $(CHECK_WORK)/power_model/simulation \
	        --netlist $(GATES)/netlist.v --work $(CHECK_WORK)/power --plusargs '$(POWER_PLUSARGS)' \
	        --jobs $(CHECK_THREADS) \
	    && $(CHECK_ENV) POWER_SPEF=$(POWER_SPEF) $(CHECK_OPENROAD) checks/idle_power.tcl)

check-correlation:
	$(call own_check,correlation,$(CHECK_ENV) CORR_SPEF=$(CORR_SPEF) CORR_ESTIMATE=$(CORR_ESTIMATE) \
	    CORR_PHASE=extracted $(CHECK_OPENROAD) checks/correlation.tcl \
	    && $(CHECK_ENV) CORR_SPEF=$(CORR_SPEF) CORR_ESTIMATE=$(CORR_ESTIMATE) \
	    CORR_PHASE=estimate $(CHECK_OPENROAD) checks/correlation.tcl)

check-stage-wns:
	$(call own_check,stage_wns,$(CHECK_ENV) CHECK_REPORTS=$(CHECK_REPORTS) CHECK_STAGES='$(CHECK_STAGES)' \
	    $(CHECK_OPENROAD) checks/stage_wns.tcl)

# Each corner runs the functional mode, then the shift mode, whose session
# judges the slew of both. The shift session runs even when the functional
# one misses (its skew budget), and a corner's miss does not stop the next
# corner.
#   $(call clock_func,corner,spef) and $(call clock_shift,corner,spef)
define clock_func
	$(call own_check,clock_tree_$(1),$(CHECK_ENV) CLOCK_CORNER=$(1) CLOCK_MODE=func CLOCK_SPEF=$(2) \
	    CLOCK_SDC=$(CLOCK_SDC_FUNC) CLOCK_SKEW_BUDGET='$(CLOCK_SKEW_BUDGET)' $(CHECK_OPENROAD) checks/clock_tree.tcl)
endef

define clock_shift
	$(call own_check,clock_slew_$(1),$(CHECK_ENV) CLOCK_CORNER=$(1) CLOCK_MODE=shift CLOCK_SPEF=$(2) \
	    CLOCK_SDC=$(CLOCK_SDC_SHIFT) $(CHECK_OPENROAD) checks/clock_tree.tcl)
endef

check-clock-tree:
	@failed=0; for target in $(CLOCK_TREES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

$(CLOCK_TREES): clock-tree-%:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-func-$* || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-shift-$* || status=1; \
	exit $$status

clock-func-ss:
	$(call clock_func,ss,$(CLOCK_SPEF_SS))

clock-shift-ss:
	$(call clock_shift,ss,$(CLOCK_SPEF_SS))

clock-func-tt:
	$(call clock_func,tt,$(CLOCK_SPEF_TT))

clock-shift-tt:
	$(call clock_shift,tt,$(CLOCK_SPEF_TT))

clock-func-ff:
	$(call clock_func,ff,$(CLOCK_SPEF_FF))

clock-shift-ff:
	$(call clock_shift,ff,$(CLOCK_SPEF_FF))

# Bad inputs at TT on placement parasitics: functional constraints with no
# clock-path limit, shift constraints with a limit of 1 ps and a skew budget
# of 0.001 ps. Both modes and the budget must be reported and the corner
# must fail.
CLOCK_TEST := $(CHECK_WORK)/clock_tree_test

check-clock-tree-test:
	@rm -rf $(CLOCK_TEST)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-tt \
	    CHECK_RESULTS=$(CLOCK_TEST)/results CHECK_WORK=$(CLOCK_TEST)/work CLOCK_SPEF_TT=placement \
	    CLOCK_SDC_FUNC=tests/cases/clock_tree/no_limit.sdc CLOCK_SDC_SHIFT=tests/cases/clock_tree/limit_1ps.sdc \
	    CLOCK_SKEW_BUDGET='tt 0.001'
	grep -q ' MISS .*func: no clock-path slew limit in no_limit.sdc' $(CLOCK_TEST)/results/clock_slew_tt.txt
	grep -E -q '^clock_skew_tt +[0-9.]+ ps +0.001 ps +MISS .*register clock arrivals at tt' \
	    $(CLOCK_TEST)/results/clock_skew_tt.txt
	grep -E -q 'shift: worst [0-9.]+ ps at .*, [1-9][0-9]* of [0-9]+ pins over \(limit apb_clk 1, core_clk 1 ps;' \
	    $(CLOCK_TEST)/results/clock_slew_tt.txt
	@echo "check-clock-tree-test: pass"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The port timing of each corner is redone on the views' own netlist and
# SPEF, one corner at a time (about 5 minutes each). VIEWS and VIEWS_DEF
# name another set of views and its layout.
VIEWS         ?= $(BUILD)/views
VIEWS_DEF     ?= $(BUILD)/6_final.def
VIEWS_CORNERS := ss tt ff
VIEWS_CASE    := --plan tests/cases/views/plan.toml --constraints constraints \
                 --lef tests/cases/views/good.lef --netlist tests/cases/views/ports.v \
                 --liberty ss=tests/cases/views/good_ss.lib --timing ss=tests/cases/views/timing_ss.rpt \
                 --only lef_plan,lef_supplies,netlist_spec,netlist_lef,netlist_lib_ss,setup_ss,hold_ss,clock_to_output_ss

.PHONY: views-check views-check-test

views-check:
	$(call own_check,views,for corner in $(VIEWS_CORNERS); do \
	    $(CHECK_ENV) VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS) VIEWS_TIMING=$(CHECK_WORK)/views_timing_$$corner.rpt \
	        $(CHECK_OPENROAD) checks/views_timing.tcl || exit 1; \
	    done; \
	    $(CHECK_PYTHON) checks/views_check.py --plan checks/views_check.toml --constraints constraints \
	        --views $(VIEWS) --def $(VIEWS_DEF) --result $(CHECK_RESULTS)/views.txt \
	        $(foreach corner,$(VIEWS_CORNERS),--timing $(corner)=$(CHECK_WORK)/views_timing_$(corner).rpt))

# The check on excerpts of five pins: the excerpt as written passes and each
# bad one fails with the expected lines
views-check-test:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_PYTHON) checks/views_check.py $(VIEWS_CASE) | diff - tests/cases/views/good.expected
	! $(CHECK_PYTHON) checks/views_check.py $(VIEWS_CASE) --lef tests/cases/views/pin_moved.lef > $(CHECK_WORK)/views_case.txt
	diff $(CHECK_WORK)/views_case.txt tests/cases/views/pin_moved.expected
	! $(CHECK_PYTHON) checks/views_check.py $(VIEWS_CASE) --liberty ss=tests/cases/views/port_missing_ss.lib > $(CHECK_WORK)/views_case.txt
	diff $(CHECK_WORK)/views_case.txt tests/cases/views/port_missing.expected
	! $(CHECK_PYTHON) checks/views_check.py $(VIEWS_CASE) --liberty ss=tests/cases/views/setup_shifted_ss.lib > $(CHECK_WORK)/views_case.txt
	diff $(CHECK_WORK)/views_case.txt tests/cases/views/setup_shifted.expected
	! $(CHECK_PYTHON) checks/views_check.py $(VIEWS_CASE) --liberty ss=tests/cases/views/cut_ss.lib > $(CHECK_WORK)/views_case.txt
	diff $(CHECK_WORK)/views_case.txt tests/cases/views/cut.expected
	@echo "views-check-test: pass"
