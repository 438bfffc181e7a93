# ============================================================================
# eco2.mk
# Tool commands of the release 1.3 ECO
# ============================================================================
#
# Kept apart from tools.mk and eco1.mk, which earlier stages stamp.

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job without hints. With the hints of 1.3's or of 1.1's synthesis the
# guided ladder used the whole budget and left points undecided, while the
# search alone ends in under three minutes.
# $(call equivalence_job_unguided,JOB_DIR)
equivalence_job_unguided = sed \
	-e 's|@TOP@|$(TOP)|g' \
	-e "s|^hints: .*|hints: []|" \
	-e "s|@LIBERTY@|$(foreach lib,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW),'$(realpath $(lib))',)|" \
	-e 's|,\]|]|' \
	-e 's|@THREADS@|$(THREADS)|' \
	tools/equivalence.yaml >'$(1)/job.yaml'
