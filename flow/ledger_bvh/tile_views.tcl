# ----------------------------------------------------------------------------
# tile_views.tcl: tile abstract and timing models for the top
# ----------------------------------------------------------------------------

# Run once per view, VIEW=lef, ss, tt or ff, with TILE_ODB naming the tile
# database. Each timing model is written in a session of its own, because a
# session with both corners gives the fast model the slow clock-to-output.

set view     $::env(VIEW)
set tile_odb $::env(TILE_ODB)
set platform $::env(FLOW_HOME)/platforms/asap7
set views    build/ledger_bvh/tile

file mkdir $views
set_thread_count $::env(FLOW_THREADS)

source flow/ledger_tile/setup.tcl

read_db $tile_odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tile's own abstract script replaces the obstructions by whole-tile
# ones, so the abstract is the same at every stage of the tile.
if {$view eq "lef"} {
    set chip [ord::get_db_block]
    set dbu  [$chip getDbUnitsPerMicron]
    set design_top ledger_tile
    source flow/ledger_tile/abstract.tcl
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set tag [string toupper $view]
foreach vt $vt_list {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
        lassign [split $group _] kind stamp
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${stamp}
    }
}

# The top drives every tile input through its own cells, so the model is
# written without the tile's port drivers. Kept in, they would add the
# driver's delay to every arc.
set source [open $sdc_func r]
set text [read $source]
close $source
set model_sdc $views/ledger_tile_model.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $target $line
    }
}
close $target

read_sdc $model_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set model $views/ledger_tile_$view.lib
source flow/lib/timing_model.tcl
write_block_model ledger_tile_$view ledger_tile $model

# Before the tile's tree is built, its clock gates drive their registers
# unbuffered, and the model's clock tree path of about 1 ns would be taken
# off every output arc at the top. Those groups are left out until the tile
# has a tree, which is seen from the fanout of its clock port.
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
if {[llength [$clock_net getITerms]] > 64} {
    set channel [open $model r]
    set text [read $channel]
    close $channel
    set pattern {\s*timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}}
    set removed [regsub -all $pattern $text "" text]
    if {$removed != 2} {
        error "tile_views: expected 2 clock tree path groups in $model, found $removed"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
    puts "tile_views: no tree in the tile yet, clock tree path left out of $model"
}
