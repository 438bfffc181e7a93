# ============================================================================
# tools.mk
# Synthesis, layout, simulation and equivalence tool commands
# ============================================================================
#
# The Makefile includes this file and calls only the variables below.

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

TOOL_VERSIONS = $(SYNTH_TOOL) --version && $(PNR_TOOL) --version && $(SIM_TOOL) --version && $(EQUIV_TOOL) --version

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Effort of synthesis: empty for the tool's default. The grade takes high
# effort, which built 91 um2 (1.4%) less cell area at 800 ps than the default
# on the same RTL (plan 12.5, run 33), in about five times the time.
SYNTH_EFFORT       ?=
GRADE_SYNTH_EFFORT := high

# $(call synthesize,OUTPUT_DIR,LOG[,UNITS])
# With UNITS, the run keeps those modules in place and writes only the
# count of cells by unit.
synthesize = SYNTH_DIR='$(1)' \
	SYNTH_UNITS='$(3)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_CELL_LIBS='$(CELL_LIBS_SLOW)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS_SLOW)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_RTL='$(RTL_FILES)' \
	SDC='$(FUNC_SDC)' \
	SDC_HELPER_DIR='$(SDC_HELPER_DIR)' \
	TOP='$(TOP)' \
	THREADS='$(THREADS)' \
	$(SYNTH_TOOL) tools/synth.tcl >'$(2)' 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG)
layout = BUILD='$(BUILD)' \
	NETLIST='$(NETLIST)' \
	SDC='$(FUNC_SDC)' \
	SHIFT_SDC='$(SHIFT_SDC)' \
	THREADS='$(THREADS)' \
	$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) >'$(2)' 2>&1

# $(call export_netlist,DATABASE,NETLIST,DROPPED_PORTS,LOG)
export_netlist = DATABASE='$(1)' \
	NETLIST_OUT='$(2)' \
	DROP_PORTS='$(3)' \
	PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	$(PNR_TOOL) -no_init -no_splash -exit scripts/export_netlist.tcl >'$(4)' 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses links and inputs in its own folder, so it runs in the
# real path of the job folder, with every input one folder below.

# $(call equivalence_reference,JOB_DIR,LOG)
equivalence_reference = $(SYNTH_TOOL) ref --top $(TOP) \
	$(addprefix --lib ,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)) \
	--remove-port scan_out \
	--findings '$(1)/in/reference.findings' \
	-o '$(1)/in/reference.v' \
	$(RTL_FILES) >'$(2)' 2>&1

# $(call equivalence_job,JOB_DIR,STAGES_DIR)
equivalence_job = sed \
	-e 's|@TOP@|$(TOP)|g' \
	-e 's|@STAGES@|$(realpath $(2))|' \
	-e "s|@LIBERTY@|$(foreach lib,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW),'$(realpath $(lib))',)|" \
	-e 's|,\]|]|' \
	-e 's|@THREADS@|$(THREADS)|' \
	tools/equivalence.yaml >'$(1)/job.yaml'

# $(call equivalence,JOB_DIR,LOG)
equivalence = cd '$(realpath $(1))' && $(EQUIV_TOOL) --config job.yaml >'$(notdir $(2))' 2>&1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(SIM_TOOL) sim -f '$(1)' --top $(2) --seed $(3) >'$(4)' 2>&1

# A bench run with a second top beside the bench, which reads the bench's
# instance, and the run's options
# $(call simulate_traced,FILE_LIST,TOP,SECOND_TOP,OPTIONS,LOG), the paths may
# hold shell variables
simulate_traced = $(SIM_TOOL) sim -f "$(1)" --top $(2) --top $(3) --seed 1 $(4) >"$(5)" 2>&1

# One bench run with its options
# $(call simulate_run,FILE_LIST,TOP,OPTIONS,LOG)
simulate_run = $(SIM_TOOL) sim -f '$(1)' --top $(2) --seed 1 $(3) >'$(4)' 2>&1

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# Netlists run from X with the kit's cell models, whose timing is left out.
# $(call simulate_gates,FILE_LIST,TOP,SEED,LOG)
simulate_gates = $(SIM_TOOL) sim -nospecify --threads $(THREADS) -f '$(1)' --top $(2) --seed $(3) >'$(4)' 2>&1

# One bench run on a netlist, with its options
# $(call simulate_gates_run,FILE_LIST,TOP,OPTIONS,LOG)
simulate_gates_run = $(SIM_TOOL) sim -nospecify --threads $(THREADS) -f '$(1)' --top $(2) --seed 1 $(3) >'$(4)' 2>&1

# The same, where the paths hold shell variables
# $(call simulate_gates_run_shell,FILE_LIST,TOP,OPTIONS,LOG)
simulate_gates_run_shell = $(SIM_TOOL) sim -nospecify --threads $(THREADS) -f "$(1)" --top $(2) --seed 1 $(3) >"$(4)" 2>&1
