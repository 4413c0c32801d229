# Die registration voter: synthesis, layout and checks of drv_stripe and drv_top.
# A stage is redone when the hash of its inputs changes (scripts/stamp.py).

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

include tools/tools.mk

comma := ,
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build
STAMP = $(PYTHON) scripts/stamp.py
LEVELS := drv_stripe drv_top

# kit: ASAP7 slow corner, RVT and LVT; SLVT stays out while timing allows
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VT := RVT LVT
slow_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
CELL_LIBS := $(foreach vt,$(VT),$(call slow_libs,$(vt)))
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin; the rest is the platform's own list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# RTL, constraints and views of each level
rtl_files = $(if $(wildcard $(1)),$(shell $(PYTHON) scripts/design_files.py $(1)),$(error $(1) is missing))
RTL_drv_top = $(call rtl_files,design.json)
RTL_drv_stripe = $(call rtl_files,designs/drv_stripe.json)
SDC_drv_top := flow/drv_top.func.sdc
SDC_drv_stripe := flow/drv_stripe.func.sdc

# The partition's abstract for the top: LEF and one Liberty file per corner
# (ss, tt, ff), written by the layout of drv_stripe.
export STRIPE_VIEWS := $(BUILD)/drv_stripe/views
STRIPE_SLOW_LIB := $(STRIPE_VIEWS)/drv_stripe_ss.lib

# The top sees the partition as a black box, timed by the slow view of its layout.
BLACKBOX_drv_top := drv_stripe
BLACKBOX_drv_stripe :=
MACRO_LIBS_drv_stripe := $(SRAM_LIB)
MACRO_LIBS_drv_top = $(STRIPE_SLOW_LIB) $(SRAM_LIB)

.PHONY: all FORCE cases model-test bench design synth place layout check-layout early equiv ci signoff lanes clean
FORCE:

all: cases synth layout equiv

# test cases from the reference model
$(BUILD)/cases.hash: FORCE
	@$(STAMP) $@ $(sort $(wildcard model/*.py))

$(BUILD)/cases.done: $(BUILD)/cases.hash
	$(PYTHON) model/make_cases.py
	touch $@

cases: $(BUILD)/cases.done

model-test:
	$(PYTHON) -m pytest -q model

# testbench and design description, through the sign-off command
bench: bench-drv_top

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage$(if $(filter drv_top,$*),$(comma)mutants) --out $(BUILD)/signoff/bench_$*

design: $(addprefix design-,$(LEVELS))

design-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design --out $(BUILD)/signoff/$*_design

# synthesis
# $(call synthesize,TOP,FOLDER,FILES,MACRO_LIBS,BLACKBOX[,SDC])
synthesize = mkdir -p $(2) && $(SYNTH_RUN) top=$(1) out=$(2)/synth.v sdc=$(or $(6),$(SDC_$(1))) \
  files="$(3)" libs="$(CELL_LIBS)" macro_libs="$(4)" dont_use="$(DONT_USE)" blackbox="$(5)" \
  reports=$(2)/synth_reports stages=$(2)/synth_stages > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; exit 1; }; \
  if grep -E '$(SYNTH_LOG_ERRORS)' $(2)/synth.log; then rm -f $(2)/synth.v; exit 1; fi; \
  grep -h -E '$(SYNTH_LOG_SUMMARY)' $(2)/synth.log || true

.SECONDEXPANSION:
$(BUILD)/%/synth.hash: $$(MACRO_LIBS_$$*) FORCE
	@$(STAMP) $@ --text "$(SYNTH_RUN) $(CELL_LIBS) $(DONT_USE) $(BLACKBOX_$*)" \
	  $(RTL_$*) $(SDC_$*) $(MACRO_LIBS_$*) $(TOOL_FILES)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	$(call synthesize,$*,$(@D),$(RTL_$*),$(MACRO_LIBS_$*),$(BLACKBOX_$*))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# layout: floorplan to GDS at both levels, and the partition's views
STRIPE_NETLIST := $(BUILD)/drv_stripe/synth.v
TOP_NETLIST := $(BUILD)/drv_top/synth.v
STRIPE_SDC := $(SDC_drv_stripe)
TOP_SDC := $(SDC_drv_top)
-include flow/pnr.mk

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.def)
layout: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds) stripe-views

# what CI requires of each routed level
check-layout: layout
	$(PYTHON) scripts/check_layout.py $(foreach level,$(LEVELS),$(level)=$(BUILD)/$(level))

# constraints and taps on each level's placed design
early: $(addprefix early-,$(LEVELS))

early-%: $(BUILD)/%/place.def
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def --out $(BUILD)/signoff/early_$*

# the top is timed by the partition's views at every corner
early-drv_top: stripe-views

# Equivalence of each level's routed netlist to the RTL. Scan outputs are
# taken off both sides and scan_en is held low.
last_netlist = $(BUILD)/$(1)/final.v
# repair after the clock tree also takes SLVT cells
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(call slow_libs,$(vt)))

$(BUILD)/%/equiv.hash: $(BUILD)/%/final.v FORCE
	@$(STAMP) $@ --text "$(EQUIV_RUN) $(EQUIV_CELL_LIBS)" $(call last_netlist,$*) $(RTL_$*) $(TOOL_FILES)

$(BUILD)/%/equiv.done: $(BUILD)/%/equiv.hash
	EQUIV_FILES="$(RTL_$*)" EQUIV_LIBS="$(EQUIV_CELL_LIBS) $(SRAM_LIB)" EQUIV_BOXES="$(BLACKBOX_$*)" \
	EQUIV_CLOCKS="clk ring_clk" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE="scan_out" \
	EQUIV_RESETS="rst_n=0 ring_rst_n=0" EQUIV_RESET_CYCLES=4 \
	EQUIV_STAGES=$(or $(STAGES_$*),$(BUILD)/$*/synth_stages) \
	  $(EQUIV_RUN) $(notdir $*) $(call last_netlist,$*) $(BUILD)/$*/equiv
	touch $@

equiv: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv.done)

# Flat timing across both levels at the slow, typical and fast corners in
# both modes, with the clock figures from the same runs, and the SLVT share
# per level
FLAT_REPORTS := $(BUILD)/flat
FLAT_SESSIONS := SS_func SS_shift TT_func TT_shift FF_func FF_shift

# $(call flat_timing,PARTITION_FOLDER,REPORTS[,TOP_FOLDER,TOP_SDC])
define flat_timing
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  out=$(2)/$$session; rm -rf $$out; mkdir -p $$out; \
	  FLAT_TOP_NETLIST=$(or $(3),$(BUILD)/drv_top)/final.v FLAT_STRIPE_NETLIST=$(1)/final.v \
	  FLAT_TOP_SPEF=$(or $(3),$(BUILD)/drv_top)/final.spef FLAT_STRIPE_SPEF=$(1)/final.spef \
	  FLAT_SDC=$(or $(4),$(SDC_drv_top)) FLAT_CORNER=$${session%_*} SDC_MODE=$${session#*_} FLAT_REPORTS=$$out \
	    $(PNR_RUN) flow/flat/flat_timing.tcl > $$out/flat_timing.log 2>&1 || failed=1; \
	  if [ -f $$out/summary.txt ]; then cat $$out/summary.txt; else tail -n 5 $$out/flat_timing.log; fi; \
	done; \
	$(PYTHON) scripts/clock_tree_figures.py $(foreach session,$(FLAT_SESSIONS),$(2)/$(session)/clock_sinks.txt) \
	  || failed=1; \
	[ $$failed -eq 0 ]
endef

.PHONY: flat-timing vt-share
flat-timing: layout
	$(call flat_timing,$(BUILD)/drv_stripe,$(FLAT_REPORTS))

vt-share: layout
	$(PYTHON) scripts/vt_share.py $(BUILD)/drv_stripe/final.v $(BUILD)/drv_top/final.v

# The top's static drop from the bumps to the partitions' supply pins, which
# stands in for the sign-off drop check at the top (see runs/ir.rst). It takes
# the power figures of both levels' sign-off runs.
.PHONY: grid-drop eco-grid-drop
GRID_DROP_SUPPLY := 0.7
# $(call grid_drop,PARTITION_REPORT,TOP_POWER,REPORT[,TOP_FOLDER,PARTITION_VIEWS,LIMITS_SUFFIX])
grid_drop = mkdir -p $(dir $(3)) && \
  $(PYTHON) scripts/grid_drop.py --def $(or $(4),$(BUILD)/drv_top)/final.def \
  --lef $(or $(5),$(STRIPE_VIEWS))/drv_stripe.lef --macro-lef $(PLATFORM)/lef/fakeram_256x64.lef \
  --config signoff/drv_top.shared.toml --top-limits signoff/drv_top$(6).limits.toml \
  --partition-limits signoff/drv_stripe$(6).limits.toml \
  --partition-report $(1) --top-power $(2) \
  --rules $(PLATFORM)/rcx_patterns.rules --rc $(PLATFORM)/setRC.tcl \
  --supply $(GRID_DROP_SUPPLY) --report $(3)

grid-drop: layout
	$(call grid_drop,$(BUILD)/signoff/drv_stripe/report.json,$(BUILD)/signoff/drv_top/power/instances.tsv,$(BUILD)/signoff/grid_drop/report.txt)

# The change leaves the top's grid as it is; only the partitions' power is new.
ECO_TOP_POWER ?= $(BUILD)/signoff/drv_top-eco/power/instances.tsv
eco-grid-drop: eco-layout
	$(call grid_drop,$(BUILD)/signoff/drv_stripe-eco/report.json,$(ECO_TOP_POWER),$(BUILD)/signoff/eco_grid_drop/report.txt)

# Scan shift through every chain and a four-state reset run on the routed
# netlists, and the shift round trip measured on the workload in the RTL
SIMCHECKS := $(BUILD)/simchecks
.PHONY: scan-shift four-state round-trip

scan-shift: layout
	bash tools/run_scan_shift.sh drv_stripe $(SIMCHECKS)/scan_drv_stripe $(BUILD)/drv_stripe/final.v
	bash tools/run_scan_shift.sh drv_top $(SIMCHECKS)/scan_drv_top $(BUILD)/drv_top/final.v $(BUILD)/drv_stripe/final.v

four-state: layout
	bash tools/run_four_state.sh rtl $(SIMCHECKS)/four_state_rtl
	bash tools/run_four_state.sh netlist $(SIMCHECKS)/four_state_netlist $(BUILD)/drv_top/final.v $(BUILD)/drv_stripe/final.v

# the top units' benches: ring, site table, solver, split and packer
.PHONY: unit-top
unit-top:
	sh tools/run_unit_top.sh

round-trip:
	bash tools/run_round_trip.sh $(SIMCHECKS)/round_trip

# CI: the benches with coverage, and the flow from synthesis through routing
# with its checks, for the frozen build, the arbitration change, release 1.1
# (the spare base and the metal-only change) and the speed grade. The patched
# sources and the changed partitions' netlists come first; then the benches
# run in two lanes beside the flow. Once the frozen layouts stand, the frozen
# and changed builds' checks run in one lane, and once the spare base stands,
# release 1.1's checks run in two more and the grade is laid out, to be
# checked in two more. The frozen top's bench runs with mutants. The changed
# tops' mutants are left to their whole sign-off runs, because each top's
# mutant check spends 14 minutes in two proof processes of 10 to 11 GB, and
# two such checks side by side took the machine to 46 of its 48 GB. Every
# step runs and prints its time and the peak memory of its largest process,
# and the count of passed and failed steps ends the log.
CI_SOURCE_STEPS := eco-src eco-synth metal-src metal-synth grade-src grade-synth-stripe
CI_FUNCTION_STEPS := model-test unit-top round-trip bench-drv_stripe bench-drv_top
CI_ECO_FUNCTION_STEPS := eco-model-test eco-round-trip eco-bench metal-model-test metal-round-trip metal-unit-stripe \
  metal-bench grade-round-trip grade-unit-stripe grade-unit-top grade-bench grade-window-probe
CI_LAYOUT_STEPS := synth layout
CI_FLOW_STEPS := check-layout early check-floorplan equiv scan-shift four-state \
  eco-layout eco-check-layout eco-check-floorplan eco-stripe-check eco-equiv
CI_SPARE_STEPS := spare-check-layout spare-check-floorplan spare-equiv \
  metal-layout metal-check-layout metal-masks metal-equiv
CI_GRADE_STEPS := grade-check-layout grade-check-floorplan grade-equiv
CI_LANES := sources function eco-function layout flow spare-layout spare-early spare grade-layout grade-early grade

ci:
	@mkdir -p $(BUILD)/ci; \
	lane() { \
	  name=$$1; shift; passed=0; failed=0; failures=""; \
	  for step in "$$@"; do \
	    echo "=== $$step"; started=$$(date +%s); \
	    if /usr/bin/time -f "=== $$step peak memory %M kB" $(MAKE) --no-print-directory $$step; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	    echo "=== $$step took $$(($$(date +%s) - started)) s"; \
	  done > $(BUILD)/ci/$$name.log 2>&1; \
	  echo "$$passed $$failed$$failures" > $(BUILD)/ci/$$name.result; \
	}; \
	rm -f $(BUILD)/ci/*.result; \
	lane sources $(CI_SOURCE_STEPS); \
	lane function $(CI_FUNCTION_STEPS) & lane eco-function $(CI_ECO_FUNCTION_STEPS) & \
	{ \
	  lane layout $(CI_LAYOUT_STEPS); \
	  lane flow $(CI_FLOW_STEPS) & \
	  { lane spare-layout spare-layout; \
	    lane spare-early spare-early & lane spare $(CI_SPARE_STEPS) & \
	    { lane grade-layout grade-layout; lane grade-early grade-early & lane grade $(CI_GRADE_STEPS) & wait; } & \
	    wait; } & \
	  wait; \
	} & wait; \
	passed=0; failed=0; failures=""; \
	for name in $(CI_LANES); do \
	  cat $(BUILD)/ci/$$name.log; \
	  read lane_passed lane_failed lane_failures < $(BUILD)/ci/$$name.result; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	  failures="$$failures $$lane_failures"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed steps: $$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off from the layout, partition first, then the project's own
# checks, for the frozen build and then the arbitration change, and last the
# hand-off views of both. Every part runs; the target fails where one fails.
ECO_LEVELS := drv_stripe-eco drv_top-eco
SIGNOFF_CHECKS := flat-timing vt-share check-floorplan scan-shift four-state round-trip grid-drop

# make signoff RECORD=1 also renews runs/signoff.csv from the whole runs
SIGNOFF_RECORD := $(if $(RECORD),--record)

# Every build file that the levels' configurations name, so that a sign-off
# target builds all that its runs read, whatever ran before it
config_files = $(or $(shell $(PYTHON) scripts/config_files.py $(foreach level,$(1),signoff/$(level).toml)),\
  $(error no build files read from the configurations of $(1)))

# $(call signoff_parts,LEVELS,CHECKS): each level's sign-off run and each
# check, collecting what failed in the shell variable failed
define signoff_parts
	for level in $(1); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_RECORD) || failed="$$failed $$level"; \
	done; \
	for check in $(2); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done;
endef

signoff: layout eco-layout $$(call config_files,$$(LEVELS) $$(ECO_LEVELS))
	@failed=""; \
	$(call signoff_parts,$(LEVELS),$(SIGNOFF_CHECKS)) \
	$(MAKE) --no-print-directory eco-signoff || failed="$$failed eco-signoff"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

eco-signoff: eco-layout $$(call config_files,$$(ECO_LEVELS))
	@failed=""; \
	$(call signoff_parts,$(ECO_LEVELS),$(ECO_SIGNOFF_CHECKS)) \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: every part passed"

# Synthesis at LANES = 1, 2 and 3, on copies of the RTL with the package changed
LANES_TRIALS := 1 2 3

define lanes_trial
$(BUILD)/lanes/$(1)/rtl.hash: FORCE
	@$$(STAMP) $$@ --text "LANES=$(1)" $$(wildcard rtl/*.sv)

$(BUILD)/lanes/$(1)/rtl/drv_pkg.sv: $(BUILD)/lanes/$(1)/rtl.hash
	rm -rf $$(@D) && mkdir -p $$(@D) && cp rtl/*.sv $$(@D)
	sed -i 's/\(localparam int LANES = \)[0-9]*;/\1$(1);/' $$@
	grep -q 'localparam int LANES = $(1);' $$@

$(BUILD)/lanes/$(1)/%/synth.v: $(BUILD)/lanes/$(1)/rtl/drv_pkg.sv $(TOOL_FILES) flow/%.func.sdc
	$$(call synthesize,$$*,$$(@D),$$(patsubst rtl/%,$$(<D)/%,$$(RTL_$$*)),$(SRAM_LIB),$$(BLACKBOX_$$*))
endef
$(foreach trial,$(LANES_TRIALS),$(eval $(call lanes_trial,$(trial))))

lanes: $(foreach trial,$(LANES_TRIALS),$(foreach level,$(LEVELS),$(BUILD)/lanes/$(trial)/$(level)/synth.v))
	@for netlist in $^; do \
	  echo "$$netlist"; grep -h -E '$(SYNTH_LOG_SUMMARY)' $$(dirname $$netlist)/synth.log || true; \
	done

# Arbitration change: an ECO on the frozen partition. Its RTL and test
# changes are patches, applied to a copy of the sources; its layout is a
# script on the frozen partition's routed database (flow/eco/). The top keeps
# its own layout and takes the new partition.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/constraints.patch eco/tests.patch
ECO_COPIED := rtl tb model tests $(SDC_drv_stripe)
ECO_CASES := floor
ECO_RUNS := +test=floor
ECO_RTL_drv_stripe = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_drv_stripe))
ECO_STRIPE_NETLIST := $(ECO)/drv_stripe/synth.v
ECO_STRIPE_SDC := $(ECO_SRC)/$(SDC_drv_stripe)
ECO_STRIPE_VIEWS := $(ECO)/drv_stripe/views

.PHONY: eco-src eco-model-test eco-synth eco-layout eco-equiv eco-bench eco-signoff
# A patched copy of the sources and the design descriptions that point at
# it: folder, patches, cases to write, bench runs to add, further files to
# copy, clock period in ns where it differs
define patched_copy
$(1)/src.hash: FORCE
	@$$(STAMP) $$@ --text "$(3) $(4)$(if $(5)$(6), $(5) $(6))" $(2) scripts/eco_design.py \
	  design.json designs/drv_stripe.json $$(shell git ls-files $$(ECO_COPIED) $(5))

# files of the copy that sign-off configurations name
$(1)/design.json $(1)/drv_stripe.json: $(1)/src.done
	@test -s $$@
$(1)/src/%: $(1)/src.done
	@test -e $$@

$(1)/src.done: $(1)/src.hash
	rm -rf $(1)/src && mkdir -p $(1)/src
	git ls-files -z $$(ECO_COPIED) $(5) | tar --null -T - -cf - | tar -xf - -C $(1)/src
	for patch in $(2); do patch -p1 -s -d $(1)/src < $$$$patch; done
	cd $(1)/src && $$(PYTHON) model/make_cases.py $(3)
	$$(PYTHON) scripts/eco_design.py --source $(1)/src $(foreach run,$(4),--run "$(run)") $(if $(6),--period $(6)) \
	  design.json=$(1)/design.json designs/drv_stripe.json=$(1)/drv_stripe.json
	touch $$@
endef
$(eval $(call patched_copy,$(ECO),$(ECO_PATCHES),$(ECO_CASES),$(ECO_RUNS)))

eco-src: $(ECO)/src.done

# The patched model reruns every case, the frozen ones included.
eco-model-test: $(ECO)/src.done
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

$(ECO)/drv_stripe/synth.hash: $(ECO)/src.done FORCE
	@$(STAMP) $@ --text "$(SYNTH_RUN) $(CELL_LIBS) $(DONT_USE)" \
	  $(ECO_RTL_drv_stripe) $(ECO_STRIPE_SDC) $(SRAM_LIB) $(TOOL_FILES)

$(ECO)/drv_stripe/synth.v: $(ECO)/drv_stripe/synth.hash
	$(call synthesize,drv_stripe,$(@D),$(ECO_RTL_drv_stripe),$(SRAM_LIB),,$(ECO_STRIPE_SDC))

eco-synth: $(ECO_STRIPE_NETLIST)

-include flow/eco/eco.mk

# The top: its frozen database written out again, with the new partition's GDS
$(ECO)/drv_top/gds.hash: build/drv_top/12_final.odb $(ECO)/drv_stripe/final.gds FORCE
	@$(STAMP) $@ --text "$(PNR_RUN)" flow/top/eco_gds.tcl $(PNR_SETTINGS) flow/top/config.tcl \
	  $(PNR_HOOKS) build/drv_top/12_final.hash $(ECO)/drv_stripe/final.gds

$(ECO)/drv_top/final.gds: $(ECO)/drv_top/gds.hash
	@mkdir -p $(@D)/logs
	DESIGN=drv_top RESULTS=$(@D) FROZEN_RESULTS=build/drv_top SDC=$(SDC_drv_top) \
	  STRIPE_VIEWS=$(ECO_STRIPE_VIEWS) $(PNR_RUN) flow/top/eco_gds.tcl > $(@D)/logs/gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/gds.log; exit 1; }

eco-layout: layout eco-stripe-layout $(ECO)/drv_top/final.gds

$(ECO)/drv_stripe/equiv.hash: $(ECO)/drv_stripe/final.v FORCE
	@$(STAMP) $@ --text "$(EQUIV_RUN) $(EQUIV_CELL_LIBS)" $(ECO)/drv_stripe/final.v \
	  $(ECO_RTL_drv_stripe) $(TOOL_FILES)

$(ECO)/drv_stripe/equiv.done: $(ECO)/drv_stripe/equiv.hash
	EQUIV_FILES="$(ECO_RTL_drv_stripe)" EQUIV_LIBS="$(EQUIV_CELL_LIBS) $(SRAM_LIB)" EQUIV_BOXES="" \
	EQUIV_CLOCKS="clk ring_clk" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE="scan_out" \
	EQUIV_RESETS="rst_n=0 ring_rst_n=0" EQUIV_RESET_CYCLES=4 \
	EQUIV_STAGES=$(ECO)/drv_stripe/synth_stages \
	  $(EQUIV_RUN) drv_stripe $(ECO)/drv_stripe/final.v $(ECO)/drv_stripe/equiv
	touch $@

eco-equiv: $(ECO)/drv_stripe/equiv.done

eco-bench: $(ECO)/src.done
	$(SIGNOFF) run signoff/drv_stripe-eco.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_drv_stripe-eco
	$(SIGNOFF) run signoff/drv_top-eco.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_drv_top-eco

# The changed top's mutants, which the whole sign-off run of drv_top-eco
# also draws
.PHONY: eco-mutants
eco-mutants: $(ECO)/src.done
	$(SIGNOFF) run signoff/drv_top-eco.toml --only lock,design,mutants --out $(BUILD)/signoff/mutants_drv_top-eco

eco-check-layout: eco-layout
	$(PYTHON) scripts/check_layout.py drv_stripe-eco=$(ECO)/drv_stripe

# The floorplan and scan check on the changed partition's routed DEF, with
# the frozen floorplan and top: the ECO has no floorplan or placement of its own.
.PHONY: eco-check-floorplan
eco-check-floorplan: eco-stripe-layout
	$(PYTHON) scripts/check_floorplan.py --stripe $(BUILD)/drv_stripe --stripe-def $(ECO)/drv_stripe/final.def \
	  --top $(BUILD)/drv_top --views $(ECO_STRIPE_VIEWS)

# The project's own checks on the changed build: the top's netlist and
# parasitics are the frozen build's, the partition's are new.
ECO_SIGNOFF_CHECKS := eco-flat-timing eco-vt-share eco-check-floorplan eco-scan-shift eco-four-state eco-round-trip \
  eco-grid-drop
.PHONY: eco-check-layout $(ECO_SIGNOFF_CHECKS)
eco-flat-timing: eco-layout
	$(call flat_timing,$(ECO)/drv_stripe,$(ECO)/flat)

eco-vt-share: eco-layout
	$(PYTHON) scripts/vt_share.py $(ECO)/drv_stripe/final.v $(BUILD)/drv_top/final.v

eco-scan-shift: eco-layout
	bash tools/run_scan_shift.sh drv_stripe $(ECO)/simchecks/scan_drv_stripe $(ECO)/drv_stripe/final.v
	bash tools/run_scan_shift.sh drv_top $(ECO)/simchecks/scan_drv_top $(BUILD)/drv_top/final.v $(ECO)/drv_stripe/final.v

eco-four-state: eco-layout
	bash tools/run_four_state.sh rtl $(ECO)/simchecks/four_state_rtl $(ECO)/design.json
	bash tools/run_four_state.sh netlist $(ECO)/simchecks/four_state_netlist $(BUILD)/drv_top/final.v $(ECO)/drv_stripe/final.v

eco-round-trip: $(ECO)/src.done
	bash tools/run_round_trip.sh $(ECO)/simchecks/round_trip 40 $(ECO)/design.json

# Symmetric clip: the metal build of release 1.1, the arbitration change plus
# a clip of the difference to -127 to +127, made in metal alone with spare
# cells on the spare base. Its patches follow the change's on another copy of
# the sources. Every case is written again, because the frozen cases that
# reach -128 (flat, stalls and workload) now expect -127, and the floor case
# ends with a swath that drives t - m to -127 and below in every partition.
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(ECO_PATCHES) eco/clip_rtl.patch eco/clip_tests.patch
METAL_CASES :=
METAL_RUNS := $(ECO_RUNS)
METAL_RTL_drv_stripe = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_drv_stripe))
METAL_STRIPE_NETLIST := $(METAL)/drv_stripe/synth.v
METAL_STRIPE_SDC := $(METAL_SRC)/$(SDC_drv_stripe)
METAL_UNIT_CASE := clip_spot:+seed=13 +stripe=2 +rows=3 +clip_row=1

.PHONY: metal-src metal-model-test metal-synth metal-bench metal-mutants metal-round-trip metal-unit-stripe
$(eval $(call patched_copy,$(METAL),$(METAL_PATCHES),$(METAL_CASES),$(METAL_RUNS)))

metal-src: $(METAL)/src.done

metal-model-test: $(METAL)/src.done
	cd $(METAL_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# the reference of the metal layout's equivalence check
$(METAL)/drv_stripe/synth.hash: $(METAL)/src.done FORCE
	@$(STAMP) $@ --text "$(SYNTH_RUN) $(CELL_LIBS) $(DONT_USE)" \
	  $(METAL_RTL_drv_stripe) $(METAL_STRIPE_SDC) $(SRAM_LIB) $(TOOL_FILES)

$(METAL)/drv_stripe/synth.v: $(METAL)/drv_stripe/synth.hash
	$(call synthesize,drv_stripe,$(@D),$(METAL_RTL_drv_stripe),$(SRAM_LIB),,$(METAL_STRIPE_SDC))

metal-synth: $(METAL_STRIPE_NETLIST)

metal-bench: $(METAL)/src.done
	$(SIGNOFF) run signoff/drv_stripe-metal.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_drv_stripe-metal
	$(SIGNOFF) run signoff/drv_top-metal.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_drv_top-metal

# One level after the other: a top's mutant check alone takes two proof
# processes of 10 to 11 GB.
metal-mutants: $(METAL)/src.done
	$(SIGNOFF) run signoff/drv_stripe-metal.toml --only lock,design,mutants --out $(BUILD)/signoff/mutants_drv_stripe-metal
	$(SIGNOFF) run signoff/drv_top-metal.toml --only lock,design,mutants --out $(BUILD)/signoff/mutants_drv_top-metal

metal-round-trip: $(METAL)/src.done
	bash tools/run_round_trip.sh $(METAL)/simchecks/round_trip 40 $(METAL)/design.json

# the partition's unit bench on the copy, with the clip case added
metal-unit-stripe: $(METAL)/src.done
	sh tools/run_unit_stripe.sh both $(METAL_SRC) $(BUILD)/unit_stripe_metal "$(METAL_UNIT_CASE)"

# Release 1.1: the spare base, the metal-only change and their checks
include flow/spare/spare.mk
include flow/metal/metal.mk
include flow/spare/release.mk
include flow/grade/grade.mk

include flow/handoff/handoff.mk

clean:
	rm -rf $(BUILD)/drv_stripe $(BUILD)/drv_top $(BUILD)/lanes $(BUILD)/signoff $(BUILD)/*.hash $(BUILD)/*.done
