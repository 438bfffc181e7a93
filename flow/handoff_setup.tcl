# ============================================================================
# handoff_setup.tcl
# Libraries and layout of the hand-off sessions
# ============================================================================

source [file dirname [info script]]/setup.tcl

set final     [env_or FINAL_STAGE 12_eco]
set out_dir   [env_or HANDOFF_DIR $build/handoff]
set gates_dir [env_or GATE_LIB_DIR $build/lib/gates]
file mkdir $out_dir

# Liberty files of one corner. The sequential libraries are the run-time
# copies whose clock gates pass the clock in shift mode too.
proc corner_libraries {corner} {
  set corner_lc [string tolower $corner]
  set files {}
  foreach file $::lib_files {
    set file [string map [list _SS_ _${corner}_ tvsensor_ss tvsensor_$corner_lc] $file]
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $::gates_dir/[regsub {\.gz$} [file tail $file] {}]
    }
    if {![file exists $file]} {
      error "no Liberty file $file for corner $corner"
    }
    lappend files $file
  }
  return $files
}

# The timer of these sessions reads the layout from its DEF.
proc read_routed_layout {} {
  read_lef $::tech_lef
  foreach file $::lef_files {
    read_lef $file
  }
  read_def $::pnr_dir/$::final.def
}

# Timing models by mode. The functional files keep the names of release
# 1.0, and every mode's model holds the cell krosnova_cnm, so a chip reads
# one mode's library in each of its timing modes.
proc model_constraints {mode} {
  return [expr {$mode eq "func" ? "model.sdc" : "model_$mode.sdc"}]
}

proc model_library {mode corner} {
  set corner_lc [string tolower $corner]
  return [expr {$mode eq "func" ? "krosnova_cnm_$corner_lc" : "krosnova_cnm_${mode}_$corner_lc"}]
}
