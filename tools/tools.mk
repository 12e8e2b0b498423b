# Commands of the tools that the Makefile runs by role.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis: tools/synth.tcl TOP_FILE NETLIST REPORT_DIR STAGE_DIR SOURCES..
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout: runs one flow/ stage script and exits with its status.
LAYOUT = $(LAYPNR) -exit

# Warnings of the router while constraints are read as a named mode, which
# the stages let pass: the first named mode replaces the default one
# (STA-3451), and the sign-off clock arrival script times the first of a
# mode's scenes (STA-1556).
export LAYOUT_MODE_MESSAGES := STA-3451 STA-1556

# Detailed routing of a metal-only change. The router's antenna cure may
# otherwise add repeaters; -bridge_antennas keeps it to metal bridges.
METAL_ECO_ROUTE_ARGS = -bridge_antennas

# Equivalence: the reference of the RTL and the job that proves a netlist.
EQ_REFERENCE = $(GATESYN) ref --top rainier_mei
EQ_PROVE = tools/eqcheck.sh

# Simulation of the unit benches.
SIMULATE = tools/sim.sh

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; $(POPPY) --version
