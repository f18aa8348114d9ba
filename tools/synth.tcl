# synthesis of one level at the slow corner: gatesyn tools/synth.tcl
# environment: TOP, RTL (files), SDC, OUT (folder), THREADS; for a level with macros also
# BLACKBOXES (modules), MACRO_LIBS and MACRO_LEFS; PARAMETERS (NAME=VALUE) for a trial
source flow/common.tcl
proc from_environment {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top $::env(TOP)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# cells, then the macros, whose views come last so that the kit's set the units
foreach lib [liberty_files SS] { read_liberty $lib }
foreach lib [from_environment MACRO_LIBS] { read_liberty $lib }
set_dont_use $dont_use_cells
read_lef $tech_lef
foreach lef [concat $cell_lefs [from_environment MACRO_LEFS]] { read_lef $lef }

# design; a hardened block stays an instance
set boxes {}
foreach box [from_environment BLACKBOXES] { lappend boxes -blackbox $box }
foreach parameter [from_environment PARAMETERS] { lappend boxes -parameter $parameter }
read_rtl -top $top {*}$boxes {*}$::env(RTL)

# registers pair by name with the RTL for the equivalence check and sign-off's rtl check, store
# the RTL's value rather than its complement, and none is merged or dropped as constant
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
write_netlist $out/$top.v

# reports
report_results > $out/results.rpt
report_cell_usage >> $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check
