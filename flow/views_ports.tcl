# Ports whose paths the timing models are judged on, a few for each clock.
set compared_ports {
    core_clk {rst_n te pix_hsync pix_data[0] pix_data[11]}
    byte_clk {byte_valid byte_data[0] byte_data[8] byte_data[15]}
    jtag_tck {jtag_tms jtag_tdi jtag_trst_n jtag_tdo}
}

# Worst setup and hold slack through each port of the groups, one line a port and check.
proc write_port_slacks {path groups} {
    set out [open $path w]
    foreach {clock ports} $groups {
        foreach name $ports {
            set port [get_ports $name]
            set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
                if {[llength $paths] == 0} {
                    puts $out [format "%-9s %-14s %-5s %8s" $clock $name $check none]
                    continue
                }
                set path [lindex $paths 0]
                set path_clock [get_property $path [expr {$side eq "-from" ? "endpoint_clock" : "startpoint_clock"}]]
                set clock_name [expr {$path_clock in {"" NULL} ? "-" : [get_name $path_clock]}]
                puts $out [format "%-9s %-14s %-5s %8.3f %s" $clock $name $check [get_property $path slack] $clock_name]
            }
        }
    }
    close $out
}
