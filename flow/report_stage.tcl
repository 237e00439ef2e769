# LOAD
# One corner a session, as sign-off reads it, so that no generated clock mixes the corners' latencies.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(FLOW_CORNER)
if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib
    read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(FLOW_DB)

set mode $::env(FLOW_MODE)
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
# Extracted parasitics reach the timer through a SPEF file, read back in the same session.
if {$::env(FLOW_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(FLOW_REPORTS)/parasitics_${mode}_$corner.spef
    write_spef $spef
    # Capacitance as sign-off takes it at each corner: 12% over the extraction when slow, 12% under
    # when fast.
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set text [read [set in [open $spef r]]]
    close $in
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "report_stage: $spef has no capacitance unit line of 1 PF"
    }
    set out [open $spef w]
    puts -nonewline $out $text
    close $out
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -$::env(FLOW_PARASITICS)
}

# REPORTS
set out $::env(FLOW_REPORTS)/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $out
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_clock_skew >> $out

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "timing %-5s %-4s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" \
    $mode $corner $setup $tns $hold $hold_tns]
foreach group {core_clk byte_clk jtag_tck pix_clk asynchronous} {
    set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    set early [find_timing_paths -path_group $group -path_delay min -group_path_count 1]
    if {[llength $paths] && [llength $early]} {
        puts [format "timing %-5s %-4s %-12s setup %7.3f ns  hold %7.3f ns" $mode $corner $group \
            [get_property [lindex $paths 0] slack] [get_property [lindex $early 0] slack]]
    }
}

# TE BRANCH
set te_clock [get_pins -hierarchical {u_core.u_scanout.te_q$*/CLK}]
puts [format "timing %-5s %-4s te register clock arrival %.3f ns" $mode $corner \
    [get_property $te_clock arrival_max_rise]]
