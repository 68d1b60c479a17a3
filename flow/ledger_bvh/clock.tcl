# ----------------------------------------------------------------------------
# clock.tcl: ledger_bvh clock tree settings
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5,
# so its RC is used instead.
set_wire_rc -clock -layer M5

set cts_root_buffer       BUFx24_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size      20
set cts_cluster_diameter  40
set cts_hold_margin_ps    10
set cts_repair_tns_pct    100

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on the macro tree with the tiles, where
# they are clocked well apart from the registers that drive their inputs,
# and every SRAM input then needs several hold buffers. The SRAM clock pins
# are therefore taken off the clock before the tree is built, and each one
# is joined afterwards to the leaf net of the nearest register on the same
# clock. The tiles stay on the macro tree, which allows for their own
# insertion delay (the clock tree path of their timing model).
set sram_clock_pins {}
set sram_clock_peers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            dict set sram_clock_peers [string map {\\ {}} [[$iterm getInst] getName]] 1
        }
    }
    lappend sram_clock_pins $pin
    $pin disconnect
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins kept out of the tree"

# ----------------------------------------------------------------------------
# Lone registers
# ----------------------------------------------------------------------------

# Placement put tile_rst_n_q[6] in the core's lower left corner beside the
# reset pin of tile 6, 136 um from the nearest register of its clock. Any
# branch of the tree that reaches it there is a long wire with long-wire
# buffers: in top_full_5 it was clocked 189.2 ps after the mean register at
# SS (port skew limit 62.5), and fed from the nearest leaf buffer's upper
# net it still stood 136.7 ps after on placement parasitics. A register with
# no other register on its clock net within clock_lone_um is therefore
# moved, before the tree is built, to beside the nearest register of that
# net that is not lone itself, and the legalizer after the tree gives it a
# free site there. Its data
# wires grow instead; the repairs after the tree buffer them. In a first
# try every lone register moved, tile_rst_n_q[5] by 283.9 um, and the reset
# input of tile 5 then missed setup by 58.8 ps before the repair after the
# tree. A lone register further than clock_lone_reach_um from the nearest
# register of its net stays, on a leaf buffer of its own (split_long_leaves
# below); tile_rst_n_q[0], [4] and [5] met the port skew limit that way in
# top_full_5.
set clock_lone_um       60
set clock_lone_reach_um 100

proc gather_lone_registers {} {
    global clock_lone_um clock_lone_reach_um
    set block [ord::get_db_block]
    set reach [expr {int($clock_lone_um * [$block getDbUnitsPerMicron])}]
    set far [expr {int($clock_lone_reach_um * [$block getDbUnitsPerMicron])}]
    set bins [dict create]
    set registers {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[$inst getPlacementStatus] ni {PLACED}} continue
        set net [[$clock getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend bins $net,[expr {$x / $reach}],[expr {$y / $reach}] [list $inst $x $y]
        lappend registers [list $inst $net $x $y]
    }
    # Lone registers first, so that none is moved onto another lone one
    set lone_registers {}
    set settled {}
    foreach register $registers {
        lassign $register inst net x y
        set bin_x [expr {$x / $reach}]
        set bin_y [expr {$y / $reach}]
        set lone 1
        for {set dx -1} {$lone && $dx <= 1} {incr dx} {
            for {set dy -1} {$lone && $dy <= 1} {incr dy} {
                set key $net,[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
                if {![dict exists $bins $key]} continue
                foreach other [dict get $bins $key] {
                    lassign $other other_inst other_x other_y
                    if {$other_inst eq $inst} continue
                    if {abs($other_x - $x) + abs($other_y - $y) <= $reach} { set lone 0; break }
                }
            }
        }
        if {$lone} { lappend lone_registers $register } else { lappend settled $register }
    }
    # Each goes beside the nearest settled register of its net. Put onto it
    # in a first try, tile_rst_n_q[6] shared its place with
    # u_ingress_fifo.core_up_q_reg, the builder warned that it found no path
    # to that register's clock pin (CTS-0179), and the step ended without a
    # message after the delay buffers.
    set moved 0
    set beside [dict create]
    foreach register $lone_registers {
        lassign $register inst net x y
        set nearest ""
        set distance inf
        foreach other $settled {
            lassign $other other_inst other_net other_x other_y
            if {$other_net ne $net} continue
            set span [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$span < $distance} {
                set distance $span
                set nearest $other
            }
        }
        if {$nearest eq ""} continue
        lassign $nearest other_inst other_net other_x other_y
        if {$distance > $far} {
            puts [format "clock: lone register %s stays, %.1f um from %s" [$inst getName] \
                [ord::dbu_to_microns $distance] [$other_inst getName]]
            continue
        }
        # Registers moved to the same one line up beside it
        set offset [[$other_inst getMaster] getWidth]
        if {[dict exists $beside $other_inst]} { set offset [dict get $beside $other_inst] }
        $inst setLocation [expr {$other_x + $offset}] $other_y
        dict set beside $other_inst [expr {$offset + [[$inst getMaster] getWidth]}]
        incr moved
        puts [format "clock: lone register %s moved %.1f um to beside %s" [$inst getName] \
            [ord::dbu_to_microns $distance] [$other_inst getName]]
    }
    puts "clock: $moved lone registers moved to beside the nearest register of their clock"
}
gather_lone_registers

# ----------------------------------------------------------------------------
# Tiles against the register tree
# ----------------------------------------------------------------------------

# The builder balances the register tree against the tiles' clock pins but
# not against their insertion delay, so the tiles' own registers are
# clocked about 100 ps after the top's. Delay buffers of the kind the
# builder uses are added at the root of the register tree until the mean
# register arrival meets the mean tile pin arrival plus the insertion delay
# of the tile model, both at SS.
set tile_model [lindex [dict get $lib_macro_libs ss] end]
set channel [open $tile_model r]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $channel] -> tile_insertion_ps]} {
    error "clock: no max_clock_tree_path in $tile_model"
}
close $channel
puts "clock: tile insertion delay $tile_insertion_ps ps at SS"

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc balance_tiles {} {
    global sram_clock_peers tile_insertion_ps
    set tile_pins [get_pins {g_tile*/clk_core}]
    set register_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $sram_clock_peers $name]} { lappend register_pins $pin }
    }
    set root_net [get_nets clk_core_regs]

    for {set added 0} {$added <= 16} {incr added} {
        estimate_parasitics -placement
        report_worst_slack -max
        set tiles [expr {[mean_arrival $tile_pins] + $tile_insertion_ps}]
        set registers [mean_arrival $register_pins]
        puts [format "clock: registers %.1f ps, tile registers %.1f ps, %d delay buffers added" $registers $tiles $added]
        if {$registers > $tiles - 12.0} break
        insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $root_net \
            -buffer_name tile_balance_$added -net_name tile_balance_net_$added
    }
}

# A register placed apart from its cluster hangs at the end of a long leaf
# wire, and the tile reset registers beside the tiles reached 161 ps of clock
# slew at TT that way (at most 60). A buffer halfway along the wire brought
# that to 99.9 ps, but it added a stage, and tile_rst_n_q[6], a register on
# a port path, was then clocked 122 ps after the mean of the port registers
# (at most 62.5). Such registers behind a tree buffer are therefore fed from
# the net above their leaf buffer, through a leaf buffer of the same cell
# beside them, so that they keep the tree's number of stages. Hung one by
# one on that net, 100 of them loaded one upper net of the tree with 43 pins
# and 99 fF, which clocked the bank response registers about 100 ps late.
# They are therefore grouped: registers on the same upper net within
# clock_leaf_group_um of a group's first register share one leaf buffer at
# the group's centre. A register behind a clock gate keeps the gate and is
# split halfway. In top_full_3, tile_rst_n_q[8], 31 um from its leaf buffer
# by place, still had 63.8 ps of clock slew at TT at the end of its branch,
# so the span is 25 um.
#
# In top_full_5 the upper net of tile_rst_n_q[6]'s own leaf buffer lay far
# across the core: the wire to the register's group took four long-wire
# buffers, and the register was clocked 268.7 ps after the mean register at
# SS (port skew limit 62.5). A group therefore hangs on the upper net of the
# leaf buffer of the same tree that is nearest to its first register: on
# placement parasitics tile_rst_n_q[6] then stood 136.7 ps after the mean
# register, from 216.2, behind one long-wire buffer on that upper net. With
# the group's leaf buffer beside that nearest leaf buffer instead of at the
# group's centre, it stood 134.3 ps after, with 125 ps of slew at the end of
# a 133 um leaf wire, so the leaf buffer stays at the group's centre.
proc clock_tree_of {name} {
    if {[regexp {^clkbuf_(?:leaf_[0-9]+|[0-9_]+)_(.+)$} $name -> tree]} { return $tree }
    return ""
}
set clock_leaf_span_um  25
set clock_leaf_group_um 20
set clock_max_wire_um   100

proc split_long_leaves {} {
    global clock_leaf_span_um clock_leaf_group_um cts_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$clock_leaf_span_um * $dbu}]
    set reach [expr {$clock_leaf_group_um * $dbu}]
    set groups {}
    set split 0
    set far 0
    # Leaf buffers of each tree, with their places and upper nets
    set leaf_buffers [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_leaf_* $name]} continue
        set tree [clock_tree_of $name]
        set input [$inst findITerm A]
        if {$tree eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} continue
        lassign [$inst getLocation] leaf_x leaf_y
        dict lappend leaf_buffers $tree [list $leaf_x $leaf_y [$input getNet]]
    }
    foreach flop [$block getInsts] {
        set clock [$flop findITerm CLK]
        if {$clock eq "NULL"} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        lassign [$flop getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
        incr far
        set name [$flop getName]
        set master [[$driver getMaster] getName]
        if {$master ni $cts_buffers} {
            set middle_x [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]]
            set middle_y [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "$name/CLK"] \
                -location [list $middle_x $middle_y] \
                -buffer_name clock_leaf_split_$split -net_name clock_leaf_split_net_$split
            incr split
            continue
        }
        # Group: upper net, cell, first register's place, members
        set parent [[$driver findITerm A] getNet]
        set tree [clock_tree_of [$driver getName]]
        lassign [$driver getLocation] near_x near_y
        if {[dict exists $leaf_buffers $tree]} {
            set distance inf
            foreach leaf [dict get $leaf_buffers $tree] {
                lassign $leaf leaf_x leaf_y leaf_parent
                set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$span < $distance} {
                    set distance $span
                    set parent $leaf_parent
                    set near_x $leaf_x
                    set near_y $leaf_y
                }
            }
        }
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_parent group_master group_x group_y members
            if {$group_parent ne $parent || abs($x - $group_x) + abs($y - $group_y) > $reach} continue
            lappend members [list $flop $x $y]
            lset groups $index 4 $members
            set placed 1
            break
        }
        if {!$placed} {
            lappend groups [list $parent $master $x $y [list [list $flop $x $y]] $near_x $near_y]
        }
    }

    set index 0
    foreach group $groups {
        lassign $group parent master group_x group_y members near_x near_y
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member flop x y
            set clock [$flop findITerm CLK]
            $clock disconnect
            $clock connect $parent
            lappend pins [get_pins "[$flop getName]/CLK"]
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        insert_buffer -buffer_cell $master -load_pins $pins \
            -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
            -buffer_name clock_leaf_buffer_$index -net_name clock_leaf_$index
        puts [format "clock: group %d, %d registers on %s, whose nearest leaf buffer is %.1f um from the first" \
            $index [llength $members] [$parent getName] \
            [ord::dbu_to_microns [expr {abs($near_x - $group_x) + abs($near_y - $group_y)}]]]
        incr index
    }
    puts "clock: $far registers more than $clock_leaf_span_um um from their leaf buffer"
    puts "clock: [expr {$far - $split}] of them behind tree buffers, fed in $index groups by leaf buffers of their own"
    puts "clock: $split of them behind clock gates, each split by a buffer"
}

# The tile tree ended in one buffer for each pair of neighbouring tiles,
# 70 to 170 um from their clock pins. Routed, the last wire into a tile pin
# had 405.7 ps of slew at FF, which raised the hold the tile model asks at
# its inputs to 131 ps. Each tile pin therefore gets a buffer of its own
# just inside the core, below the pin.
proc buffer_tile_clocks {} {
    global floorplan_pin_band_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set index 0
    foreach tile [$block getInsts] {
        if {[[$tile getMaster] getName] ne "ledger_tile"} continue
        set box [[$tile findITerm clk_core] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[[$tile getBBox] yMin] >= [$core yMax]} {
            set y [expr {[$core yMax] / double($dbu) - 1.0}]
        } else {
            set y [expr {[$core yMin] / double($dbu) + 1.0}]
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
            -load_pins [get_pins "[$tile getName]/clk_core"] \
            -location [list $x $y] \
            -buffer_name tile_clock_buffer_$index -net_name tile_clock_$index
        incr index
    }
    puts "clock: $index tile clock pins each driven by a buffer of its own"
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# The sign-off's clock check holds every register on a port path within
# 62.5 ps (5% of the period) of the mean clock arrival at the registers.
# tile_rst_n_q[6], the first register of scan chain 0 (its scan input is
# the port scan_in[0]), missed it by 189.2 ps in top_full_5's sign-off and
# stood 29.4 ps after the mean of the clk_core registers on placement
# parasitics after top_full_6's tree step. After the tree is
# built and balanced, a register on a port path (its D or SI pin reached
# from an input port, or its Q or QN reaching an output port, through
# buffers and inverters only) that stands more than clock_port_trigger_ps
# from the mean arrival of its clock's registers is moved to beside the
# nearest register on a leaf net whose registers (at least four) stand
# within clock_port_window_ps of that mean, and hung on that leaf net; the
# legalizer after the tree gives it a free site. Run on a copy of
# top_full_6's tree (4_cts.odb) with placement parasitics, this found 88
# registers on port paths and moved four, tile_rst_n_q[6] by 52.2 um from
# 850.9 to 819.7 ps against a mean of 821.5 ps, and tile_rst_n_q[0] by
# 153.6 um. The first CTS run with it is top_full_7.
set clock_port_window_ps 10
set clock_port_trigger_ps 25

# Registers on port paths: the D or SI pin of a register reached from an
# input port, or the Q or QN pin reaching an output port, through buffers
# and inverters only.
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list $net]
        set seen [dict create]
        for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
            set next {}
            foreach current $frontier {
                if {[dict exists $seen [$current getName]]} continue
                dict set seen [$current getName] 1
                foreach iterm [$current getITerms] {
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    set master [[$inst getMaster] getName]
                    set register [expr {[$inst findITerm CLK] ne "NULL"}]
                    if {$input && [$iterm isInputSignal]} {
                        if {$register && $pin in {D SI}} { dict set found [$inst getName] $inst }
                        if {!$register && [regexp {^(BUF|INV|HB)} $master]} {
                            foreach out [$inst getITerms] {
                                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                            }
                        }
                    } elseif {!$input && [$iterm isOutputSignal]} {
                        if {$register && $pin in {Q QN}} { dict set found [$inst getName] $inst }
                        if {!$register && [regexp {^(BUF|INV|HB)} $master]} {
                            foreach in [$inst getITerms] {
                                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict values $found]
}

proc port_registers_to_mean {} {
    global clock_port_window_ps clock_port_trigger_ps
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set registers [port_registers]
    puts "clock: [llength $registers] registers on port paths"
    foreach clock [all_clocks] {
        set clock_name [get_full_name $clock]
        set pins [all_registers -clock $clock_name -clock_pins]
        if {![llength $pins]} continue
        set total 0.0
        foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
        set mean [expr {$total / [llength $pins]}]
        # Leaf nets of this clock with their sinks' mean arrival
        set leaves [dict create]
        foreach pin $pins {
            set net [get_nets -of_objects $pin]
            dict lappend leaves [get_full_name $net] [get_property $pin arrival_max_rise]
        }
        set good {}
        dict for {net arrivals} $leaves {
            set sum 0.0
            foreach a $arrivals { set sum [expr {$sum + $a}] }
            set leaf_mean [expr {$sum / [llength $arrivals]}]
            if {abs($leaf_mean - $mean) <= $clock_port_window_ps && [llength $arrivals] >= 4} {
                lappend good [list $net $leaf_mean]
            }
        }
        puts [format "clock: %s mean %.1f ps over %d registers, %d leaf nets within %s ps of it" \
            $clock_name $mean [llength $pins] [llength $good] $clock_port_window_ps]
        foreach inst $registers {
            set name [$inst getName]
            set pin [get_pins -quiet "[string map {\\ {}} $name]/CLK"]
            if {$pin eq ""} { set pin [get_pins -quiet "$name/CLK"] }
            if {$pin eq "" || [lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] < 0} continue
            set arrival [get_property $pin arrival_max_rise]
            if {abs($arrival - $mean) <= $clock_port_trigger_ps} continue
            lassign [$inst getLocation] x y
            set best ""
            set distance inf
            set beside ""
            foreach leaf $good {
                lassign $leaf net_name leaf_mean
                set net [$block findNet $net_name]
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                    lassign [[$iterm getInst] getLocation] sink_x sink_y
                    set span [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                    if {$span < $distance} {
                        set distance $span
                        set best $net
                        set beside [$iterm getInst]
                    }
                }
            }
            if {$best eq ""} continue
            lassign [$beside getLocation] sink_x sink_y
            $inst setLocation [expr {$sink_x + [[$beside getMaster] getWidth]}] $sink_y
            set clock_iterm [$inst findITerm CLK]
            $clock_iterm disconnect
            $clock_iterm connect $best
            puts [format "clock: %s at %.1f ps (mean %.1f) moved %.1f um to beside %s on %s" $name $arrival $mean \
                [ord::dbu_to_microns $distance] [$beside getName] [$best getName]]
        }
    }
    # The moves and new clock connections leave the estimate behind them:
    # the next repair_clock_nets stopped with EST-0104 (inconsistent
    # parasitics state) in the first CTS run with this step.
    estimate_parasitics -placement
}

proc clock_tree_finish {} {
    global sram_clock_pins sram_clock_peers cts_buffers
    set block [ord::get_db_block]

    # Leaf nets of the register tree, each at the register it clocks
    set leaves {}
    foreach flop [$block getInsts] {
        if {![dict exists $sram_clock_peers [string map {\\ {}} [$flop getName]]]} continue
        set net [[$flop findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $cts_buffers} continue
        lassign [$flop getLocation] x y
        lappend leaves [list $x $y $driver]
    }
    if {![llength $leaves]} {
        error "clock: no leaf of the register tree found for the SRAMs"
    }

    # Each SRAM gets a leaf buffer of its own beside its clock pin, fed from
    # the net above the nearest register's leaf buffer, so that it is clocked
    # at the leaf level of the register tree. Hung on the leaf net itself, an
    # SRAM pin at the end of a long wire slowed that net to 360 ps of slew,
    # clocked the SRAMs 160 ps after their input registers and took 7,509
    # hold buffers.
    set index 0
    foreach pin $sram_clock_pins {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set distance inf
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y driver
            set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$span < $distance} {
                set distance $span
                set best $driver
            }
        }
        set parent [[$best findITerm A] getNet]
        $pin connect $parent

        # The buffer goes 2 um outside the macro edge that holds the pin.
        set macro [[$pin getInst] getBBox]
        if {$x - [$macro xMin] < [$macro xMax] - $x} {
            set buffer_x [expr {[$macro xMin] - 2 * [$block getDbUnitsPerMicron]}]
        } else {
            set buffer_x [expr {[$macro xMax] + 2 * [$block getDbUnitsPerMicron]}]
        }
        insert_buffer -buffer_cell [[$best getMaster] getName] \
            -load_pins [get_pins "[[$pin getInst] getName]/clk"] \
            -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
        puts [format "clock: %s/clk on %s through sram_clock_buffer_%d, nearest register %.1f um away" \
            [[$pin getInst] getName] [$parent getName] $index [ord::dbu_to_microns $distance]]
        incr index
    }

    # The long wires to the tiles are buffered before the balance, because
    # that moves the tile pins by about 170 ps. In top_full_5 the builder's
    # wire length left nets of about 250 um into the tile clock buffers of
    # tiles 8 and 11: extracted, 211 and 191 ps of slew and 70 and 64 ps of
    # wire delay at FF. Wire delay does not shrink from SS to FF as a cell's
    # does, so those tiles were clocked late at FF against the registers
    # balanced at SS; the worst hold miss of the top's sign-off run (an
    # input of tile 8, -30.9 ps) and the worst scan input miss (tile 11,
    # -5.8 ps) were behind those two branches. Clock wires are therefore cut
    # at clock_max_wire_um.
    split_long_leaves
    buffer_tile_clocks
    set_propagated_clock [all_clocks]
    repair_clock_nets -max_wire_length $::clock_max_wire_um
    balance_tiles
    port_registers_to_mean
}
