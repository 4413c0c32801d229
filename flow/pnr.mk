# Layout stages of the partition and the top, floorplan to GDS.
# Each stage has a stamp: the hash of its script, the shared settings, the
# router's command and hooks, and the stamp of the stage before. A stage is
# redone only when that hash changes.

STRIPE_NETLIST ?= build/drv_stripe/synth.v
TOP_NETLIST ?= build/drv_top/synth.v
STRIPE_SDC ?= flow/drv_stripe.func.sdc
TOP_SDC ?= flow/drv_top.func.sdc
STRIPE_VIEWS ?= build/drv_stripe/views
STAMP ?= python3 scripts/stamp.py
VIEW_CORNERS := ss tt ff

PNR_SETTINGS := flow/common/settings.tcl flow/common/floorplan.tcl

# One stage: design, netlist, SDC, log name, script, further environment
define pnr_stage
	@mkdir -p build/$(1)/logs
	$(6) DESIGN=$(1) RESULTS=build/$(1) NETLIST=$(2) SDC=$(3) STRIPE_VIEWS=$(STRIPE_VIEWS) \
	  $(PNR_RUN) $(5) > build/$(1)/logs/$(4).log 2>&1 || { tail -20 build/$(1)/logs/$(4).log; exit 1; }
endef

# Stamp and database of one stage: design, folder, stage, previous stage,
# script, further inputs
define stage_rule
build/$(1)/$(3).hash: $(if $(4),build/$(1)/$(4).odb) $(6) FORCE
	@$$(STAMP) $$@ --text "$$(PNR_RUN)" $(5) $$(PNR_SETTINGS) flow/$(2)/config.tcl $$(PNR_HOOKS) \
	  $$(SDC_$(1)) $(if $(4),build/$(1)/$(4).hash) $(6)
build/$(1)/$(3).odb: build/$(1)/$(3).hash
	$$(call pnr_stage,$(1),$$(NETLIST_$(1)),$$(SDC_$(1)),$(3),$(firstword $(5)))
endef

NETLIST_drv_stripe = $(STRIPE_NETLIST)
NETLIST_drv_top = $(TOP_NETLIST)
STRIPE_VIEW_FILES := $(STRIPE_VIEWS)/drv_stripe.lef $(foreach corner,$(VIEW_CORNERS),$(STRIPE_VIEWS)/drv_stripe_$(corner).lib)

# Stages of one level: design, folder under flow/, inputs of the floorplan
define pnr_level
$(call stage_rule,$(1),$(2),1_floorplan,,flow/$(2)/floorplan.tcl flow/common/scan.tcl,$$(NETLIST_$(1)) $(3))
$(call stage_rule,$(1),$(2),2_macros,1_floorplan,flow/$(2)/macros.tcl)
$(call stage_rule,$(1),$(2),3_pins,2_macros,flow/$(2)/pins.tcl)
$(call stage_rule,$(1),$(2),4_taps,3_pins,flow/common/taps.tcl)
$(call stage_rule,$(1),$(2),5_pdn,4_taps,flow/$(2)/pdn.tcl flow/common/grid.tcl)
$(call stage_rule,$(1),$(2),6_scan,5_pdn,flow/common/scan_swap.tcl flow/common/scan.tcl)
$(call stage_rule,$(1),$(2),7_global_place,6_scan,flow/common/global_place.tcl flow/common/scan.tcl flow/common/port_registers.tcl)
$(call stage_rule,$(1),$(2),8_detail_place,7_global_place,flow/common/detail_place.tcl)
$(call stage_rule,$(1),$(2),9_cts,8_detail_place,flow/common/cts.tcl)
$(call stage_rule,$(1),$(2),10_global_route,9_cts,flow/common/global_route.tcl)
$(call stage_rule,$(1),$(2),11_detail_route,10_global_route,flow/common/detail_route.tcl)
$(call stage_rule,$(1),$(2),12_final,11_detail_route,flow/common/final.tcl)

build/$(1)/place.def: build/$(1)/8_detail_place.odb
build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.gds: build/$(1)/12_final.odb
	@test -s $$@ || { echo "$$@ was not written by the final stage"; exit 1; }
endef

$(eval $(call pnr_level,drv_stripe,stripe,))
$(eval $(call pnr_level,drv_top,top,$(STRIPE_VIEW_FILES) build/drv_stripe/final.gds))

# Partition views for the top from the routed partition: the abstract, and
# one Liberty file per corner, each written in a session of its own
build/drv_stripe/views.hash: build/drv_stripe/12_final.odb FORCE
	@$(STAMP) $@ --text "$(PNR_RUN)" flow/stripe/abstract.tcl flow/stripe/timing_model.tcl \
	  $(PNR_SETTINGS) $(STRIPE_SDC) build/drv_stripe/12_final.hash
$(STRIPE_VIEWS)/drv_stripe.lef: build/drv_stripe/views.hash
	$(call pnr_stage,drv_stripe,$(STRIPE_NETLIST),$(STRIPE_SDC),abstract_lef,flow/stripe/abstract.tcl)
$(STRIPE_VIEWS)/drv_stripe_%.lib: build/drv_stripe/views.hash
	$(call pnr_stage,drv_stripe,$(STRIPE_NETLIST),$(STRIPE_SDC),timing_model_$*,flow/stripe/timing_model.tcl,CORNER=$*)

# Pictures of each level's final layout
doc/images/drv_stripe_layout.png: build/drv_stripe/final.def scripts/layout_picture.py
	scripts/layout_picture.py $< $@
doc/images/drv_top_layout.png: build/drv_top/final.def scripts/layout_picture.py $(STRIPE_VIEWS)/drv_stripe.lef
	scripts/layout_picture.py $< $@ --lef $(STRIPE_VIEWS)/drv_stripe.lef

.PHONY: stripe-views layout-pictures check-floorplan
stripe-views: $(STRIPE_VIEW_FILES)
layout-pictures: doc/images/drv_stripe_layout.png doc/images/drv_top_layout.png

check-floorplan: build/drv_stripe/place.def build/drv_top/place.def
	scripts/check_floorplan.py --stripe build/drv_stripe --top build/drv_top --views $(STRIPE_VIEWS)
