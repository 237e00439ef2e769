# A driving cell on a clock port would be counted into every arc of the model, so none may be set.
set constraints [open $::env(FLOW_SDC)]
if {[regexp -line {^\s*set_driving_cell} [read $constraints]]} {
    error "$::env(FLOW_SDC) sets a driving cell"
}
close $constraints

source [file join [file dirname [info script]] views_libs.tcl]
read_db $::env(FLOW_DB)
set views $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]

# PARASITICS
# The kit's extraction rules hold one model, so every corner is extracted with it and differs from the
# others in its cells alone. The timer takes the written file back, as a user of the view would.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${design}_$corner.spef
write_spef $spef
read_spef $spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "views %s func setup WNS %.3f ns hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
