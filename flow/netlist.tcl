# the netlist of a saved stage, for the equivalence check, without the ports that the RTL lacks
source flow/common.tcl
set build_dir $::env(BUILD_DIR)
read_cells SS
read_db $build_dir/$::env(NETLIST_STAGE)/$::env(TOP).odb

set block [ord::get_db_block]
foreach pattern $::env(DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
}
write_verilog $::env(NETLIST)
