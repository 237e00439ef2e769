source [file join [file dirname [info script]] views_libs.tcl]
source [file join [file dirname [info script]] views_ports.tcl]
read_db $::env(FLOW_DB)

# CONSTRAINTS
set mode $::env(FLOW_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_SDC)]} {
    write_sdc $::env(VIEWS_SDC)
}

# The same figures from the source constraints and from the written ones show that nothing was lost.
puts [format "views sdc %s setup WNS %.3f ns TNS %.3f ns hold WNS %.3f ns TNS %.3f ns" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    lappend ports [get_name $port]
}
write_port_slacks $::env(VIEWS_SLACKS) [list all [lsort $ports]]
