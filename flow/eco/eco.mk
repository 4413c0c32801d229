# Functional ECO of the partition on its frozen routed database. The edit
# list, the patched and routed database, the final stage and the views each
# have a stamp, as in pnr.mk, and are redone only when an input changes.

ECO_STRIPE_NETLIST ?= build/eco/drv_stripe/synth.v
ECO_RESULTS := build/eco/drv_stripe
ECO_STRIPE_VIEWS ?= $(ECO_RESULTS)/views
ECO_FROZEN := build/drv_stripe
# The frozen files are named by absolute paths as prerequisites, which no
# rule of pnr.mk matches, so that the ECO can never rebuild the frozen layout.
ECO_FROZEN_FILES := $(abspath $(ECO_FROZEN))
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LEF = $(foreach flavor,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ECO_PLATFORM)/lef/fakeram_256x64.lef
ECO_LIBERTY = $(foreach flavor,R L SL,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavor)VT_SS_nldm_2*.lib*))
ECO_STRIPE_SDC ?= $(STRIPE_SDC)
ECO_STAGE_FILES = $(PNR_SETTINGS) flow/stripe/config.tcl $(ECO_STRIPE_SDC)

# One ECO stage: log name, script, further environment
define eco_stage
	@mkdir -p $(ECO_RESULTS)/logs
	$(3) DESIGN=drv_stripe RESULTS=$(ECO_RESULTS) FROZEN_RESULTS=$(ECO_FROZEN) NETLIST=$(ECO_STRIPE_NETLIST) \
	  SDC=$(ECO_STRIPE_SDC) STRIPE_VIEWS=$(ECO_STRIPE_VIEWS) \
	  $(PNR_RUN) $(2) > $(ECO_RESULTS)/logs/$(1).log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/$(1).log; exit 1; }
endef

# Edit list: the cones that differ between the frozen and the ECO netlist
$(ECO_RESULTS)/edits.hash: $(ECO_STRIPE_NETLIST) $(ECO_FROZEN_FILES)/synth.v $(ECO_FROZEN_FILES)/final.v FORCE
	@$(STAMP) $@ scripts/eco_patch.py $(ECO_STRIPE_NETLIST) $(ECO_FROZEN)/synth.v $(ECO_FROZEN)/final.v
$(ECO_RESULTS)/edits.tcl: $(ECO_RESULTS)/edits.hash
	@mkdir -p $(ECO_RESULTS)/reports
	python3 scripts/eco_patch.py edits --frozen $(ECO_FROZEN)/synth.v --eco $(ECO_STRIPE_NETLIST) \
	  --layout $(ECO_FROZEN)/final.v --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) \
	  --endpoints $(ECO_RESULTS)/reports/eco_endpoints.txt -o $@.new
	mv $@.new $@

# Patched and routed database
$(ECO_RESULTS)/11_detail_route.hash: $(ECO_RESULTS)/edits.tcl $(ECO_FROZEN_FILES)/12_final.odb FORCE
	@$(STAMP) $@ --text "$(PNR_RUN)" flow/eco/patch.tcl flow/eco/odb_edits.tcl \
	  flow/eco/scan_stitch.tcl flow/common/scan.tcl $(PNR_HOOKS) \
	  $(ECO_STAGE_FILES) $(ECO_RESULTS)/edits.hash $(ECO_FROZEN)/12_final.hash
$(ECO_RESULTS)/11_detail_route.odb: $(ECO_RESULTS)/11_detail_route.hash
	$(call eco_stage,eco_patch,flow/eco/patch.tcl,ECO_EDITS=$(ECO_RESULTS)/edits.tcl)

# Fillers, extraction and the final views, by the frozen flow's own script
$(ECO_RESULTS)/12_final.hash: $(ECO_RESULTS)/11_detail_route.odb FORCE
	@$(STAMP) $@ --text "$(PNR_RUN)" flow/common/final.tcl $(PNR_HOOKS) $(ECO_STAGE_FILES) \
	  $(ECO_RESULTS)/11_detail_route.hash
$(ECO_RESULTS)/12_final.odb: $(ECO_RESULTS)/12_final.hash
	$(call eco_stage,final,flow/common/final.tcl)
$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef $(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/12_final.odb
	@test -s $@ || { echo "$@ was not written by the final stage"; exit 1; }

# Partition views, one corner a session
ECO_VIEW_FILES := $(ECO_STRIPE_VIEWS)/drv_stripe.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_STRIPE_VIEWS)/drv_stripe_$(corner).lib)
$(ECO_RESULTS)/views.hash: $(ECO_RESULTS)/12_final.odb FORCE
	@$(STAMP) $@ --text "$(PNR_RUN)" flow/stripe/abstract.tcl flow/stripe/timing_model.tcl \
	  $(ECO_STAGE_FILES) $(ECO_RESULTS)/12_final.hash
$(ECO_STRIPE_VIEWS)/drv_stripe.lef: $(ECO_RESULTS)/views.hash
	$(call eco_stage,abstract_lef,flow/stripe/abstract.tcl)
$(ECO_STRIPE_VIEWS)/drv_stripe_%.lib: $(ECO_RESULTS)/views.hash
	$(call eco_stage,timing_model_$*,flow/stripe/timing_model.tcl,CORNER=$*)

.PHONY: eco-stripe-layout eco-stripe-check
eco-stripe-layout: $(foreach view,def v spef gds,$(ECO_RESULTS)/final.$(view)) $(ECO_VIEW_FILES)

# The routed netlist computes what the ECO netlist does, endpoint by endpoint,
# and the ECO keeps the outline, the pins, the abstract and every old cell's
# place. The scan outputs are left out: only the layout has chains.
eco-stripe-check: eco-stripe-layout
	python3 scripts/eco_patch.py verify --eco $(ECO_STRIPE_NETLIST) --layout $(ECO_RESULTS)/final.v \
	  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --skip 'scan_out*'
	python3 scripts/eco_patch.py compare --frozen $(ECO_FROZEN)/final.def --eco $(ECO_RESULTS)/final.def \
	  --except 'FILLER_*'
	diff $(STRIPE_VIEWS)/drv_stripe.lef $(ECO_STRIPE_VIEWS)/drv_stripe.lef
	cat $(ECO_RESULTS)/reports/eco_counts.txt $(ECO_RESULTS)/reports/final_checks.txt $(ECO_RESULTS)/reports/route_checks.txt
