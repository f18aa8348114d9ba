# one layout stage: the checks that end the run, the hooks, then the stage's script
if {[string trim $::env(STAGE_CHECKS)] ne ""} {
    check_run $::env(STAGE_CHECKS)
}
source tools/hooks.tcl
source $::env(STAGE_SCRIPT)

# The closing check of timed ends counts an input that drives nothing as an unconstrained end
# once its delay names a reference pin, as the port budgets do behind the clock tree, where
# OpenSTA finds no end. Such inputs (the unused APB address and data bits) lose their delays
# before that check, in every mode of the session.
if {[llength [all_clocks]]} {
    set block [ord::get_db_block]
    set modes [lmap mode [get_modes] { get_name $mode }]
    foreach mode $modes {
        if {[llength $modes] > 1} { set_mode $mode }
        set scene [get_name [lindex [get_scenes -modes $mode] 0]]
        foreach port [all_inputs] {
            set net [$block findNet [get_full_name $port]]
            if {$net ne "NULL" && 1 in [lmap iterm [$net getITerms] { $iterm isInputSignal }]} continue
            sta::with_output_to_variable arrival { report_arrival -scene $scene $port }
            foreach {match clock} [regexp -all -inline {\((\S+) [\^v]\)} $arrival] {
                unset_input_delay -clock $clock $port
            }
        }
    }
    if {[llength $modes] > 1} { set_mode [lindex $modes 0] }
}
