source [file join [file dirname [info script]] views_libs.tcl]
source [file join [file dirname [info script]] views_ports.tcl]
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# NETLIST AND PARASITICS
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $views/${design}_func.sdc
set_propagated_clock [all_clocks]
puts [format "views %s flat setup WNS %.3f ns hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

write_port_slacks $views/reports/flat_ports_$corner.txt $compared_ports
