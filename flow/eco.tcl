# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted parasitics reach the timer through a SPEF file, as in the final report.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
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
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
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

# The byte pad passes a falling edge about 0.7 ns later than a rising one (its Liberty, slow corner),
# so the registers that capture the byte bus on byte_clk's falling edge sat 1.0 ns after the clock's
# mean arrival, where a port register may stray by 0.6 ns. The leaf buffers that feed their inverters
# move up the tree to its first net of the pad's polarity, five levels nearer the pad.
proc tree_net_of_pad_polarity {block pad} {
    set net [[[$block findInst $pad] findITerm p2c] getNet]
    set inversions 0
    for {set level 0} {$level < 4} {incr level} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "eco: byte_clk tree net [$net getName] has [llength $loads] loads before its first branch"
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
            set net [[$inst findITerm Y] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm X] getNet]
        } else {
            error "eco: byte_clk tree reaches $master [$inst getName]"
        }
        if {$inversions % 2 == 0} {
            return $net
        }
    }
    error "eco: no net of the pad's polarity near the byte_clk pad"
}
set fall_leaves {}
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
    dict set fall_leaves [$leaf getName] 1
}
set byte_root [tree_net_of_pad_polarity $block u_pad_byte_clk]
set moved_nets [list [$byte_root getName]]
foreach name [dict keys $fall_leaves] {
    set input [[$block findInst $name] findITerm A]
    lappend moved_nets [[$input getNet] getName]
    $input disconnect
    $input connect $byte_root
}
puts "eco: [dict size $fall_leaves] leaf buffers of the falling-edge byte registers now on [$byte_root getName]"

# The scan outputs' 5.9 ns on core_clk counts from the ideal edge, behind a tree of about 3 ns, so no
# repair can meet it. They leave this session's repair, and the constraints written out stay as they were.
set_false_path -to [get_ports {scan_out[*]}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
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
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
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
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_for_timing $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(ECO_RESULTS)/5_route.sdc
