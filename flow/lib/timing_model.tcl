# ----------------------------------------------------------------------------
# timing_model.tcl: block timing model with slew-indexed input checks
# ----------------------------------------------------------------------------

# write_timing_model gives each input check as one value, taken at the input
# transition that the SDC sets, which is none once the port drivers are left
# out. In top_full_3 a response input of tile 0 was driven with 1,311 ps of
# transition, and flat timing read -191.3 ps on it where the single value
# gave +15.9 ps. The model is therefore written once for each transition
# below, and the checks are joined into tables over the constrained pin's
# transition. The last transition is each input's limit in the model.
set model_transitions_ps {5 10 20 40 80 160 320}

proc write_block_model {library cell path} {
    global model_transitions_ps
    set parts {}
    foreach transition $model_transitions_ps {
        set_input_transition $transition [all_inputs -no_clocks]
        set part [file rootname $path]_$transition.part
        write_timing_model -library_name $library -cell_name $cell $part
        lappend parts $transition $part
    }
    # The script's summary goes to the session's log; its errors go to the
    # error output and stop the session.
    puts [exec python3 flow/lib/model_tables.py $path {*}$parts 2>@ stderr]
    foreach {transition part} $parts { file delete $part }
}
