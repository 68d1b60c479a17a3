# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis onto ASAP7 at the slow corner
# ----------------------------------------------------------------------------

yosys -import

set block    $::env(BLOCK)
set build    build/$block
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

source flow/$block/setup.tcl

set vt_primary [lindex $vt_list 0]

# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

# ABC reads plain Liberty only, so the kit's gzip files are unpacked into the
# build folder for the run.
file mkdir $build/lib
set abc_libs {}
foreach vt $synth_abc_vt {
    foreach kind {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $kind _] group stamp
        set source $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib.gz
        set target $build/lib/[file rootname [file tail $source]]
        exec gzip -dc $source > $target
        lappend abc_libs $target
    }
}
set seq_lib $nldm/asap7sc7p5t_SEQ_${vt_primary}VT_SS_nldm_220123.lib

foreach vt $vt_list {
    read_liberty -lib -ignore_miss_func $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach path $abc_libs {
    read_liberty -lib -ignore_miss_func $path
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

# The clock-gate wrapper is read as a black box, so that every instance keeps
# the type name that the techmap file replaces. Other modules are uniquified
# by read_slang. Assertions are left out, since they would stay in the
# netlist as cells.
set slang_args [list --top $design_top --keep-hierarchy --blackboxed-module ledger_clock_gate --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$synth_rtl_files
hierarchy -check -top $design_top

techmap -D CLOCK_GATE_CELL=$synth_clock_gate_cell -map flow/lib/clock_gate_map.v
hierarchy -top $design_top

# Black-box instances keep their parameter overrides, which OpenSTA's
# Verilog reader rejects (STA-0171), so they are read from a dump and unset.
set dump_file $build/lib/blackbox_parameters.il
foreach module $synth_blackboxes {
    tee -q -o $dump_file dump t:$module
    set channel [open $dump_file r]
    set text [read $channel]
    close $channel
    set unset_args {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        if {$name ni $unset_args} { lappend unset_args -unset $name }
    }
    if {[llength $unset_args]} {
        setparam {*}$unset_args t:$module
    }
}

foreach module $synth_keep_hierarchy {
    setattr -mod -set keep_hierarchy 1 "$module*"
}

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# Flattening leaves each register output with whichever alias sorts first,
# often a port or a wire of the parent, and memory_share packs several words
# of an unpacked array into one row. With synth_register_names set, arrays
# are mapped to flops in their declared shape first and every register
# output is marked, so that each flop takes the name its own module declares.
if {[info exists synth_register_names] && $synth_register_names} {
    yosys proc
    flatten
    memory_collect
    memory_map
    setattr -set register_output 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# A block may name an adder map (synth_adder_map), which replaces the stock
# carry-lookahead unit for every $alu. The file is read from the kit or the
# Yosys share folder at run time.
set synth_args [list -top $design_top -flatten -booth -noabc]
if {[info exists synth_adder_map]} {
    lappend synth_args -extra-map $synth_adder_map
}
synth {*}$synth_args
opt_clean -purge

# Registers are named after the wire they drive, so that paths can be read
# by register name in the placed database.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Every flop goes to DFFHQNx1, which has the pins of the SDFH scan flop that
# replaces it in the floorplan stage. DFFHQx4 has no scan twin.
set flop_args {}
foreach cell $synth_flop_dont_use {
    lappend flop_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_args
opt_clean

# ----------------------------------------------------------------------------
# Combinational mapping
# ----------------------------------------------------------------------------

set constraints $build/lib/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel

set abc_args [list -D $synth_period_ps -constr $constraints]
foreach path $abc_libs {
    lappend abc_args -liberty $path
}
foreach cell $synth_dont_use {
    lappend abc_args -dont_use $cell
}
abc {*}$abc_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_primary H -locell TIELOx1_ASAP7_75t_$vt_primary L
insbuf -buf BUFx2_ASAP7_75t_$vt_primary A Y
opt_clean -purge
check -assert

set stat_args {}
foreach vt $vt_list {
    lappend stat_args -liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach path $abc_libs {
    lappend stat_args -liberty $path
}
tee -o $build/reports/synth_area.rpt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
