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

# setup, hold and limits repaired on the extracted routes by sizing and buffering: new cells are
# placed legally, only the nets that change are routed again, and a round that loses is undone.
# Only the ends that fail hold are mended, to hold_margin (ps). The kit's LEF has no antenna rules.
proc repair_routed_layout {hold_margin} {
    repair_routed_timing -skip_antennas -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -repair_args {-sequence {size buffer vt_swap}} -hold_args [list -hold_missed_only -hold_beyond $hold_margin]
}

# the netlist in memory changed until its registers, blocks and ports get the signals of the
# netlist in the file, keeping the cells that still serve
proc follow_netlist {file} {
    update_netlist $file
}
