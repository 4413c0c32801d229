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

# The top sees the partition as a black box, timed by its slow view once that exists.
BLACKBOX_drv_top := drv_stripe
BLACKBOX_drv_stripe :=
MACRO_LIBS_drv_stripe := $(SRAM_LIB)
MACRO_LIBS_drv_top = $(wildcard $(STRIPE_SLOW_LIB)) $(SRAM_LIB)

.PHONY: all FORCE cases model-test bench design synth place layout early equiv ci signoff lanes clean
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
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench$(if $(filter drv_top,$*),$(comma)mutants) --out $(BUILD)/signoff/bench_$*

design: $(addprefix design-,$(LEVELS))

design-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design --out $(BUILD)/signoff/$*_design

# synthesis
# $(call synthesize,TOP,FOLDER,FILES,MACRO_LIBS,BLACKBOX)
synthesize = mkdir -p $(2) && $(SYNTH_RUN) top=$(1) out=$(2)/synth.v sdc=$(SDC_$(1)) \
  files="$(3)" libs="$(CELL_LIBS)" macro_libs="$(4)" dont_use="$(DONT_USE)" blackbox="$(5)" \
  reports=$(2)/synth_reports stages=$(2)/synth_stages > $(2)/synth.log 2>&1 \
  || { tail -n 40 $(2)/synth.log; exit 1; }; \
  if grep -E '$(SYNTH_LOG_ERRORS)' $(2)/synth.log; then rm -f $(2)/synth.v; exit 1; fi; \
  grep -h -E '$(SYNTH_LOG_SUMMARY)' $(2)/synth.log || true

$(BUILD)/%/synth.hash: FORCE
	@$(STAMP) $@ --text "$(SYNTH_RUN) $(CELL_LIBS) $(DONT_USE) $(BLACKBOX_$*)" \
	  $(RTL_$*) $(SDC_$*) $(MACRO_LIBS_$*) $(TOOL_FILES)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	$(call synthesize,$*,$(@D),$(RTL_$*),$(MACRO_LIBS_$*),$(BLACKBOX_$*))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# layout stages: floorplan, placement and the partition's views
STRIPE_NETLIST := $(BUILD)/drv_stripe/synth.v
TOP_NETLIST := $(BUILD)/drv_top/synth.v
STRIPE_SDC := $(SDC_drv_stripe)
TOP_SDC := $(SDC_drv_top)
-include flow/pnr.mk

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.def)
layout: place stripe-views

# constraints and taps on each level's placed design
early: $(addprefix early-,$(LEVELS))

early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def

# the top is timed by the partition's views at every corner
early-drv_top: stripe-views

# Equivalence of each level's last netlist (placed if there is one) to the RTL.
# Scan outputs are taken off both sides and scan_en is held low.
last_netlist = $(firstword $(wildcard $(BUILD)/$(1)/place.v) $(BUILD)/$(1)/synth.v)

$(BUILD)/%/equiv.hash: $(BUILD)/%/synth.v FORCE
	@$(STAMP) $@ --text "$(EQUIV_RUN) $(CELL_LIBS)" $(call last_netlist,$*) $(RTL_$*) $(TOOL_FILES)

$(BUILD)/%/equiv.done: $(BUILD)/%/equiv.hash
	EQUIV_FILES="$(RTL_$*)" EQUIV_LIBS="$(CELL_LIBS) $(SRAM_LIB)" EQUIV_BOXES="$(BLACKBOX_$*)" \
	EQUIV_CLOCKS="clk ring_clk" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE="scan_out" \
	EQUIV_RESETS="rst_n=0 ring_rst_n=0" EQUIV_RESET_CYCLES=4 \
	EQUIV_STAGES=$(BUILD)/$*/synth_stages \
	  $(EQUIV_RUN) $* $(call last_netlist,$*) $(BUILD)/$*/equiv
	touch $@

equiv: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv.done)

# CI: every step runs, and the count of passed and failed steps ends the log
CI_STEPS := model-test bench-drv_stripe bench-drv_top synth layout early \
  $(if $(wildcard scripts/check_floorplan.py),check-floorplan) equiv

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# whole sign-off, partition first (outside CI)
signoff:
	$(SIGNOFF) run signoff/drv_stripe.toml
	$(SIGNOFF) run signoff/drv_top.toml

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

clean:
	rm -rf $(BUILD)/drv_stripe $(BUILD)/drv_top $(BUILD)/lanes $(BUILD)/signoff $(BUILD)/*.hash $(BUILD)/*.done
