# ============================================================================
# finish.tcl
# Row fill, final checks, netlist, GDS and picture
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# Both modes are timed, setup on the slow libraries and hold on the fast
# ones, so that hold from the scan inputs is repaired too. The register
# files have one view, which the constraints derate for both corners.
set shift_sdc  [env_or SHIFT_SDC constraints/shift.sdc]
set fast_files [lmap file $lib_files {string map {_SS_ _FF_ tvsensor_ss tvsensor_ff} $file}]
foreach file $lib_files {
  read_liberty $file
}
foreach file $fast_files {
  if {$file ni $lib_files} {
    read_liberty $file
  }
}
read_db $pnr_dir/10_detail_route.odb
set_mode shift
set_mode func
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $lib_files
  define_scene ${mode}_fast -mode $mode -liberty $fast_files
}
set ::clock_tree_built 1
read_constraints
read_sdc -mode shift $shift_sdc
set_parasitics
set_layers
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# The rows were filled before routing, so this closes only gaps that a
# later change left.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
connect_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement

# Rows filled whole
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set gap_area [expr {($row_area - $cell_area) / $dbu / $dbu}]
if {abs($gap_area) > 0.001} {
  error [format "rows are not filled: %.3f um2 left" $gap_area]
}

set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations in the final layout"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

save_stage 11_finish

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $pnr_dir/11_finish.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed with the platform's layer map, the LEF shapes of
# every cell are replaced by the cells' own layout, and a cell left empty
# stops the merge. The register files and the sensor have no layout and
# stay empty as black boxes.
set merge_script $pnr_dir/merge_gds.py
set file [open $merge_script w]
puts $file {# merge_gds.py, written by flow/finish.tcl on every run
import re

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

for name in masters.split():
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)}
close $file

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
file delete $pnr_dir/11_finish.gds
if {[catch {exec klayout -zz \
    -rd lyt=$platform/KLayout/asap7.lyt \
    -rd lefs=[join [concat [list $tech_lef] $lef_files]] \
    -rd def_file=$pnr_dir/11_finish.def \
    -rd masters=[join [dict keys $masters]] \
    -rd gds_files=[join [glob $platform/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]] \
    -rd allow_empty=fakeregfile_.*|tvsensor \
    -rd out=$pnr_dir/11_finish.gds \
    -r $merge_script 2>@1} output] || ![file exists $pnr_dir/11_finish.gds]} {
  puts $output
  error "the GDS merge of 11_finish.def failed"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The picture is drawn by OpenROAD from the DEF, without the supply nets,
# which would hide everything under the M8 and M9 mesh.
set image $report_dir/layout.png
file delete $image
set draw [list "read_lef $tech_lef"]
foreach lef $lef_files {
  lappend draw "read_lef $lef"
}
lappend draw "read_def $pnr_dir/11_finish.def"
lappend draw "save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image"
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -no_splash -exit << [join $draw "\n"] 2>@1} output] || ![file exists $image]} {
  puts $output
  error "no layout picture was drawn"
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set spef $pnr_dir/11_finish.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

set summary $report_dir/final_timing.rpt
file delete $summary
tee -file $summary -append report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set report [open $summary a]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    set line [format "%-11s %-6s wns %9.2f  tns %10.2f" [$scene name] $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    puts $line
    puts $report $line
  }
}
puts $report [format "%-20s %d" "standard cells" $cells]
puts $report [format "%-20s %d" "antenna violations" $antennas]
puts $report [format "%-20s %d s" "run time" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
