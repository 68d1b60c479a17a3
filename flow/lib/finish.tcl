# ----------------------------------------------------------------------------
# finish.tcl: final database, netlist, extraction and sign-off timing
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage $build/5_2_eco.odb
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

global_connect
write_db $build/6_final.odb
write_def $build/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 ships one extraction rule set, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage final
sta::redirect_file_append_begin $build/reports/final.rpt
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_worst_slack -max
report_worst_slack -min
sta::redirect_file_end
report_long_paths final 200
report_named_paths final
