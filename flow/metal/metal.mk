# Metal-only change of release 1.1: the symmetric clip, made with spare gates
# on the routed spare base of the partition. The top keeps the spare base's
# database and only its merged GDS is new.

METAL_STRIPE := build/metal/drv_stripe
METAL_STRIPE_VIEWS := $(METAL_STRIPE)/views
METAL_HOOKS := tools/metal_hooks.tcl
METAL_CLIP_ENV := BASE_RESULTS=$(SPARE)/drv_stripe METAL_HOOKS=$(METAL_HOOKS)

NETLIST_metal/drv_stripe = $(METAL)/drv_stripe/synth.v
SDC_metal/drv_stripe = $(METAL_SRC)/flow/drv_stripe.func.sdc
VIEWS_metal/drv_stripe = $(METAL_STRIPE_VIEWS)

# The change on the base's routed database, read in place
$(METAL_STRIPE)/11_detail_route.hash: $(SPARE)/drv_stripe/12_final.odb $(METAL)/src.done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(PNR_RUN)" flow/metal/clip.tcl $(METAL_HOOKS) $(PNR_SETTINGS) flow/stripe/config.tcl \
	  $(SDC_metal/drv_stripe) $(SPARE)/drv_stripe/12_final.hash
$(METAL_STRIPE)/11_detail_route.odb: $(METAL_STRIPE)/11_detail_route.hash
	$(call pnr_stage,metal/drv_stripe,$(NETLIST_metal/drv_stripe),$(SDC_metal/drv_stripe),11_metal_clip,flow/metal/clip.tcl,$(METAL_CLIP_ENV))

# Extraction and views by the 1.0 flow's own scripts; the fillers are all in
# place already, so the final stage adds none.
$(eval $(call stage_rule,metal/drv_stripe,stripe,12_final,11_detail_route,flow/common/final.tcl))
$(METAL_STRIPE)/final.def $(METAL_STRIPE)/final.v $(METAL_STRIPE)/final.spef $(METAL_STRIPE)/final.gds: $(METAL_STRIPE)/12_final.odb
	@test -s $@ || { echo "$@ was not written by the final stage"; exit 1; }
$(eval $(call stripe_views,metal/drv_stripe))

# The top: the spare base's database written out again, with the changed partition's GDS
$(METAL)/drv_top/gds.hash: $(SPARE)/drv_top/12_final.odb $(METAL_STRIPE)/final.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(PNR_RUN)" flow/top/eco_gds.tcl $(PNR_SETTINGS) flow/top/config.tcl \
	  $(PNR_HOOKS) $(SPARE)/drv_top/12_final.hash $(METAL_STRIPE)/final.gds
$(METAL)/drv_top/final.gds: $(METAL)/drv_top/gds.hash
	@mkdir -p $(@D)/logs
	DESIGN=drv_top RESULTS=$(@D) FROZEN_RESULTS=$(SPARE)/drv_top SDC=$(SDC_drv_top) \
	  STRIPE_VIEWS=$(METAL_STRIPE_VIEWS) $(PNR_RUN) flow/top/eco_gds.tcl > $(@D)/logs/gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/gds.log; exit 1; }

.PHONY: metal-layout
metal-layout: spare-layout $(foreach view,def v spef gds,$(METAL_STRIPE)/final.$(view)) \
  $(call view_files,$(METAL_STRIPE_VIEWS)) $(METAL)/drv_top/final.gds

# Picture of the changed partition, with the spares in use marked
METAL_PICTURES := doc/images/drv_stripe_metal_layout.png
doc/images/drv_stripe_metal_layout.png: $(METAL_STRIPE)/final.def scripts/layout_picture.py
	scripts/layout_picture.py $< $@ --legend --mark 2 --spares
