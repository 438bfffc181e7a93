# ============================================================================
# handoff_parasitics.tcl
# Parasitics of the final layout at one corner
# ============================================================================

source [file dirname [info script]]/handoff_setup.tcl

set corner [env_or CORNER SS]
set spef   $out_dir/krosnova_cnm_[string tolower $corner].spef

# The corner's Liberty sets the units.
read_routed_layout
foreach file [corner_libraries $corner] {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Model of each corner in the extraction rules. The kit's rules hold one
# model, so every corner is extracted with the same one.
set rule_model [dict create SS 0 TT 0 FF 0]

# Via resistances come from the platform's wire values, as in sign-off.
set_parasitics
define_process_corner -ext_model_index [dict get $rule_model $corner] $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "handoff: $spef"
