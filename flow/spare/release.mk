# Release 1.1: the project's own checks on the spare base and on the
# metal-only change, and the sign-off of both builds. Release 1.0 keeps
# `make signoff`; this is `make signoff-1.1`.

# Equivalence of each routed netlist to its RTL, by the Makefile's rule
RTL_spare/drv_stripe = $(ECO_RTL_drv_stripe)
STAGES_spare/drv_stripe = $(ECO)/drv_stripe/synth_stages
RTL_spare/drv_top = $(RTL_drv_top)
BLACKBOX_spare/drv_top = $(BLACKBOX_drv_top)
RTL_metal/drv_stripe = $(METAL_RTL_drv_stripe)
STAGES_metal/drv_stripe = $(METAL)/drv_stripe/synth_stages

SPARE_CHECKS := spare-flat-timing spare-vt-share spare-check-floorplan spare-scan-shift spare-four-state \
  eco-round-trip spare-grid-drop
METAL_CHECKS := metal-flat-timing metal-vt-share metal-check-floorplan metal-scan-shift metal-four-state \
  metal-round-trip metal-grid-drop metal-masks
.PHONY: spare-early spare-equiv metal-equiv metal-check-layout $(SPARE_CHECKS) $(METAL_CHECKS)

spare-early: $(SPARE)/drv_stripe/place.def $(SPARE)/drv_top/place.def
	$(SIGNOFF) run signoff/drv_stripe-spare.toml --early $(SPARE)/drv_stripe/place.def --out $(BUILD)/signoff/early_drv_stripe-spare
	$(SIGNOFF) run signoff/drv_top-spare.toml --early $(SPARE)/drv_top/place.def --out $(BUILD)/signoff/early_drv_top-spare

spare-equiv: $(SPARE)/drv_stripe/equiv.done $(SPARE)/drv_top/equiv.done

metal-equiv: build/metal/drv_stripe/equiv.done

metal-check-layout: metal-layout
	$(PYTHON) scripts/check_layout.py drv_stripe-metal=$(METAL_STRIPE)

# Spare base
spare-flat-timing: spare-layout
	$(call flat_timing,$(SPARE)/drv_stripe,$(SPARE)/flat,$(SPARE)/drv_top)

spare-vt-share: spare-layout
	$(PYTHON) scripts/vt_share.py $(SPARE)/drv_stripe/final.v $(SPARE)/drv_top/final.v

spare-check-floorplan: $(SPARE)/drv_stripe/place.def $(SPARE)/drv_top/place.def $(call view_files,$(SPARE_STRIPE_VIEWS))
	$(PYTHON) scripts/check_floorplan.py --stripe $(SPARE)/drv_stripe --top $(SPARE)/drv_top --views $(SPARE_STRIPE_VIEWS)

spare-scan-shift: spare-layout
	bash tools/run_scan_shift.sh drv_stripe $(SPARE)/simchecks/scan_drv_stripe $(SPARE)/drv_stripe/final.v
	bash tools/run_scan_shift.sh drv_top $(SPARE)/simchecks/scan_drv_top $(SPARE)/drv_top/final.v $(SPARE)/drv_stripe/final.v

spare-four-state: spare-layout $(ECO)/src.done
	bash tools/run_four_state.sh rtl $(SPARE)/simchecks/four_state_rtl $(ECO)/design.json
	bash tools/run_four_state.sh netlist $(SPARE)/simchecks/four_state_netlist $(SPARE)/drv_top/final.v $(SPARE)/drv_stripe/final.v

spare-grid-drop: spare-layout
	$(call grid_drop,$(BUILD)/signoff/drv_stripe-spare/report.json,$(BUILD)/signoff/drv_top-spare/power/instances.tsv,$(SPARE)/grid_drop/report.txt,$(SPARE)/drv_top,$(SPARE_STRIPE_VIEWS))

# Metal-only change: the top's netlist and parasitics are the spare base's
metal-flat-timing: metal-layout
	$(call flat_timing,$(METAL_STRIPE),$(METAL)/flat,$(SPARE)/drv_top)

metal-vt-share: metal-layout
	$(PYTHON) scripts/vt_share.py $(METAL_STRIPE)/final.v $(SPARE)/drv_top/final.v

metal-check-floorplan: metal-layout
	$(PYTHON) scripts/check_floorplan.py --stripe $(SPARE)/drv_stripe --stripe-def $(METAL_STRIPE)/final.def \
	  --top $(SPARE)/drv_top --views $(METAL_STRIPE_VIEWS)

metal-scan-shift: metal-layout
	bash tools/run_scan_shift.sh drv_stripe $(METAL)/simchecks/scan_drv_stripe $(METAL_STRIPE)/final.v
	bash tools/run_scan_shift.sh drv_top $(METAL)/simchecks/scan_drv_top $(SPARE)/drv_top/final.v $(METAL_STRIPE)/final.v

metal-four-state: metal-layout $(METAL)/src.done
	bash tools/run_four_state.sh rtl $(METAL)/simchecks/four_state_rtl $(METAL)/design.json
	bash tools/run_four_state.sh netlist $(METAL)/simchecks/four_state_netlist $(SPARE)/drv_top/final.v $(METAL_STRIPE)/final.v

metal-grid-drop: metal-layout
	$(call grid_drop,$(BUILD)/signoff/drv_stripe-metal/report.json,$(BUILD)/signoff/drv_top-metal/power/instances.tsv,$(METAL)/grid_drop/report.txt,$(SPARE)/drv_top,$(METAL_STRIPE_VIEWS))

# Masks that the change touched, from the two GDS files of each level
metal-masks: metal-layout
	$(PYTHON) scripts/mask_diff.py $(SPARE)/drv_stripe/final.gds $(METAL_STRIPE)/final.gds --top drv_stripe \
	  --report $(METAL_STRIPE)/reports/masks.txt
	$(PYTHON) scripts/mask_diff.py $(SPARE)/drv_top/final.gds $(METAL)/drv_top/final.gds --top drv_top \
	  --report $(METAL)/drv_top/masks.txt
	cat $(METAL_STRIPE)/reports/metal_counts.txt $(METAL_STRIPE)/reports/metal_spares.txt

# Whole sign-off of release 1.1 from the layout, spare base first, then the
# metal-only change, then the hand-off views of both. Every part runs; the
# target fails where one fails.
SPARE_LEVELS := drv_stripe-spare drv_top-spare
METAL_LEVELS := drv_stripe-metal drv_top-metal
.PHONY: signoff-1.1
signoff-1.1: spare-layout metal-layout $$(call config_files,$$(SPARE_LEVELS) $$(METAL_LEVELS))
	@failed=""; \
	$(call signoff_parts,$(SPARE_LEVELS),$(SPARE_CHECKS)) \
	$(call signoff_parts,$(METAL_LEVELS),$(METAL_CHECKS)) \
	$(MAKE) --no-print-directory handoff-1.1 || failed="$$failed handoff-1.1"; \
	if [ -n "$$failed" ]; then echo "signoff-1.1: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.1: every part passed"

.PHONY: layout-pictures-1.1
layout-pictures-1.1: $(SPARE_PICTURES) $(METAL_PICTURES)
