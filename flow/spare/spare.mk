# Spare base of release 1.1: the arbitration change laid out again from its
# synthesis, with the 1.0 outline and pin shapes read from the 1.0 layouts,
# the same bank placement and grid, and spare islands at both levels. The
# top is synthesized again against the new partition's view.

SPARE := build/spare
SPARE_STRIPE_VIEWS := $(SPARE)/drv_stripe/views
SPARE_PLACE := flow/spare/global_place.tcl flow/common/global_place.tcl flow/spare/islands.tcl
SPARE_TOP_CTS := flow/spare/cts.tcl flow/common/cts.tcl

NETLIST_spare/drv_stripe = $(ECO_STRIPE_NETLIST)
SDC_spare/drv_stripe = $(ECO_STRIPE_SDC)
VIEWS_spare/drv_stripe = $(SPARE_STRIPE_VIEWS)
NETLIST_spare/drv_top = $(SPARE)/drv_top/synth.v
SDC_spare/drv_top = $(SDC_drv_top)
VIEWS_spare/drv_top = $(SPARE_STRIPE_VIEWS)

$(eval $(call pnr_level,spare/drv_stripe,stripe,$(ECO)/src.done build/drv_stripe/final.def,flow/spare/stripe_floorplan.tcl,flow/spare/pins.tcl,$(SPARE_PLACE),OUTLINE_DEF=build/drv_stripe/final.def,flow/common/cts.tcl))
$(eval $(call stripe_views,spare/drv_stripe))

# The top's synthesis, against the spare partition's slow view
SPARE_TOP_LIBS := $(SPARE_STRIPE_VIEWS)/drv_stripe_ss.lib $(SRAM_LIB)
$(SPARE)/drv_top/synth.hash: $(SPARE_TOP_LIBS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(SYNTH_RUN) $(CELL_LIBS) $(DONT_USE) $(BLACKBOX_drv_top)" \
	  $(RTL_drv_top) $(SDC_drv_top) $(SPARE_TOP_LIBS) $(TOOL_FILES)
$(SPARE)/drv_top/synth.v: $(SPARE)/drv_top/synth.hash
	$(call synthesize,drv_top,$(@D),$(RTL_drv_top),$(SPARE_TOP_LIBS),$(BLACKBOX_drv_top))

$(eval $(call pnr_level,spare/drv_top,top,$(call view_files,$(SPARE_STRIPE_VIEWS)) $(SPARE)/drv_stripe/final.gds build/drv_top/final.def,flow/top/floorplan.tcl,flow/spare/pins.tcl,$(SPARE_PLACE),OUTLINE_DEF=build/drv_top/final.def,$(SPARE_TOP_CTS)))

.PHONY: spare-layout spare-check-layout
spare-layout: $(foreach level,drv_stripe drv_top,$(foreach view,def v spef gds,$(SPARE)/$(level)/final.$(view))) \
  $(call view_files,$(SPARE_STRIPE_VIEWS))

spare-check-layout: spare-layout
	$(PYTHON) scripts/check_layout.py drv_stripe-spare=$(SPARE)/drv_stripe drv_top-spare=$(SPARE)/drv_top

# Pictures of the spare base with its islands, by scripts/layout_picture.py
SPARE_PICTURES := doc/images/drv_stripe_spare_layout.png doc/images/drv_top_spare_layout.png
doc/images/drv_stripe_spare_layout.png: $(SPARE)/drv_stripe/final.def scripts/layout_picture.py
	scripts/layout_picture.py $< $@ --legend --mark 1 --spares
doc/images/drv_top_spare_layout.png: $(SPARE)/drv_top/final.def scripts/layout_picture.py $(SPARE_STRIPE_VIEWS)/drv_stripe.lef
	scripts/layout_picture.py $< $@ --lef $(SPARE_STRIPE_VIEWS)/drv_stripe.lef --straps M8 M9 \
	  $(foreach stripe,0 1 2 3,--stripe u_stripe$(stripe)) --legend --width 2400 --spares
