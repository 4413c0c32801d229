# Synthesis, layout, simulation and equivalence tools: commands and fixed options

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS) sdc_dir=/opt/signoff
# log lines that fail a synthesis run: a constraint that was not applied
SYNTH_LOG_ERRORS := ^Warning: \[SDC-
# log lines that summarise it: size, slack and the latest path
SYNTH_LOG_SUMMARY := ^Note: \[FLOW-04[0-26]\]
SYNTH_VERSION := gatesyn 0.19.0

# place and route, on OpenROAD scripts
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
# the router's own steps, sourced by the layout stages
export PNR_HOOKS := tools/pnr_hooks.tcl
PNR_VERSION := laypnr 0.25.0

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_VERSION := poppy 2026-12-14

# equivalence of a netlist to the RTL
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_RUN = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) bash tools/equiv.sh
EQUIV_VERSION := eqcheck 0.14.0

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION) $(SIM_VERSION) $(EQUIV_VERSION)

# every tool input that a stage hash has to follow
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) tools/equiv.sh tools/netlist_ports.py $(PNR_HOOKS) tools/sim_common.sh
