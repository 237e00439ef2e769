# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# RATE BUFFER PINS
# The rate buffers are turned so that all their pins, 0.51 um apart, face east. Where one net reaches
# several pins (the A and B BIST addresses and enables, a group of BIST data inputs), the router joined
# them by a Metal2 wire along the pin edge, across the tracks that the pins between them leave by, and
# left a short or a spacing fault there that no further round cleared. Each of those pins after the
# first gets a buffer of its own, 12 um out from its pin, so that every pin is reached from outside.
set dbu [$block getDbUnitsPerMicron]
set split {}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict lappend pins [$net getName] $iterm
        }
    }
    dict for {name iterms} $pins {
        if {[llength $iterms] < 2} {
            continue
        }
        dict set split $name 1
        foreach iterm [lrange $iterms 1 end] {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
            if {[$pin xMax] >= [$box xMax]} {
                set x [expr {$x + 12}]
            } elseif {[$pin xMin] <= [$box xMin]} {
                set x [expr {$x - 12}]
            } elseif {[$pin yMax] >= [$box yMax]} {
                set y [expr {$y + 12}]
            } else {
                set y [expr {$y - 12}]
            }
            set name_plain [string map {\\[ [ \\] ]} "[$inst getName]/[[$iterm getMTerm] getName]"]
            set pattern [string map {[ \\[ ] \\]} $name_plain]
            set load [get_pins -quiet $pattern]
            if {[llength $load] != 1} {
                error "eco: [llength $load] pins match $pattern"
            }
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $load -location [list $x $y] \
                -buffer_name pin_split -net_name pin_split
        }
    }
}
detailed_placement
foreach name [dict keys $split] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [dict size $split] nets on several rate-buffer pins split by buffers"
if {[dict size $split]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_pins_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
    if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
        source $::env(POST_DETAIL_ROUTE_TCL)
    }
}
filler_placement $::env(FILL_CELLS)
global_connect

# ROUTE MARKERS
# Extraction refuses a short, and the router can leave a short or a spacing fault on Metal2 beside a
# rate buffer's turned pins, where more nets meet than there are tracks. The nets of every marker then
# lose their wires and are routed again around the rest of the route, with vias allowed inside the
# macro's Metal2 pins so that they can leave on Metal3. A marker that comes back on the same net also
# takes the nets of the cells and macro pins within 12 um. Shorts are mended before the first
# extraction, every marker after the repair's route, and a marker left after three rounds stops the
# stage.
proc route_markers {block {kind *}} {
    set marked {}
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return $marked
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach group [$category getMarkerCategories] {
        if {![string match $kind [$group getName]]} {
            continue
        }
        foreach marker [$group getMarkers] {
            set box [$marker getBBox]
            set place [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            set nets 0
            foreach source [$marker getSources] {
                if {[$source getTypeName] eq "dbNet" && [$source getSigType] in {SIGNAL CLOCK}} {
                    dict set marked [$source getName] $place
                    incr nets
                }
            }
            if {$nets == 0} {
                error "eco: a [$group getName] marker at $place names no signal net"
            }
        }
    }
    return $marked
}
# The signal nets of the cells within reach of a place, and of the pins of a macro within reach.
proc nets_near {block x y {reach_um 4}} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $px - $reach || [$box xMin] > $px + $reach
            || [$box yMax] < $py - $reach || [$box yMin] > $py + $reach} {
            continue
        }
        set block_pins [[$inst getMaster] isBlock]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$block_pins} {
                set pin [$iterm getBBox]
                if {[$pin xMax] < $px - $reach || [$pin xMin] > $px + $reach
                    || [$pin yMax] < $py - $reach || [$pin yMin] > $py + $reach} {
                    continue
                }
            }
            dict set nets [$net getName] 1
        }
    }
    return [dict keys $nets]
}
proc mend_markers {block kind} {
    set seen {}
    for {set round 0} {$round < 3} {incr round} {
        set marked [route_markers $block]
        if {![dict size [route_markers $block $kind]]} {
            break
        }
        set reroute [dict keys $marked]
        dict for {name place} $marked {
            if {[dict exists $seen $name]} {
                lappend reroute {*}[nets_near $block {*}$place 12]
            }
            dict set seen $name 1
        }
        set reroute [lsort -unique $reroute]
        puts "eco: route markers on [dict size $marked] nets ([dict keys $marked]), [llength $reroute] nets routed again"
        global_route -start_incremental
        foreach name $reroute {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_markers_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS) \
            -via_in_pin_bottom_layer Metal2 -via_in_pin_top_layer Metal2
        if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
            source $::env(POST_DETAIL_ROUTE_TCL)
        }
    }
    if {[dict size [route_markers $block $kind]]} {
        error "eco: route markers left after three rounds: [route_markers $block]"
    }
}
mend_markers $block Short

# PARASITICS
# Extracted parasitics reach the timer through a SPEF file, as in the final report. Sign-off times the
# slow corner with 12% more capacitance than the kit's extraction, so the slow corner reads a copy with
# the SPEF's capacitance unit scaled to match. With nominal capacitance the repair left deep decoder
# paths 0.6 ns short of what sign-off measures. The fast corner keeps the extraction as it is: hold is
# repaired there with its own margin, and a 12% lower capacitance made the repair delay the byte bus's
# inputs past their setup budget.
proc corner_spef {spef corner scale} {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef r]
    set out [open $copy w]
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $scale PF"
            incr scaled
        }
        puts $out $line
    }
    close $in
    close $out
    if {$scaled != 1} {
        error "eco: $spef has $scaled capacitance unit lines of 1 PF, where one is expected"
    }
    read_spef -corner $corner $copy
}
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    corner_spef $spef slow 1.12
    corner_spef $spef fast 1
}
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# EDITS
# Each instance's place and master before the repair, to find the nets whose pins change.
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

remove_fillers
global_route -start_incremental

# te's pad takes most of te's 5.5 ns, and its delay into the board load follows the edge it gets.
# Repair may not size scan flops, so the stronger one is set here.
foreach inst [$block getInsts] {
    if {[string match {u_core.u_scanout.te_q[$]*} [$inst getName]]} {
        replace_cell [get_cells [$inst getName]] sg13g2_sdfrbpq_2
    }
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins u_pad_te/c2p] -buffer_name te_drive -net_name te_drive

# The byte pad passes a falling edge about 0.9 ns later than a rising one (its Liberty, at the 1 ns input
# transition of the specification), so the 17 registers that capture the byte bus on byte_clk's falling
# edge sat 0.63 ns (fast corner) after the clock's mean arrival, where a port register may stray by
# 0.6 ns. Their clock passed the pad, two inverters, an 800 um wire to a leaf buffer and an inverter of
# its own. Each of those leaf buffers now gives way to one inverter at its registers' centre, driven by
# the pad itself and driving the registers' clock pins: one stage after the pad instead of four. The pad
# drives at most five loads, within the Liberty's fanout limit of 8.
set byte_pad_net [[[$block findInst u_pad_byte_clk] findITerm p2c] getNet]
set fall_groups {}
foreach inst [$block getInsts] {
    if {![string match {u_core.u_link.fall_*} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set inverter [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set leaf [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]
        || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        error "eco: [$inst getName] is clocked through [$inverter getName] and [$leaf getName], not an inverter on a leaf buffer"
    }
    dict lappend fall_groups [$leaf getName] [list $inst $inverter]
}
if {[dict size $fall_groups] == 0 || [dict size $fall_groups] > 7} {
    error "eco: [dict size $fall_groups] leaf buffers feed the falling-edge byte registers"
}
set moved_nets [list [$byte_pad_net getName]]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_8]
set group 0
foreach {leaf_name members} $fall_groups {
    set leaf [$block findInst $leaf_name]
    set leaf_out [[$leaf findITerm X] getNet]
    # The leaf buffer may serve these registers alone.
    foreach iterm [$leaf_out getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact [lmap m $members {[lindex $m 1] getName}] [[$iterm getInst] getName]] < 0} {
            error "eco: leaf buffer $leaf_name also drives [[$iterm getInst] getName]"
        }
    }
    if {[llength $members] > 8} {
        error "eco: leaf buffer $leaf_name feeds [llength $members] registers, over the fanout limit"
    }
    set x 0
    set y 0
    foreach member $members {
        lassign [[lindex $member 0] getLocation] mx my
        incr x $mx
        incr y $my
    }
    # A cell and a net must not share a name, or a netlist written from the layout is not legal Verilog.
    set name byte_fall_clk_$group
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block $inverter_master byte_fall_inv_$group]
    $driver setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $byte_pad_net
    [$driver findITerm Y] connect $net
    foreach member $members {
        lassign $member register inverter
        set inverter_out [[$inverter findITerm Y] getNet]
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        if {[llength [$inverter_out getITerms]] == 1} {
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $inverter_out
        } else {
            error "eco: inverter [$inverter getName] drives more than [$register getName]"
        }
    }
    lappend moved_nets [[[$leaf findITerm A] getNet] getName] $name
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_out
    incr group
}
puts "eco: [dict size $fall_groups] leaf buffers of the falling-edge byte registers replaced by inverters on the byte pad's output"

# The route's hold repair padded the byte bus for the falling-edge registers' old clock, four stages
# behind the pad, and left up to 3.6 ns of delay cells on their branches. With one stage left that delay
# only costs setup (rising-edge data meets the falling edge half a byte_clk period later), so the buffers
# and delay cells that feed one such register alone leave again, and the hold repair below puts back what
# the new clock needs.
set old_padding {}
foreach inst [$block getInsts] {
    if {![string match {u_core.u_link.fall_*} [$inst getName]] || [$inst findITerm D] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        set driver [$net getFirstOutput]
        if {$loads != 1 || $driver eq "NULL"} {
            break
        }
        set stage [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$stage getMaster] getName]]} {
            break
        }
        lappend old_padding [$stage getName]
        set net [[$stage findITerm A] getNet]
    }
}
# The nets of the cells taken out count as touched below, as every removed cell's nets do.
if {[llength $old_padding]} {
    remove_buffers {*}$old_padding
}
puts "eco: [llength $old_padding] delay cells taken off the falling-edge byte registers' branches"

# An earlier repair may have put buffers between te's register and the pad's buffer for the register's
# other loads. te has no time for them, so the pad's buffer takes the register's output itself, and the
# buffers keep the other loads. The chain must not invert.
set te_register NULL
foreach inst [$block getInsts] {
    if {[string match {u_core.u_scanout.te_q[$]*} [$inst getName]]} {
        set te_register $inst
    }
}
if {$te_register eq "NULL"} {
    error "eco: te's register not found"
}
set te_out [[$te_register findITerm Q] getNet]
set te_drive [[[[$block findInst u_pad_te] findITerm c2p] getNet] getFirstOutput]
set te_input [[$te_drive getInst] findITerm A]
set net [$te_input getNet]
set inversions 0
set chain {}
while {$net ne $te_out} {
    set stage [[$net getFirstOutput] getInst]
    set master [[$stage getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
        error "eco: te's pad buffer is fed through $master [$stage getName], not through buffers"
    }
    lappend chain [$stage getName]
    set net [[$stage findITerm A] getNet]
}
if {$inversions % 2} {
    error "eco: the stages between te's register and its pad buffer invert"
}
if {[llength $chain]} {
    lappend moved_nets [[$te_input getNet] getName] [$te_out getName]
    $te_input disconnect
    $te_input connect $te_out
}
puts "eco: te's pad buffer takes the register's output past [llength $chain] stages"

# The scan outputs' 5.9 ns on core_clk counts from the ideal edge, behind a tree of about 3 ns, so no
# repair can meet it. They leave this session's repair, and the constraints written out stay as they were.
set_false_path -to [get_ports {scan_out[*]}]

# SETUP REPAIR BY MODE
# Setup is repaired in each sign-off mode, with that mode's case analysis. With test_mode free the timer
# also saw paths through the test bypasses that no mode times.
set bist_enables [get_pins -hierarchical {*/A_BIST_EN */B_BIST_EN}]
if {[llength $bist_enables] != 13} {
    error "eco: [llength $bist_enables] BIST enable pins found, where the nine banks and two rate buffers have 13"
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "eco: setup repair in func mode"
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
report_worst_slack -max
set_case_analysis 1 $bist_enables
puts "eco: setup repair in bist mode, [llength $bist_enables] BIST enable pins held high"
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
report_worst_slack -max
unset_case_analysis $bist_enables
unset_case_analysis [get_ports {test_mode scan_en}]

# In shift mode rst_n reaches the byte_clk registers' reset pins through the test bypass of their reset
# synchronizer, a path that the functional modes do not time; the 10 ns bound from core_clk to byte_clk
# leaves it 4.1 ns behind rst_n's 5.9 ns input delay. Setup and recovery are repaired once more under the
# sign-off constraints of shift mode, read from the source. Redefining a clock drops every exception
# that names it, so the route's constraints are read again afterwards, and the stage stops unless the
# constraints written out then equal those from before.
proc eco_constraints {path} {
    write_sdc -no_timestamp $path
    set in [open $path r]
    set lines [lsort -unique [split [read $in] \n]]
    close $in
    return $lines
}
set flow_constraints [eco_constraints $::env(REPORTS_DIR)/5_4_eco_flow.sdc]
set ::SIGNOFF_MODE shift
read_sdc $::env(ECO_CONSTRAINTS)
unset ::SIGNOFF_MODE
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {scan_out[*]}]
puts "eco: setup and recovery repair in shift mode"
report_clock_properties
report_worst_slack -max
report_checks -path_delay max -from [get_ports rst_n] -format full -digits 3
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
report_worst_slack -max
unset_case_analysis [get_ports {test_mode scan_en}]
# A port delay read again with -add_delay keeps the larger of the two, so shift mode's go first.
foreach clock {core_clk byte_clk jtag_tck pix_clk} {
    foreach edge {{} -clock_fall} {
        unset_input_delay -clock $clock {*}$edge [all_inputs]
        unset_output_delay -clock $clock {*}$edge [all_outputs]
    }
}
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_false_path -to [get_ports {scan_out[*]}]
if {[eco_constraints $::env(REPORTS_DIR)/5_4_eco_restored.sdc] ne $flow_constraints} {
    error "eco: the constraints read back after the shift-mode repair differ from the route's"
}
puts "eco: the route's constraints are back"

# HOLD REPAIR
# Hold stays with test_mode and scan_en free, so that the shift paths are repaired with the rest.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [lindex [dict get $before $name] 2] {
            dict set touched $net 1
        }
    }
}
foreach name $moved_nets {
    dict set touched $name 1
}
puts "eco: [dict size $touched] nets touched"

# ROUTING
# Only the touched nets lose their wires. With no edit the route stands as it is.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[dict size $touched]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
    if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
        source $::env(POST_DETAIL_ROUTE_TCL)
    }
}
# A wiring fault that the router leaves (a loop, an open or a dead end, which its markers do not count)
# costs its net the wire, and the net is routed again. A fault that comes back on the same net after a
# round takes the wires of the nets on the cells around it too, so that the router has room to route
# the net another way. These rounds keep the vias to Metal1 pins inside the pins: a ring on Metal1 beside
# a decoder cell's pin came back three times from the router's stub beside the pin.
proc wiring_faults {block} {
    utl::teeStringBegin
    set count [check_wiring -verbose]
    set text [utl::teeStringEnd]
    set faults {}
    foreach line [split $text \n] {
        foreach word [lrange [split [string trim $line]] 1 end] {
            if {$word ne "" && [$block findNet $word] ne "NULL"} {
                if {![regexp {\(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
                    error "eco: no place in the wiring fault line: $line"
                }
                dict set faults $word [list $x $y]
                break
            }
        }
    }
    if {$count > 0 && [dict size $faults] == 0} {
        error "eco: check_wiring found $count faults on no net that this script could read"
    }
    return $faults
}
set seen_faults {}
for {set round 0} {$round < 3} {incr round} {
    set faults [wiring_faults $block]
    if {![dict size $faults]} {
        break
    }
    set reroute [dict keys $faults]
    dict for {name place} $faults {
        if {[dict exists $seen_faults $name]} {
            lappend reroute {*}[nets_near $block {*}$place]
        }
        dict set seen_faults $name 1
    }
    set reroute [lsort -unique $reroute]
    puts "eco: wiring faults on [dict size $faults] nets ([dict keys $faults]), [llength $reroute] nets routed again"
    global_route -start_incremental
    foreach name $reroute {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS) \
        -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1
    if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
        source $::env(POST_DETAIL_ROUTE_TCL)
    }
}
mend_markers $block *
set faults_left [check_wiring]
if {$faults_left > 0} {
    error "eco: $faults_left wiring faults left after three rounds"
}
puts "eco: no wiring fault and no route marker left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_for_timing $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
# The byte bus's worst setup and hold paths in func mode, where its input delays on both edges apply.
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "eco: byte bus in func mode"
report_checks -path_delay max -from [get_ports {byte_data[*] byte_valid}] -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -from [get_ports {byte_data[*] byte_valid}] -group_path_count 3 -format full_clock_expanded -digits 3
unset_case_analysis [get_ports {test_mode scan_en}]
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS)/5_route.sdc
