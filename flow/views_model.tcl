source [file join [file dirname [info script]] views_ports.tcl]
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
read_liberty $views/${design}_$corner.lib

# TEST TOP
# One instance of the model, with every pin on a port of the same name, so that the design's own
# constraints apply unchanged.
set buses {}
set singles {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set bus_direction $bus $direction
    } elseif {![string match {*\[*} $name]} {
        dict set singles $name $direction
    }
}
set declarations {}
set connections {}
dict for {name direction} $singles {
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
}
dict for {bus bits} $buses {
    set top [tcl::mathfunc::max {*}$bits]
    lappend declarations "  [dict get $bus_direction $bus] \[$top:0\] $bus;"
    lappend connections ".$bus\($bus\)"
}
set top_file $views/reports/model_top_$corner.v
set out [open $top_file w]
puts $out "module model_top ([join [concat [dict keys $singles] [dict keys $buses]] {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_die ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design model_top

# CONSTRAINTS
read_sdc $views/${design}_func.sdc
set_propagated_clock [all_clocks]

write_port_slacks $views/reports/model_ports_$corner.txt $compared_ports
