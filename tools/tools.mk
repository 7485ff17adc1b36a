# Commands of the synthesis, layout, simulation and equivalence tools; the Makefile calls only these

THREADS := $(NUM_CORES)

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: OUT_DIR SDC RTL_FILES..
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Synthesis of one unit alone, for size reports: OUT_DIR TOP SDC KEEP_MODULES RTL_FILES..
SYNTHESIZE_UNIT = $(SYNTH_TOOL) tools/synth_unit.tcl

# Layout: SCRIPT, with the flow's settings in the environment
RUN_LAYOUT = $(LAYOUT_TOOL) -no_splash -exit

# Setup repair on the failing paths alone: the layout tool's own option, which the flow's repair steps append
export REPAIR_SETUP_ARGS := -few_cells

# Equivalence reference, without the scan outputs: -o FILE RTL_FILES..
REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN_NAME) --threads $(THREADS) \
  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out

# Equivalence check: JOB, run in the job's own folder
CHECK_EQUIVALENCE = $(EQUIV_TOOL) --config

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Simulation of a unit bench: TOP FILES.., run from the repository root
SIMULATE = $(SIM_TOOL) sim --threads 2 --top

# A macro defined on the simulator's command line: NAME
SIMULATE_DEFINE = -D$(1)

# Four-state simulation of a netlist with zero-delay cell models and no timing: TOP FILES..
SIMULATE_NETLIST = $(SIM_TOOL) sim --threads 3 -nospecify --top

# The same, with every signal of the whole run dumped to the VCD given as the argument: TOP FILES..
SIMULATE_NETLIST_VCD = $(SIM_TOOL) sim --threads 3 -nospecify -vcd $(1) --top

# Commands that the build needs on PATH
TOOL_COMMANDS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)
