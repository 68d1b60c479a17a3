# ----------------------------------------------------------------------------
# flat_timing.tcl: top and tile netlists timed as one design
# ----------------------------------------------------------------------------

# One mode and one corner per session, so that a clock's latency never mixes
# corners. Run as: sta -no_init -exit scripts/flat_timing.tcl, with FLAT_TOP,
# FLAT_TILE, FLAT_MODE (func, shift) and FLAT_CORNER (ss, ff) set, and either
# FLAT_TOP_SPEF and FLAT_TILE_SPEF or FLAT_PARASITICS=none.

set session "mode and corner unset"

proc fail {message} {
    puts "FLAT-TIMING FAIL $::session: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail "$name is not set"
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} { fail "$name: no file $path" }
    return $path
}

# OpenSTA only warns about a name, cell or net it cannot find, and goes on
# without it. Every such warning fails the run here.
proc quiet {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set output [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $output]
    if {$failed} { fail "$label: $message" }
    if {[llength $warnings]} {
        foreach line [lrange $warnings 0 4] { puts $line }
        fail "$label: [llength $warnings] warnings"
    }
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} { fail "FLAT_MODE $mode is neither func nor shift" }
if {$corner ni {ss ff}} { fail "FLAT_CORNER $corner is neither ss nor ff" }
set session "$mode $corner"
set top_netlist  [input_file FLAT_TOP]
set tile_netlist [input_file FLAT_TILE]
set sdc [setting FLAT_SDC constraints/ledger_bvh_$mode.sdc]
if {![file isfile $sdc]} { fail "no constraints $sdc" }
set parasitics [expr {[setting FLAT_PARASITICS spef] eq "none" ? "none" : "spef"}]
if {$parasitics eq "spef"} {
    set top_spef  [input_file FLAT_TOP_SPEF]
    set tile_spef [input_file FLAT_TILE_SPEF]
}
set path_count [setting FLAT_PATHS 5]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells are read first, so that the session's units are ps
# and fF. The SRAMs have a typical view only, which serves both corners.
# STA-1212, a timing group on an output pin of some SIMPLE cells, is
# suppressed as the kit's flow does.
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] kind stamp
        set path $kit_lib/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${stamp}
        if {![file isfile $path]} { fail "no Liberty $path" }
        quiet "read_liberty [file tail $path]" { read_liberty $path }
    }
}
foreach macro {fakeram7_256x256 fakeram7_64x256} {
    quiet "read_liberty $macro" { read_liberty $kit_lib/$macro.lib }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

quiet "read_verilog $tile_netlist" { read_verilog $tile_netlist }
quiet "read_verilog $top_netlist" { read_verilog $top_netlist }
quiet "link_design ledger_bvh" { link_design ledger_bvh }

set tiles [get_cells -filter "ref_name == ledger_tile" *]
if {[llength $tiles] != 12} { fail "[llength $tiles] ledger_tile instances in $top_netlist, 12 expected" }
set cell_count [llength [get_cells -hierarchical *]]
puts "flat_timing: ledger_bvh with [llength $tiles] tiles, $cell_count instances, mode $mode, corner $corner"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's SPEF holds the top's own nets, and each tile instance reads the
# tile's SPEF under its own path.
if {$parasitics eq "spef"} {
    quiet "read_spef $top_spef" { read_spef $top_spef }
    foreach tile $tiles {
        set path [get_full_name $tile]
        quiet "read_spef -path $path" { read_spef -path $path $tile_spef }
    }
    # A driver with no load (an unused SRAM output bit) gets no parasitics
    # from extraction, so only drivers with loads are counted.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "report_parasitic_annotation gave no count: [string range $annotation 0 200]"
    }
    set unannotated {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "unannotated driver $name not found"
        }
        if {![llength $net] || $net eq "NULL"} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} { lappend unannotated $name }
    }
    if {[llength $unannotated]} {
        foreach name [lrange $unannotated 0 4] { puts "no parasitics: $name" }
        fail "[llength $unannotated] drivers with loads have no parasitics"
    }
    puts "flat_timing: parasitics from $top_spef and $tile_spef (12 instances), every driver with a load annotated"
} else {
    puts "flat_timing: no parasitics, figures are without wire delay"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Routed netlists carry their clock trees, and the SDC then propagates every
# clock. A placed top has no tree yet, so its clocks stay ideal unless
# FLAT_CLOCKS names them propagated (both levels after their trees).
set clocks [setting FLAT_CLOCKS [expr {$parasitics eq "spef" ? "propagated" : "ideal"}]]
if {$clocks ni {ideal propagated}} { fail "FLAT_CLOCKS $clocks is neither ideal nor propagated" }
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# Port budgets count from the mean clock arrival at the top's own
# registers, as at the top's sign-off, where the tiles are macros. Flat,
# the tiles' registers would join that mean and move every port budget, so
# the helper is read here once, told to leave them out, and not read again
# by the SDC.
set tile_paths [lmap tile $tiles { get_full_name $tile }]
source /opt/signoff/sdc.tcl
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
            set owner [sta::get_full_name [$pin instance]]
            if {[lsearch -exact $::tile_paths [lindex [split $owner /] 0]] < 0} {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}
rename source ::flat_source
proc source {args} {
    if {[file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} return
    uplevel 1 [list ::flat_source {*}$args]
}

quiet "read_sdc $sdc" { read_sdc $sdc }
set clocking [expr {$::clock_tree_built ? "propagated" : "ideal"}]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# OpenSTA disables the ICG's CLK to GCLK arc once SE is a constant 1,
# although the latch then passes every clock edge, and each gated flop
# loses its clock in shift mode. The shift value is therefore held on the
# scan flops' SE pins instead of the scan_en port, so that the clock gates
# stay transparent to the timer as they are to the clock.
if {$mode eq "shift" && [llength [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]]} {
    unset_case_analysis [get_ports scan_en]
    set enables {}
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
        lappend enables [get_pins [get_full_name $flop]/SE]
    }
    set_case_analysis 1 $enables
    puts "flat_timing: scan_en held at 1 on [llength $enables] scan flop SE pins, clock gates left free"
}

sta::redirect_string_begin
set clean [check_setup -verbose]
set problems [sta::redirect_string_end]
if {!$clean} { puts [join [lrange [split $problems "\n"] 0 9] "\n"] }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $path_count -format end
report_checks -path_delay min -group_path_count $path_count -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$setup_wns > 1e6 || $hold_wns > 1e6} { fail "no timed path" }

# Both checks are judged at both corners, as sign-off does, and so is
# check_setup.
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 && $clean ? "PASS" : "FAIL"}]
puts [format "FLAT-TIMING %s %-5s %s  setup WNS %9.1f ps  TNS %11.1f ps  hold WNS %8.1f ps  TNS %9.1f ps  (%s clocks, %s%s)" \
    $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $clocking \
    [expr {$parasitics eq "spef" ? "SPEF" : "no parasitics"}] \
    [expr {$clean ? "" : ", check_setup not clean"}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
