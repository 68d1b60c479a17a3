# ----------------------------------------------------------------------------
# floorplan.tcl: ledger_bvh die, macros, pins and power grid
# ----------------------------------------------------------------------------

set chip [ord::get_db_block]
set dbu  [$chip getDbUnitsPerMicron]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Instances are told apart by the first number in their hierarchical name,
# which is the generate index of the tile or bank that holds them.
proc by_index {left right} {
    regexp {(\d+)} [$left getName] -> a
    regexp {(\d+)} [$right getName] -> b
    if {$a != $b} {
        return [expr {$a - $b}]
    }
    return [string compare [$left getName] [$right getName]]
}

proc master_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set tiles [lsort -command by_index [instances_of ledger_tile]]
set srams [lsort -command by_index [instances_of fakeram7_256x256]]
set queue [instances_of fakeram7_64x256]

if {[llength $tiles] != 12 || [llength $srams] != 8 || [llength $queue] != 1} {
    error "floorplan: expected 12 tiles, 8 bank SRAMs and 1 queue SRAM, found\
           [llength $tiles], [llength $srams] and [llength $queue]"
}

lassign [master_size [lindex $tiles 0]] tile_w tile_h
lassign [master_size [lindex $srams 0]] sram_w sram_h
lassign [master_size $queue] queue_w queue_h

# The tile leaves M6 free over its outer rows. The top keeps the same band
# free, so the corridor is read from the highest M6 shape of the tile view.
set corridor_layer [[ord::get_db_tech] findLayer M6]
set tile_m6_top 0
set tile_master [[lindex $tiles 0] getMaster]
foreach box [$tile_master getObstructions] {
    if {[$box getTechLayer] eq $corridor_layer} {
        set tile_m6_top [expr {max($tile_m6_top, [$box yMax])}]
    }
}
foreach term [$tile_master getMTerms] {
    foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $corridor_layer} {
                set tile_m6_top [expr {max($tile_m6_top, [$box yMax])}]
            }
        }
    }
}
set corridor_h [expr {$tile_h - $tile_m6_top / double($dbu)}]
if {$corridor_h < 0.3 * $tile_h} {
    error "floorplan: the ledger_tile view keeps only [format %.2f $corridor_h] um of its height free of M6"
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# x positions sit on 1.728 um, a common multiple of the site width and the
# M3, M5 and M7 pitches, so that both tile rows keep their pins on track.
# y positions of the SRAMs sit on 2.16 um, a common multiple of the row
# height and the M4 pitch of their pins.
set x_grid 1.728
set y_grid 2.16
set row_h  0.27

set gap     $floorplan_tile_gap_um
set band    [snap_near $floorplan_band_um $y_grid]
set channel $floorplan_bank_channel_um

set tile_pitch [snap_up [expr {$tile_w + $gap}] $x_grid]
set die_w      [expr {$tile_pitch * 6 + [snap_up $gap $x_grid]}]

# The core is the spine alone. The tile rows lie between core and die, so no
# row, rail or lower-layer strap of the top reaches into them. The core
# stops short of the west and east edges, because grid shapes that touch
# the die edge would become supply pins on their own layers.
# A pin band without rows or straps separates the core from each tile row.
# With the straps ending right at the tile edge, the router could not reach
# the tile pins that lie in line with an M5 strap or over the last M6 strap.
set pin_band [snap_near $floorplan_pin_band_um $y_grid]
set core_y0  [expr {[snap_up $tile_h $y_grid] + $pin_band}]
set core_y1  [expr {$core_y0 + [snap_up [expr {2 * $band + $sram_h}] $row_h]}]
set die_h    [expr {$core_y1 + $core_y0}]
set core_x  1.08

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x $core_y0 [expr {$die_w - $core_x}] $core_y1] \
    -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tile rows
# ----------------------------------------------------------------------------

# Tiles 0 to 5 form the north row and face south. Tiles 6 to 11 are mirrored
# below them and face north, so every tile pin looks at the spine. The tiles
# lie outside the core, where place_macro refuses them, so they are placed
# through the database.
set south_y [expr {$core_y0 - $pin_band - $tile_h}]
set north_y [expr {$core_y1 + $pin_band}]
foreach tile $tiles {
    regexp {(\d+)} [$tile getName] -> index
    set column [expr {$index % 6}]
    set x [expr {[snap_up $gap $x_grid] + $column * $tile_pitch}]
    if {$index < 6} {
        $tile setOrient R0
        $tile setLocation [expr {round($x * $dbu)}] [expr {round($north_y * $dbu)}]
    } else {
        $tile setOrient MX
        $tile setLocation [expr {round($x * $dbu)}] [expr {round($south_y * $dbu)}]
    }
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Each bank's two halves face each other across a channel that holds the
# bank logic: the first half mirrored (pins east), the second upright (pins
# west). Banks abut back to back, centred on the die, and the query SRAM
# sits west of them with its pins toward the fabric logic.
set macro_y [expr {$core_y0 + $band}]
set bank_w  [expr {2 * $sram_w + $channel}]
set x       [snap_up [expr {($die_w - 4 * $bank_w) / 2}] $x_grid]
set bank_x0 $x

foreach {first second} $srams {
    place_macro -macro_name [$first getName] -location [list $x $macro_y] -orientation MY
    set x [snap_up [expr {$x + $sram_w + $channel}] $x_grid]
    place_macro -macro_name [$second getName] -location [list $x $macro_y] -orientation R0
    set x [snap_up [expr {$x + $sram_w}] $x_grid]
}
set bank_x1 $x

set queue_x [expr {$bank_x0 - [snap_up $queue_w $x_grid]}]
set queue_y [expr {$macro_y + [snap_near [expr {($sram_h - $queue_h) / 2}] $y_grid]}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0

foreach inst [concat $tiles $srams $queue] {
    $inst setPlacementStatus FIRM
}

puts [format "floorplan: die %.3f x %.3f um, spine %.3f to %.3f um, SRAM row at %.3f um" \
    $die_w $die_h $core_y0 $core_y1 $macro_y]
puts [format "floorplan: banks from %.3f to %.3f um, query SRAM at %.3f um, corridor %.3f um" \
    $bank_x0 $bank_x1 $queue_x $corridor_h]

# ----------------------------------------------------------------------------
# Corridor blockages
# ----------------------------------------------------------------------------

# The SoC debug bus crosses both tile rows on M6 in the tiles' outer band,
# through the gaps between tiles as well.
set north_top [expr {$north_y + $tile_h}]
foreach {y0 y1} [list 0 [expr {$south_y + $corridor_h}] [expr {$north_top - $corridor_h}] $die_h] {
    odb::dbObstruction_create $chip $corridor_layer 0 [expr {round($y0 * $dbu)}] \
        [expr {round($die_w * $dbu)}] [expr {round($y1 * $dbu)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Fabric, clock, reset and test ports face the NoC on the west edge, level
# with the fabric logic beside the query SRAM.
set macro_mid [expr {$macro_y + $sram_h / 2}]
set macro_top [expr {$macro_y + $sram_h}]

set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" [expr {$macro_mid + 6}] $macro_top] \
    -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}
set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" $macro_y [expr {$macro_mid - 6}]] \
    -pin_names {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$macro_mid - 6}] [expr {$macro_mid + 6}]] \
    -pin_names {clk_core clk_fabric rst_core_n rst_fabric_n test_mode scan_en scan_in[*] scan_out[*]}

# Each tile's scan lines leave through the outer die edge in the gap east of
# the tile, so they never load the trunk.
foreach tile $tiles {
    regexp {(\d+)} [$tile getName] -> index
    set x0 [expr {[[$tile getBBox] xMax] / double($dbu)}]
    set x1 [expr {$x0 + [snap_up $gap $x_grid]}]
    set edge [expr {$index < 6 ? "top" : "bottom"}]
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "scan_tile_in\[[expr {8 * $index + $bit}]\]" "scan_tile_out\[[expr {8 * $index + $bit}]\]"
    }
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge [expr {$x0 + 0.5}] [expr {$x1 - 0.5}]] -pin_names $names
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_$vt_primary \
    -endcap_master TAPCELL_ASAP7_75t_$vt_primary \
    -halo_width_x 2 \
    -halo_width_y 2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# Spine: rails, M5 to M7 straps and the M8/M9 mesh. pdngen stacks no via
# from M5 straight to M7, so sparse M6 straps carry the connection. M9 runs
# on over the tile rows to the die edge and holds the top's supply pins.
define_pdn_grid -name spine -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.50
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 1.50
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.00
add_pdn_stripe -grid spine -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.00
add_pdn_stripe -grid spine -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.00 -extend_to_boundary

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# pdngen spaces V6 cuts closer than the rule deck allows, and V8 cuts too
# close for the GDS check, so both arrays get an explicit cut pitch.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps over the macro reach its M4 rails and the spine's M6.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram7_64x256} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.50
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tiles: M7 and M8 over each tile meet its M6 straps and the M9 mesh. The
# tile has no M6 in its corridor, so no via lands there.
define_pdn_grid -name tile -macro -cells ledger_tile -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.00
add_pdn_stripe -grid tile -layer M8 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 2.00
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
