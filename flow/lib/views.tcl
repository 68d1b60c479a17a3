# ----------------------------------------------------------------------------
# views.tcl: hand-off views of a finished block
# ----------------------------------------------------------------------------
# VIEW=gds, lef, ss, tt or ff. Each timing model is written in a session that has
# only its own corner loaded, because with both loaded the fast model takes
# the slow clock-to-output.

set block    $::env(BLOCK)
set view     $::env(VIEW)
set build    build/$block
set views    $build/views
set platform $::env(FLOW_HOME)/platforms/asap7

source flow/$block/setup.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $views

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

if {$view eq "gds"} {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    set layouts {}
    foreach vt $vt_list {
        lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        lappend layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
    }
    if {[info exists lib_macro_lefs]} { lappend lefs {*}$lib_macro_lefs }
    if {[info exists lib_macro_gds]} { lappend layouts {*}$lib_macro_gds }

    # Macros without a layout (views_gds_abstract) stay empty cells in the
    # GDS. A macro layout named in views_gds_macros is merged once it exists.
    set abstract {}
    if {[info exists views_gds_abstract]} { set abstract $views_gds_abstract }
    if {[info exists views_gds_macros]} {
        foreach path $views_gds_macros {
            if {[file exists $path]} {
                lappend layouts $path
                continue
            }
            puts "views: no layout at $path, [file rootname [file tail $path]] stays an empty cell"
            lappend abstract [file rootname [file tail $path]]
        }
    }
    # The DEF writer shortens a few wire ends that the router extended, so
    # every signal wire segment of the database is also written out and
    # drawn over the DEF's wires in the GDS.
    read_db $build/6_final.odb
    set wires $build/6_final_wires.txt
    set channel [open $wires w]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} continue
                puts $channel "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    close $channel

    exec klayout -b -rd tech=$platform/KLayout/asap7.lyt -rd lefs=$lefs -rd gds=$layouts \
        -rd design=$build/6_final.def -rd top=$design_top -rd out=$views/$design_top.gds \
        -rd abstract=$abstract -rd wires=$wires -r flow/lib/stream.py >@ stdout 2>@ stderr
    exit
}

read_db $build/6_final.odb
set chip [ord::get_db_block]
set dbu  [$chip getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The corridor's routing blockage is taken out before the abstract is
# written, so the top sees that layer open over the corridor. The abstract
# is then read back to prove it.
if {$view eq "lef"} {
    # A block with its own abstract rules writes it in flow/<block>/abstract.tcl.
    if {[file exists flow/$block/abstract.tcl]} {
        source flow/$block/abstract.tcl
        exit
    }

    set corridor_y {}
    if {[info exists floorplan_corridor]} {
        set corridor_layer [lindex $floorplan_corridor 0]
        foreach obstruction [$chip getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $corridor_layer} continue
            set corridor_y [expr {[$box yMin] / double($dbu)}]
            odb::dbObstruction_destroy $obstruction
        }
        if {$corridor_y eq ""} { error "views: no $corridor_layer corridor blockage in the database" }
    }

    set abstract $views/$design_top.lef
    write_abstract_lef $abstract

    set channel [open $abstract r]
    set text [read $channel]
    close $channel
    foreach net {VDD VSS} {
        if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;" $text]} {
            error "views: no supply pin $net in $abstract"
        }
    }
    if {$corridor_y ne ""} {
        set first [string first "\n  OBS\n" $text]
        set last  [string first "\n  END\n" $text $first]
        set obstructions [string range $text $first $last]
        set layer ""
        set inside 0
        foreach line [split $obstructions \n] {
            if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
            if {$layer eq $corridor_layer && [regexp {RECT\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> y_top]
                && $y_top > $corridor_y + 0.001} {
                incr inside
            }
        }
        if {$inside} { error "views: $inside $corridor_layer obstructions reach into the corridor" }
        puts [format "views: %s open above y = %.3f um in %s" $corridor_layer $corridor_y $abstract]
    }
    exit
}

# ----------------------------------------------------------------------------
# Timing model and parasitics
# ----------------------------------------------------------------------------

set tag [string toupper $view]
foreach vt $vt_list {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] kind stamp
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${stamp}
    }
}
# views_macro_libs gives macro models for corners that the flow itself
# does not load.
if {[info exists views_macro_libs] && [dict exists $views_macro_libs $view]} {
    foreach path [dict get $views_macro_libs $view] { read_liberty $path }
} elseif {[info exists lib_macro_libs] && [dict exists $lib_macro_libs $view]} {
    foreach path [dict get $lib_macro_libs $view] { read_liberty $path }
}
read_spef $build/6_final.spef

# The top drives every input through cells of its own. A driving cell in
# the model's SDC would add its delay to every arc, so it is left out.
set source [open $sdc_func r]
set model_sdc $build/views_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $target $line }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

source flow/lib/timing_model.tcl
write_block_model ${design_top}_$view $design_top $views/${design_top}_$view.lib
file copy -force $build/6_final.spef $views/${design_top}_$view.spef
