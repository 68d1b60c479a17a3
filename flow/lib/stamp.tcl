# ----------------------------------------------------------------------------
# stamp.tcl: content hash of a stage's inputs
# ----------------------------------------------------------------------------
# tclsh flow/lib/stamp.tcl BLOCK STAGE STAMP FILE...
#
# The stamp is rewritten only when a hash in it changes, so make sees a new
# date on it exactly when the stage has to run again.

lassign $argv block stage stamp
set files [lrange $argv 3 end]

proc file_hash {path} {
    return [lindex [exec sha256sum $path] 0]
}

# ----------------------------------------------------------------------------
# Settings of this stage
# ----------------------------------------------------------------------------

set stages {synth floorplan place cts grt route eco finish views}
set settings [interp create]
$settings eval [list source flow/$block/setup.tcl]

set lines {}
foreach name [lsort [$settings eval {info vars}]] {
    if {[string match tcl_* $name] || $name in {env auto_path argc argv argv0}} continue
    set prefix [lindex [split $name _] 0]
    # The ECO routes with the route stage's settings.
    if {$prefix in $stages && $prefix ne $stage && !($stage eq "eco" && $prefix eq "route")} continue
    if {[$settings eval [list array exists $name]]} continue
    set value [$settings eval [list set $name]]
    lappend lines "set $name $value"
    foreach item $value {
        if {[file isfile $item]} { lappend lines "file $item [file_hash $item]" }
    }
}

# ----------------------------------------------------------------------------
# Scripts, upstream results and tools
# ----------------------------------------------------------------------------

lappend lines "file flow/$block/setup.tcl (settings above)"
foreach path $files {
    if {![file isfile $path]} {
        puts stderr "stamp: $stage input $path is missing"
        exit 1
    }
    lappend lines "file $path [file_hash $path]"
}

if {$stage eq "synth"} {
    lappend lines "tool [lindex [split [exec yosys -V] \n] 0]"
} else {
    lappend lines "tool openroad [lindex [split [exec openroad -version] \n] 0]"
}

set text "[join $lines \n]\n"
set old ""
if {[file exists $stamp]} {
    set channel [open $stamp r]
    set old [read $channel]
    close $channel
}
if {$text ne $old} {
    set channel [open $stamp w]
    puts -nonewline $channel $text
    close $channel
    puts "stamp: $block $stage inputs changed"
}
