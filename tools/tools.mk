# --------------------------------------------------------------------
# tools.mk
# Tool names and their command lines
# --------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# --------------------------------------------------------------------
# Programs
# --------------------------------------------------------------------

SYNTH_EXE    := gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
SIM_EXE      := poppy
EQUIV_EXE    := eqcheck

export OPENROAD_EXE

# Settings that the repair steps source before they start
export FLB_ROUTER_SETTINGS := $(abspath $(TOOLS_DIR)/router_settings.tcl)

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# $(SYNTH) LEVEL OUT_DIR SDC BOXES THREADS FILE...
SYNTH = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# --------------------------------------------------------------------
# Layout databases
# --------------------------------------------------------------------

# The router's databases are not readable by OpenROAD, so every database
# that leaves the flow is written again as DEF and Verilog.
# DB=IN.odb DEF=OUT.def NETLIST=OUT.v $(DUMP_DB)
DUMP_DB = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit $(TOOLS_DIR)/dump_db.tcl

# A layout script of the project on a saved database: $(LAYOUT_RUN) SCRIPT
LAYOUT_RUN = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Gate after global placement: LEVEL=... DB=... SDC=... $(CHECK_PLACED)
CHECK_PLACED = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit $(TOOLS_DIR)/check_placed.tcl

# --------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------

# Shift through every scan chain:
# $(SCAN_SHIFT) LEVEL NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]...
SCAN_SHIFT = THREADS=$(THREADS) $(TOOLS_DIR)/sim_scan_shift.sh

# Four-state run from reset, control outputs known
SIM_RESET_XCHECK = $(TOOLS_DIR)/sim_reset_xcheck.sh

# Two-state run past the filter's first turn
SIM_FILTER_TURN = $(TOOLS_DIR)/sim_filter_turn.sh

# Two-state run of the event log's resets with each crossing held late
SIM_LOG_SKEW = $(TOOLS_DIR)/sim_log_skew.sh

# --------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------

# $(EQUIV) LEVEL NETLIST WORK_DIR THREADS FILE...
EQUIV = $(TOOLS_DIR)/equiv.sh

# --------------------------------------------------------------------
# Versions
# --------------------------------------------------------------------

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(OPENROAD_EXE) --version; $(SIM_EXE) --version; $(EQUIV_EXE) --version
