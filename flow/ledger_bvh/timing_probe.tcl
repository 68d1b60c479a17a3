# ----------------------------------------------------------------------------
# timing_probe.tcl: hold and slew misses of the finished top, with causes
# ----------------------------------------------------------------------------

# Run after the finish stage (make top-finish). It reads the final database
# with its extracted parasitics and writes each hold miss at FF with the
# setup slack of the same endpoint, which tells whether a hold buffer there
# would break setup; the five worst hold paths in full; the clock arrival at
# each tile clock pin at SS and FF against the mean register; and each pin
# over its slew limit with the driver, the fanout and the span of the net's
# pins. Nothing is written back.

source flow/lib/common.tcl

# PROBE_STAGE names another database with its SPEF, such as 5_route, whose
# SPEF the ECO stage writes.
set stage [expr {[info exists ::env(PROBE_STAGE)] ? $::env(PROBE_STAGE) : "6_final"}]
set ::clock_tree_built 1
load_stage $build/$stage.odb
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build/$stage.spef
}
set probe $build/reports/timing_probe_$stage.rpt
set channel [open $probe w]
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]

# Setup slack of a pin over both corners; the slow corner sets it.
proc setup_slack_at {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
    if {$pin eq ""} { return "n/a" }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} { return "n/a" }
    return [format "%.1f" $slack]
}

# ----------------------------------------------------------------------------
# Hold misses
# ----------------------------------------------------------------------------

set hold_limit [expr {[info exists ::env(PROBE_HOLD_PS)] ? $::env(PROBE_HOLD_PS) : 0}]
set hold_paths [find_timing_paths -path_delay min -corner ff -slack_max $hold_limit -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
puts $channel "hold paths at FF under $hold_limit ps: [llength $hold_paths]"
puts $channel [format "%-8s %-8s %-60s %s" hold setup endpoint startpoint]
# The paths are read out before any other search, which frees them.
set hold_rows {}
foreach path $hold_paths {
    lappend hold_rows [list [format "%.1f" [get_property $path slack]] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
foreach row $hold_rows {
    lassign $row hold end start
    puts $channel [format "%-8s %-8s %-60s %s" $hold [setup_slack_at $end] $end $start]
}
puts $channel ""
foreach row [lrange $hold_rows 0 4] {
    set end [lindex $row 1]
    set target [get_pins -quiet $end]
    if {$target eq ""} { set target [get_ports -quiet $end] }
    sta::redirect_string_begin
    report_checks -path_delay min -corner ff -to $target -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    puts $channel [sta::redirect_string_end]
    sta::redirect_string_begin
    report_checks -path_delay max -corner ss -to $target -fields {slew cap} -digits 1
    puts $channel [sta::redirect_string_end]
}

# ----------------------------------------------------------------------------
# Clock arrival at the tile clock pins
# ----------------------------------------------------------------------------

# The top's tree is balanced at SS against the tiles' insertion delay. A
# branch whose delay is mostly wire keeps its delay at FF, where the cells
# of the register tree speed up, so its tile is clocked late there.
set register_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set sums {0.0 0.0}
set count 0
foreach pin $register_pins {
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $fast eq "" || abs($slow) > 1e20 || abs($fast) > 1e20} continue
    lset sums 0 [expr {[lindex $sums 0] + $slow}]
    lset sums 1 [expr {[lindex $sums 1] + $fast}]
    incr count
}
if {$count} {
    set register_ss [expr {[lindex $sums 0] / $count}]
    set register_ff [expr {[lindex $sums 1] / $count}]
    puts $channel [format "mean clock arrival of %d register clock pins: SS %.1f ps, FF %.1f ps" \
        $count $register_ss $register_ff]
    puts $channel [format "%-32s %9s %9s %12s %12s" "tile clock pin" SS FF "SS - mean" "FF - mean"]
    set tile_pins {}
    foreach object [get_pins -quiet g_tile*/clk_core] { lappend tile_pins [get_full_name $object] }
    foreach pin [lsort -dictionary $tile_pins] {
        set slow [get_property [get_pins $pin] arrival_max_rise]
        set fast [get_property [get_pins $pin] arrival_min_rise]
        puts $channel [format "%-32s %9.1f %9.1f %12.1f %12.1f" $pin $slow $fast \
            [expr {$slow - $register_ss}] [expr {$fast - $register_ff}]]
    }
    puts $channel ""
}

# ----------------------------------------------------------------------------
# Slew misses
# ----------------------------------------------------------------------------

# Half the perimeter of the box around the net's pins, in um.
proc net_span_um {net_name} {
    global chip dbu
    set net [$chip findNet $net_name]
    if {$net eq "NULL"} { return "n/a" }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return "n/a" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [format "%.1f" [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]]
}

foreach corner {ss ff} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set report [sta::redirect_string_end]
    set count 0
    puts $channel "slew misses at [string toupper $corner]:"
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin_name limit slew slack]} continue
        incr count
        set object [get_pins -quiet $pin_name]
        if {$object eq ""} { set object [get_ports -quiet $pin_name] }
        if {$object eq ""} { puts $channel "  $pin_name: not found"; continue }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq ""} { puts $channel "  $pin_name: no net"; continue }
        set net_name [get_full_name $net]
        set drivers {}
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend drivers "[get_full_name $driver]([get_property [get_cells -of_objects $driver] ref_name])"
        }
        set fanout [expr {[llength [get_pins -quiet -of_objects $net]] - [llength $drivers]}]
        puts $channel [format "  %-50s slew %s limit %s net %s span %s um fanout %d driver %s" \
            $pin_name $slew $limit $net_name [net_span_um $net_name] $fanout [join $drivers ,]]
    }
    puts $channel "  $count pins"
}
close $channel
puts "timing_probe: $probe"
