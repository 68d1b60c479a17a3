# ----------------------------------------------------------------------------
# write_netlist.tcl: netlist of a database for the checks
# ----------------------------------------------------------------------------

# NETLIST_ODB names the database and NETLIST_OUT the Verilog. NETLIST_EDIT
# may name a script that changes the database first (a test case). Physical
# cells are left out, as in the finish stage.
read_db $::env(NETLIST_ODB)

if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
