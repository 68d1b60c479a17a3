# ----------------------------------------------------------------------------
# clock_report.tcl: ledger_bvh clock latency by sink group
# ----------------------------------------------------------------------------

# Run after the cts stage (BLOCK=ledger_bvh openroad -exit this file). The
# database is only read.

source flow/lib/common.tcl

load_stage $build/4_cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

set report $build/reports/clock_tree.rpt
sta::redirect_file_begin $report
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Arrival by sink group
# ----------------------------------------------------------------------------

# The tile registers are clocked at the tile pin plus the clock tree path of
# the tile model: the late one at SS, the early one at FF.
proc model_insertion {corner kind} {
    global lib_macro_libs
    set model [lindex [dict get $lib_macro_libs $corner] end]
    set channel [open $model r]
    set text [read $channel]
    close $channel
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
        error "clock_report: no ${kind}_clock_tree_path in $model"
    }
    return $value
}
set insertion [dict create late [model_insertion ss max] early [model_insertion ff min]]

set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    dict lappend groups "registers $clock" $pin
}
dict set groups "tile clock pins" [get_pins {g_tile*/clk_core}]
dict set groups "SRAM clock pins" [get_pins *u_macro/clk]

set channel [open $report a]
foreach {edge property corner} {late arrival_max_rise SS early arrival_min_rise FF} {
    puts $channel "\n[string totitle $edge] arrival at $corner by sink group (ps)"
    puts $channel [format "%-34s %6s %8s %8s %8s" group sinks min mean max]
    dict for {group pins} $groups {
        set values [lmap pin $pins {get_property $pin $property}]
        set rows [list $group $values]
        if {$group eq "tile clock pins"} {
            set shift [dict get $insertion $edge]
            lappend rows "tile registers (+[format %.1f $shift] model)" [lmap value $values {expr {$value + $shift}}]
        }
        foreach {name list} $rows {
            set total 0.0
            foreach value $list { set total [expr {$total + $value}] }
            puts $channel [format "%-34s %6d %8.1f %8.1f %8.1f" $name [llength $list] \
                [tcl::mathfunc::min {*}$list] [expr {$total / [llength $list]}] [tcl::mathfunc::max {*}$list]]
        }
    }
}
close $channel
