# Layout stages up to placement, for the partition and the top

STRIPE_NETLIST ?= build/drv_stripe/synth.v
TOP_NETLIST ?= build/drv_top/synth.v
STRIPE_SDC ?= flow/drv_stripe.func.sdc
TOP_SDC ?= flow/drv_top.func.sdc
STRIPE_VIEWS ?= build/drv_stripe/views
VIEW_CORNERS := ss tt ff

PNR_COMMON := $(wildcard flow/common/*.tcl)

# One stage: design, netlist, SDC, log name, script, further environment
define pnr_stage
	@mkdir -p build/$(1)/logs
	$(6) DESIGN=$(1) RESULTS=build/$(1) NETLIST=$(2) SDC=$(3) STRIPE_VIEWS=$(STRIPE_VIEWS) \
	  $(PNR_RUN) $(5) > build/$(1)/logs/$(4).log 2>&1 || { tail -20 build/$(1)/logs/$(4).log; exit 1; }
endef

# Stages of one level: design, folder under flow/, netlist, SDC, further inputs
define pnr_level
build/$(1)/1_floorplan.odb: flow/$(2)/floorplan.tcl flow/$(2)/config.tcl $(3) $(4) $(PNR_COMMON) $(5)
	$$(call pnr_stage,$(1),$(3),$(4),1_floorplan,$$<)
build/$(1)/2_macros.odb: flow/$(2)/macros.tcl build/$(1)/1_floorplan.odb
	$$(call pnr_stage,$(1),$(3),$(4),2_macros,$$<)
build/$(1)/3_pins.odb: flow/$(2)/pins.tcl build/$(1)/2_macros.odb
	$$(call pnr_stage,$(1),$(3),$(4),3_pins,$$<)
build/$(1)/4_taps.odb: flow/common/taps.tcl build/$(1)/3_pins.odb
	$$(call pnr_stage,$(1),$(3),$(4),4_taps,$$<)
build/$(1)/5_pdn.odb: flow/$(2)/pdn.tcl build/$(1)/4_taps.odb
	$$(call pnr_stage,$(1),$(3),$(4),5_pdn,$$<)
build/$(1)/6_scan.odb: flow/common/scan_swap.tcl build/$(1)/5_pdn.odb
	$$(call pnr_stage,$(1),$(3),$(4),6_scan,$$<)
build/$(1)/7_global_place.odb: flow/common/global_place.tcl build/$(1)/6_scan.odb
	$$(call pnr_stage,$(1),$(3),$(4),7_global_place,$$<)
build/$(1)/8_detail_place.odb build/$(1)/place.def &: flow/common/detail_place.tcl build/$(1)/7_global_place.odb
	$$(call pnr_stage,$(1),$(3),$(4),8_detail_place,$$<)
doc/images/$(1)_place.png: build/$(1)/place.def scripts/layout_picture.py
	scripts/layout_picture.py $$< $$@ $(6)
endef

$(eval $(call pnr_level,drv_stripe,stripe,$(STRIPE_NETLIST),$(STRIPE_SDC)))
$(eval $(call pnr_level,drv_top,top,$(TOP_NETLIST),$(TOP_SDC),$(STRIPE_VIEWS)/drv_stripe.lef $(STRIPE_VIEWS)/drv_stripe_ss.lib,--lef $(STRIPE_VIEWS)/drv_stripe.lef))

# Partition views for the top, one session a corner
$(STRIPE_VIEWS)/drv_stripe.lef: flow/stripe/abstract.tcl build/drv_stripe/8_detail_place.odb
	$(call pnr_stage,drv_stripe,$(STRIPE_NETLIST),$(STRIPE_SDC),abstract_lef,$<)
$(STRIPE_VIEWS)/drv_stripe_%.lib: flow/stripe/timing_model.tcl build/drv_stripe/8_detail_place.odb
	$(call pnr_stage,drv_stripe,$(STRIPE_NETLIST),$(STRIPE_SDC),timing_model_$*,$<,CORNER=$*)

.PHONY: stripe-place stripe-views top-place layout-pictures check-floorplan
stripe-place: build/drv_stripe/place.def
stripe-views: $(STRIPE_VIEWS)/drv_stripe.lef $(foreach corner,$(VIEW_CORNERS),$(STRIPE_VIEWS)/drv_stripe_$(corner).lib)
top-place: build/drv_top/place.def
layout-pictures: doc/images/drv_stripe_place.png doc/images/drv_top_place.png

check-floorplan: build/drv_stripe/place.def build/drv_top/place.def
	scripts/check_floorplan.py --stripe build/drv_stripe --top build/drv_top --views $(STRIPE_VIEWS)
