# ============================================================================
# eco1.mk
# Tool commands of the release 1.1 ECO
# ============================================================================
#
# Kept apart from tools.mk, which every 1.0 stage stamps, so that adding
# these leaves the 1.0 build as it is.

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Reference with every port, scan_out included
# $(call equivalence_reference_all_ports,JOB_DIR,LOG,RTL_FILES)
equivalence_reference_all_ports = $(SYNTH_TOOL) ref --top $(TOP) \
	$(addprefix --lib ,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)) \
	--findings '$(1)/in/reference.findings' \
	-o '$(1)/in/reference.v' \
	$(3) >'$(2)' 2>&1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A changed cone alone, for a functional change on a routed layout
# $(call synthesize_cone,OUTPUT_DIR,TOP,RTL_FILES,LOG)
synthesize_cone = SYNTH_DIR='$(1)' \
	SYNTH_TOP='$(2)' \
	SYNTH_RTL='$(3)' \
	SYNTH_CELL_LIBS='$(CELL_LIBS_SLOW)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	THREADS='$(THREADS)' \
	$(SYNTH_TOOL) tools/synth_cone.tcl >'$(4)' 2>&1
