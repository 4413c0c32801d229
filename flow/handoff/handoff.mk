# Hand-off views of both levels for chip integration, for the frozen build,
# the arbitration change and releases 1.1 and 1.2. Each output has a stamp,
# as in pnr.mk, and is redone only when the content of its inputs changes.

HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff/abstract.tcl flow/handoff/timing_model.tcl \
  flow/handoff/constraints.tcl flow/handoff/check_constraints.tcl flow/handoff/figures.tcl

# The layouts are named by absolute paths, which no rule of pnr.mk, eco.mk
# or the Makefile matches, so that the hand-off never rebuilds a layout.
handoff_input = $(abspath $(1))

# One session: folder, design, results, partition views, SDC, log name,
# script, further environment
define handoff_session
	@mkdir -p $(1)/logs
	$(8) DESIGN=$(2) RESULTS=$(3) STRIPE_VIEWS=$(4) SDC=$(5) HANDOFF=$(1) \
	  $(PNR_RUN) $(7) > $(1)/logs/$(6).log 2>&1 || { tail -20 $(1)/logs/$(6).log; exit 1; }
endef

# What the sessions of a level read: design, results, partition views, SDC
handoff_reads = $(2)/12_final.odb $(2)/final.spef $(4) \
  $(if $(filter drv_top,$(1)),$(3)/drv_stripe.lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/drv_stripe_$(corner).lib))

# ends each rule that a foreach makes
define newline


endef

# A file taken as it is: folder, name, source
define handoff_copy
$(1)/stamps/$(2).hash: $(call handoff_input,$(3)) FORCE
	@$$(STAMP) $$@ $(3)
$(1)/$(2): $(1)/stamps/$(2).hash
	cp $(3) $$@
endef

# Views of one level: folder, design, results, GDS, partition views, SDC.
# The partition's abstract and timing views are those that the top was
# built with; the top's are written from its routed database.
define handoff_level
$(call handoff_copy,$(1),$(2).gds,$(4))
$(call handoff_copy,$(1),$(2).v,$(3)/final.v)
$(call handoff_copy,$(1),$(2).spef,$(3)/final.spef)

$(1)/stamps/$(2).sessions.hash: $(call handoff_input,$(call handoff_reads,$(2),$(3),$(5),$(6))) FORCE
	@$$(STAMP) $$@ --text "$$(PNR_RUN)" $$(HANDOFF_SCRIPTS) $$(PNR_SETTINGS) \
	  flow/$(if $(filter drv_top,$(2)),top,stripe)/config.tcl $(call handoff_reads,$(2),$(3),$(5),$(6))

# Each mode's constraints are written out and then read back in a session
# without the helper, which must time the design as the source did.
$(1)/$(2).%.sdc: $(1)/stamps/$(2).sessions.hash
	$$(call handoff_session,$(1),$(2),$(3),$(5),$(6),$(2).$$*.sdc,flow/handoff/constraints.tcl,SDC_MODE=$$*)
	$$(call handoff_session,$(1),$(2),$(3),$(5),$(6),$(2).$$*.sdc_check,flow/handoff/check_constraints.tcl,SDC_MODE=$$*)
	@tail -1 $(1)/logs/$(2).$$*.sdc_check.log

ifeq ($(2),drv_top)
$(1)/$(2).lef: $(1)/stamps/$(2).sessions.hash
	$$(call handoff_session,$(1),$(2),$(3),$(5),$(6),$(2).lef,flow/handoff/abstract.tcl)
$(1)/$(2)_%.lib: $(1)/stamps/$(2).sessions.hash
	$$(call handoff_session,$(1),$(2),$(3),$(5),$(6),$(2)_$$*.lib,flow/handoff/timing_model.tcl,CORNER=$$*)
else
$(call handoff_copy,$(1),$(2).lef,$(5)/$(2).lef)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(1),$(2)_$(corner).lib,$(5)/$(2)_$(corner).lib)$(newline))
endif

HANDOFF_FILES_$(1) += $(foreach view,gds lef v spef $(addsuffix .sdc,$(HANDOFF_MODES)),$(1)/$(2).$(view)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)
endef

# $(call check_views,FOLDER,DESIGN,DEF)
check_views = $(PYTHON) scripts/check_views.py --cell $(2) --lef $(1)/$(2).lef \
  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib) --netlist $(1)/$(2).v --def $(3)

# Frozen build
HANDOFF_FROZEN := $(HANDOFF)/frozen
$(eval $(call handoff_level,$(HANDOFF_FROZEN),drv_stripe,build/drv_stripe,build/drv_stripe/final.gds,$(STRIPE_VIEWS),$(SDC_drv_stripe)))
$(eval $(call handoff_level,$(HANDOFF_FROZEN),drv_top,build/drv_top,build/drv_top/final.gds,$(STRIPE_VIEWS),$(SDC_drv_top)))

# Arbitration change: the changed partition, and the frozen top's database
# with the changed partition's GDS and views
HANDOFF_ECO := $(HANDOFF)/eco
$(eval $(call handoff_level,$(HANDOFF_ECO),drv_stripe,$(ECO)/drv_stripe,$(ECO)/drv_stripe/final.gds,$(ECO_STRIPE_VIEWS),$(ECO_STRIPE_SDC)))
$(eval $(call handoff_level,$(HANDOFF_ECO),drv_top,build/drv_top,$(ECO)/drv_top/final.gds,$(ECO_STRIPE_VIEWS),$(SDC_drv_top)))

.PHONY: handoff handoff-frozen handoff-eco
handoff: handoff-frozen handoff-eco

handoff-frozen: $(HANDOFF_FILES_$(HANDOFF_FROZEN))
	$(call check_views,$(HANDOFF_FROZEN),drv_stripe,build/drv_stripe/final.def)
	$(call check_views,$(HANDOFF_FROZEN),drv_top,build/drv_top/final.def)

handoff-eco: $(HANDOFF_FILES_$(HANDOFF_ECO))
	$(call check_views,$(HANDOFF_ECO),drv_stripe,$(ECO)/drv_stripe/final.def)
	$(call check_views,$(HANDOFF_ECO),drv_top,build/drv_top/final.def)

# Release 1.1: the spare base at both levels, and the metal-only change,
# which is the spare top's database with the changed partition's GDS and views
HANDOFF_SPARE := $(HANDOFF)/spare
$(eval $(call handoff_level,$(HANDOFF_SPARE),drv_stripe,$(SPARE)/drv_stripe,$(SPARE)/drv_stripe/final.gds,$(SPARE_STRIPE_VIEWS),$(SDC_spare/drv_stripe)))
$(eval $(call handoff_level,$(HANDOFF_SPARE),drv_top,$(SPARE)/drv_top,$(SPARE)/drv_top/final.gds,$(SPARE_STRIPE_VIEWS),$(SDC_drv_top)))

HANDOFF_METAL := $(HANDOFF)/metal
$(eval $(call handoff_level,$(HANDOFF_METAL),drv_stripe,$(METAL_STRIPE),$(METAL_STRIPE)/final.gds,$(METAL_STRIPE_VIEWS),$(SDC_metal/drv_stripe)))
$(eval $(call handoff_level,$(HANDOFF_METAL),drv_top,$(SPARE)/drv_top,$(METAL)/drv_top/final.gds,$(METAL_STRIPE_VIEWS),$(SDC_drv_top)))

.PHONY: handoff-1.1 handoff-spare handoff-metal
handoff-1.1: handoff-spare handoff-metal

handoff-spare: $(HANDOFF_FILES_$(HANDOFF_SPARE))
	$(call check_views,$(HANDOFF_SPARE),drv_stripe,$(SPARE)/drv_stripe/final.def)
	$(call check_views,$(HANDOFF_SPARE),drv_top,$(SPARE)/drv_top/final.def)

handoff-metal: $(HANDOFF_FILES_$(HANDOFF_METAL))
	$(call check_views,$(HANDOFF_METAL),drv_stripe,$(METAL_STRIPE)/final.def)
	$(call check_views,$(HANDOFF_METAL),drv_top,$(SPARE)/drv_top/final.def)

# Release 1.2: the speed grade at both levels
HANDOFF_GRADE := $(HANDOFF)/grade
$(eval $(call handoff_level,$(HANDOFF_GRADE),drv_stripe,$(GRADE)/drv_stripe,$(GRADE)/drv_stripe/final.gds,$(GRADE_STRIPE_VIEWS),$(GRADE_STRIPE_SDC)))
$(eval $(call handoff_level,$(HANDOFF_GRADE),drv_top,$(GRADE)/drv_top,$(GRADE)/drv_top/final.gds,$(GRADE_STRIPE_VIEWS),$(GRADE_TOP_SDC)))

.PHONY: handoff-1.2
handoff-1.2: $(HANDOFF_FILES_$(HANDOFF_GRADE))
	$(call check_views,$(HANDOFF_GRADE),drv_stripe,$(GRADE)/drv_stripe/final.def)
	$(call check_views,$(HANDOFF_GRADE),drv_top,$(GRADE)/drv_top/final.def)
