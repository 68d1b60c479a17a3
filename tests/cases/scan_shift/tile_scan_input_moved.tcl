# ----------------------------------------------------------------------------
# tile_scan_input_moved.tcl: one tile scan input joined to another chain
# ----------------------------------------------------------------------------

# The flop that scan_in[2] reaches first keeps its place in the chain, and
# the flop after it takes its scan input from scan_in[5] instead. Chain 2
# is then cut after one flop and chain 5 forks, so scan_shift must fail.
set chip     [ord::get_db_block]
set source   [[$chip findBTerm {scan_in[2]}] getNet]
set moved_to [[$chip findBTerm {scan_in[5]}] getNet]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [scan_load [[$inst findITerm Y] getNet]]
        }
    }
    error "tile_scan_input_moved: no scan flop on [$net getName]"
}

set first  [scan_load $source]
set second [scan_load [[$first findITerm QN] getNet]]
set pin    [$second findITerm SI]
$pin disconnect
$pin connect $moved_to
puts "tile_scan_input_moved: [$second getName]/SI moved from the chain of scan_in\[2\] to scan_in\[5\]"
