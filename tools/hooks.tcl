# steps that the layout scripts name by purpose, in the layout tool's own commands

# timing, repairs and estimates foretell sign-off's timing of the extracted layout
proc match_sign_off_timing {} {
    set_signoff_aim
    set_extraction_rules_file $::platform/rcx_patterns.rules
}

# every port keeps a buffer of its own through all repairs
proc preserve_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# a clock tree whose skew, with the reserve for routing, stays within max_skew (ps)
proc build_clock_tree {max_skew} {
    clock_tree_synthesis -max_skew $max_skew
}

# the failing registers by cause, and where a trial global route finds congestion
proc report_placement_problems {folder} {
    report_failing_paths -format tsv -max_count 200 -file $folder/failing.tsv
    check_routability -report_file $folder/congestion.rpt
}
