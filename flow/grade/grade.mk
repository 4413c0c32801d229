# Speed grade 1500 (release 1.2): the metal build's function with its main
# clock at 1.5 GHz, laid out again from synthesis at both levels in release
# 1.1's footprint. Outline and pin shapes come from the spare base's routed
# layouts, banks, grid and channels from the same scripts, and both levels
# get spare islands as in 1.1.

GRADE := build/grade
GRADE_SRC := $(GRADE)/src
GRADE_PERIOD_NS := 0.6666
GRADE_PATCHES := $(METAL_PATCHES) eco/grade_constraints.patch eco/grade_rtl.patch eco/grade_tests.patch
GRADE_RTL_drv_stripe = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_drv_stripe))
GRADE_RTL_drv_top = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_drv_top))
GRADE_STRIPE_SDC := $(GRADE_SRC)/$(SDC_drv_stripe)
GRADE_TOP_SDC := $(GRADE_SRC)/$(SDC_drv_top)
GRADE_STRIPE_VIEWS := $(GRADE)/drv_stripe/views

# The top is synthesized and laid out against these partition views. A
# trial of the top may name another build's, such as the spare base's.
GRADE_TOP_VIEWS ?= $(GRADE_STRIPE_VIEWS)

.PHONY: grade-src grade-model-test grade-synth grade-place grade-layout
$(eval $(call patched_copy,$(GRADE),$(GRADE_PATCHES),$(METAL_CASES),$(METAL_RUNS),$(SDC_drv_top),$(GRADE_PERIOD_NS)))

grade-src: $(GRADE)/src.done

grade-model-test: $(GRADE)/src.done
	cd $(GRADE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# synthesis of the partition, and of the top against the partition's slow view
$(GRADE)/drv_stripe/synth.hash: $(GRADE)/src.done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(SYNTH_RUN) $(CELL_LIBS) $(DONT_USE)" \
	  $(GRADE_RTL_drv_stripe) $(GRADE_STRIPE_SDC) $(SRAM_LIB) $(TOOL_FILES)
$(GRADE)/drv_stripe/synth.v: $(GRADE)/drv_stripe/synth.hash
	$(call synthesize,drv_stripe,$(@D),$(GRADE_RTL_drv_stripe),$(SRAM_LIB),,$(GRADE_STRIPE_SDC))

GRADE_TOP_LIBS = $(GRADE_TOP_VIEWS)/drv_stripe_ss.lib $(SRAM_LIB)
$(GRADE)/drv_top/synth.hash: $(GRADE)/src.done $(GRADE_TOP_LIBS) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(SYNTH_RUN) $(CELL_LIBS) $(DONT_USE) $(BLACKBOX_drv_top)" \
	  $(GRADE_RTL_drv_top) $(GRADE_TOP_SDC) $(GRADE_TOP_LIBS) $(TOOL_FILES)
$(GRADE)/drv_top/synth.v: $(GRADE)/drv_top/synth.hash
	$(call synthesize,drv_top,$(@D),$(GRADE_RTL_drv_top),$(GRADE_TOP_LIBS),$(BLACKBOX_drv_top),$(GRADE_TOP_SDC))

grade-synth: $(GRADE)/drv_stripe/synth.v $(GRADE)/drv_top/synth.v

.PHONY: grade-synth-stripe
grade-synth-stripe: $(GRADE)/drv_stripe/synth.v

# layout of both levels, with the spare base's floorplan, pin and island steps
GRADE_STRIPE_PLACE := flow/grade/global_place.tcl $(SPARE_PLACE)
GRADE_TOP_ROUTE := flow/grade/detail_route.tcl flow/top/detail_route.tcl
NETLIST_grade/drv_stripe = $(GRADE)/drv_stripe/synth.v
SDC_grade/drv_stripe = $(GRADE_STRIPE_SDC)
VIEWS_grade/drv_stripe = $(GRADE_STRIPE_VIEWS)
NETLIST_grade/drv_top = $(GRADE)/drv_top/synth.v
SDC_grade/drv_top = $(GRADE_TOP_SDC)
VIEWS_grade/drv_top = $(GRADE_TOP_VIEWS)

$(eval $(call pnr_level,grade/drv_stripe,stripe,$(GRADE)/src.done $(SPARE)/drv_stripe/final.def,flow/spare/stripe_floorplan.tcl,flow/spare/pins.tcl,$(GRADE_STRIPE_PLACE),OUTLINE_DEF=$(SPARE)/drv_stripe/final.def,flow/common/cts.tcl))
$(eval $(call stripe_views,grade/drv_stripe))
$(eval $(call pnr_level,grade/drv_top,top,$(call view_files,$(GRADE_TOP_VIEWS)) $(patsubst %/views,%/final.gds,$(GRADE_TOP_VIEWS)) $(SPARE)/drv_top/final.def,flow/top/floorplan.tcl,flow/spare/pins.tcl,$(SPARE_PLACE),OUTLINE_DEF=$(SPARE)/drv_top/final.def,$(SPARE_TOP_CTS),$(GRADE_TOP_ROUTE)))

grade-place: $(GRADE)/drv_stripe/place.def $(GRADE)/drv_top/place.def

grade-layout: $(foreach level,drv_stripe drv_top,$(foreach view,def v spef gds,$(GRADE)/$(level)/final.$(view))) \
  $(call view_files,$(GRADE_STRIPE_VIEWS))

# The grade's bench: the locked bench with the metal build's run list, at 0.6666 ns
.PHONY: grade-bench grade-mutants grade-round-trip grade-unit-stripe
grade-bench: $(GRADE)/src.done $(GRADE)/window/drv_tb.sv
	$(SIGNOFF) run signoff/drv_stripe-1500.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_drv_stripe-1500
	$(SIGNOFF) run signoff/drv_top-1500.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_drv_top-1500

grade-round-trip: $(GRADE)/src.done
	bash tools/run_round_trip.sh $(GRADE)/simchecks/round_trip 40 $(GRADE)/design.json

# The partition's unit bench on the grade's copy, the window wait case
# included. The bench's stand-in for the top answers 19 cycles after the
# peaks, as the 1.1 top does. With the grade's two extra solver cycles the
# window wait case no longer meets the conflict, so it runs once more with
# those cycles and a hold that meets it again.
GRADE_UNIT_CASE := window_wait_grade:+seed=12 +stripe=1 +rows=3 +wait_row=1 +wait_hold=2873 +wait_pause=1 +solve=21
grade-unit-stripe: $(GRADE)/src.done
	sh tools/run_unit_stripe.sh both $(GRADE_SRC) $(BUILD)/unit_stripe_grade "$(METAL_UNIT_CASE)" "$(GRADE_UNIT_CASE)"

# The grade's window case: the bench's window run in a copy of its own, with
# the stall set for the grade's solver. drv_top-1500 runs it beside the
# window run of the metal build. A second copy adds a probe of stripe 1's
# read-conflict state. Its names reach inside a partition, which the mutant
# build flattens, so it runs as a check of its own (grade-window-probe).
GRADE_WINDOW := $(GRADE)/window
GRADE_WINDOW_PROBE := $(GRADE)/window_probe
$(GRADE_WINDOW)/drv_tb.hash: $(GRADE)/src.done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ eco/grade_window.patch $(GRADE_SRC)/tb/drv_tb.sv
$(GRADE_WINDOW)/drv_tb.sv: $(GRADE_WINDOW)/drv_tb.hash
	rm -rf $(@D)/tb && mkdir -p $(@D)/tb
	cp $(GRADE_SRC)/tb/drv_tb.sv $(@D)/tb/drv_tb.sv
	patch -p1 -s -d $(@D) < eco/grade_window.patch
	mv $(@D)/tb/drv_tb.sv $@
	rmdir $(@D)/tb

$(GRADE_WINDOW_PROBE)/drv_tb.hash: $(GRADE_WINDOW)/drv_tb.sv FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ eco/grade_window_probe.patch $(GRADE_WINDOW)/drv_tb.sv
$(GRADE_WINDOW_PROBE)/drv_tb.sv: $(GRADE_WINDOW_PROBE)/drv_tb.hash
	rm -rf $(@D)/tb && mkdir -p $(@D)/tb
	cp $(GRADE_WINDOW)/drv_tb.sv $(@D)/tb/drv_tb.sv
	patch -p1 -s -d $(@D) < eco/grade_window_probe.patch
	mv $(@D)/tb/drv_tb.sv $@
	rmdir $(@D)/tb

.PHONY: grade-window-probe
grade-window-probe: $(GRADE_WINDOW_PROBE)/drv_tb.sv
	bash tools/run_window_probe.sh $(GRADE_WINDOW_PROBE)/sim $< $(GRADE_SRC)/tests/cases $(GRADE)/design.json

# One level after the other: a top's mutant check alone takes two proof
# processes of 10 to 11 GB.
grade-mutants: $(GRADE)/src.done
	$(SIGNOFF) run signoff/drv_stripe-1500.toml --only lock,design,mutants --out $(BUILD)/signoff/mutants_drv_stripe-1500
	$(SIGNOFF) run signoff/drv_top-1500.toml --only lock,design,mutants --out $(BUILD)/signoff/mutants_drv_top-1500

# Project checks of the grade, as for the other builds
RTL_grade/drv_stripe = $(GRADE_RTL_drv_stripe)
STAGES_grade/drv_stripe = $(GRADE)/drv_stripe/synth_stages
RTL_grade/drv_top = $(GRADE_RTL_drv_top)
BLACKBOX_grade/drv_top = $(BLACKBOX_drv_top)
STAGES_grade/drv_top = $(GRADE)/drv_top/synth_stages

GRADE_CHECKS := grade-flat-timing grade-vt-share grade-check-floorplan grade-scan-shift grade-four-state \
  grade-round-trip grade-grid-drop grade-window-probe
.PHONY: grade-early grade-equiv grade-check-layout $(GRADE_CHECKS)

grade-early: $(GRADE)/drv_stripe/place.def $(GRADE)/drv_top/place.def
	$(SIGNOFF) run signoff/drv_stripe-1500.toml --early $(GRADE)/drv_stripe/place.def --out $(BUILD)/signoff/early_drv_stripe-1500
	$(SIGNOFF) run signoff/drv_top-1500.toml --early $(GRADE)/drv_top/place.def --out $(BUILD)/signoff/early_drv_top-1500

grade-equiv: $(GRADE)/drv_stripe/equiv.done $(GRADE)/drv_top/equiv.done

grade-check-layout: grade-layout
	$(PYTHON) scripts/check_layout.py drv_stripe-1500=$(GRADE)/drv_stripe drv_top-1500=$(GRADE)/drv_top

grade-flat-timing: grade-layout
	$(call flat_timing,$(GRADE)/drv_stripe,$(GRADE)/flat,$(GRADE)/drv_top,$(GRADE_TOP_SDC))

grade-vt-share: grade-layout
	$(PYTHON) scripts/vt_share.py $(GRADE)/drv_stripe/final.v $(GRADE)/drv_top/final.v

# The floorplan and scan check, and the banks, tables and partitions where
# the spare base has them. The partition's utilization at start misses 63%
# in the fixed outline, which signoff/pending lists.
grade-check-floorplan: $(GRADE)/drv_stripe/place.def $(GRADE)/drv_top/place.def $(call view_files,$(GRADE_STRIPE_VIEWS)) \
  $(SPARE)/drv_stripe/place.def $(SPARE)/drv_top/place.def
	$(PYTHON) scripts/check_floorplan.py --stripe $(GRADE)/drv_stripe --top $(GRADE)/drv_top --views $(GRADE_STRIPE_VIEWS) \
	  --stripe-macros-as $(SPARE)/drv_stripe/place.def --top-macros-as $(SPARE)/drv_top/place.def \
	  --utilization-key grade-utilization

# scan shift through every chain, and the four-state reset runs on the RTL
# and the routed netlists
GRADE_NETLISTS := $(GRADE)/drv_top/final.v $(GRADE)/drv_stripe/final.v
grade-scan-shift: grade-layout
	bash tools/run_scan_shift.sh drv_stripe $(GRADE)/simchecks/scan_drv_stripe $(GRADE)/drv_stripe/final.v
	bash tools/run_scan_shift.sh drv_top $(GRADE)/simchecks/scan_drv_top $(GRADE_NETLISTS)

grade-four-state: grade-layout $(GRADE)/src.done
	bash tools/run_four_state.sh rtl $(GRADE)/simchecks/four_state_rtl $(GRADE)/design.json
	bash tools/run_four_state.sh netlist $(GRADE)/simchecks/four_state_netlist $(GRADE_NETLISTS)

grade-grid-drop: grade-layout
	$(call grid_drop,$(BUILD)/signoff/drv_stripe-1500/report.json,$(BUILD)/signoff/drv_top-1500/power/instances.tsv,$(GRADE)/grid_drop/report.txt,$(GRADE)/drv_top,$(GRADE_STRIPE_VIEWS),-1500)

# Whole sign-off of release 1.2 from the layout, partition first, then the
# project's checks and the hand-off views. The spare base is built first,
# since the frozen checks compare with it. Every part runs; the target fails
# where one fails.
GRADE_LEVELS := drv_stripe-1500 drv_top-1500
.PHONY: signoff-1.2
signoff-1.2: spare-layout grade-layout $$(call config_files,$$(GRADE_LEVELS))
	@failed=""; \
	$(call signoff_parts,$(GRADE_LEVELS),$(GRADE_CHECKS)) \
	$(MAKE) --no-print-directory handoff-1.2 || failed="$$failed handoff-1.2"; \
	if [ -n "$$failed" ]; then echo "signoff-1.2: failed:$$failed"; exit 1; fi; \
	echo "signoff-1.2: every part passed"


# the top's unit benches on the grade's copy, the solver's bench patched for
# its two extra stages
.PHONY: grade-unit-top
grade-unit-top: $(GRADE)/src.done
	sh tools/run_unit_top.sh --root $(GRADE_SRC) $(BUILD)/unit_top_grade

# Pictures of the grade, by scripts/layout_picture.py
GRADE_PICTURES := doc/images/drv_stripe_grade_layout.png doc/images/drv_top_grade_layout.png
doc/images/drv_stripe_grade_layout.png: $(GRADE)/drv_stripe/final.def scripts/layout_picture.py
	scripts/layout_picture.py $< $@ --legend --mark 1 --spares
doc/images/drv_top_grade_layout.png: $(GRADE)/drv_top/final.def scripts/layout_picture.py $(GRADE_STRIPE_VIEWS)/drv_stripe.lef
	scripts/layout_picture.py $< $@ --lef $(GRADE_STRIPE_VIEWS)/drv_stripe.lef --straps M8 M9 \
	  $(foreach stripe,0 1 2 3,--stripe u_stripe$(stripe)) --legend --width 2400 --spares

.PHONY: layout-pictures-1.2
layout-pictures-1.2: $(GRADE_PICTURES)
