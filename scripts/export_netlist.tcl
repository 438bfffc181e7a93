# ============================================================================
# export_netlist.tcl
# Gate netlist of a layout database
# ============================================================================
#
# Environment: DATABASE (.odb), NETLIST_OUT, DROP_PORTS (patterns of ports to
# leave out) and PHYSICAL_CELLS (masters without function).

read_db $::env(DATABASE)

set block [ord::get_db_block]

# Ports that the reference lacks lose their pin, and their nets stay inside.
set dropped 0
foreach pattern $::env(DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
    }
}
if {[llength $::env(DROP_PORTS)] && $dropped == 0} {
    puts stderr "export_netlist: no port matches $::env(DROP_PORTS)"
    exit 1
}

set physical {}
foreach pattern $::env(PHYSICAL_CELLS) {
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "export_netlist: $dropped ports left out, [llength $physical] physical masters removed"
