# ============================================================================
# finish.tcl
# Row fill, final checks, netlist, GDS and picture
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

load_timed_stage 10_detail_route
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

report_stage_timing final [list \
  "antenna violations" $antennas \
  "run time"           "[expr {[clock seconds] - $stage_start}] s"]
