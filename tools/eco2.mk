# ============================================================================
# eco2.mk
# Tool commands of the release 1.3 ECO
# ============================================================================
#
# Kept apart from tools.mk and eco1.mk, which earlier stages stamp.

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job without hints and with a budget of 2,400 s. Under the budget of
# 900 s the checker left 136 to 140 points undecided, with the hints of
# 1.3's or 1.1's synthesis or with none. Under 2,400 s without hints it
# ends in under three minutes, so the larger budget changes its plan.
# $(call equivalence_job_unguided,JOB_DIR)
equivalence_job_unguided = sed \
	-e 's|@TOP@|$(TOP)|g' \
	-e "s|^hints: .*|hints: []|" \
	-e 's|^budget_wall_s: .*|budget_wall_s: 2400|' \
	-e "s|@LIBERTY@|$(foreach lib,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW),'$(realpath $(lib))',)|" \
	-e 's|,\]|]|' \
	-e 's|@THREADS@|$(THREADS)|' \
	tools/equivalence.yaml >'$(1)/job.yaml'
