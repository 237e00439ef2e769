set failures {}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path} {
    if {$path eq "" || ![file isfile $path]} {
        lappend ::failures "missing input '$path'"
        return 0
    }
    return 1
}

proc finish {} {
    foreach failure $::failures {
        puts "error: $failure"
    }
    if {[llength $::failures]} {
        puts "clock_report FAIL"
        exit 1
    }
    puts "clock_report PASS"
    exit 0
}

# LAYOUT
set lefs [setting CHECK_LEFS]
set def [setting CHECK_DEF]
if {$lefs eq ""} {
    lappend failures "no LEF files given"
}
foreach lef $lefs {
    need_file $lef
}
need_file $def
if {[llength $failures]} {
    finish
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def

# UTILIZATION
# Standard cells and macros over the core. Fill, decap and pad cells are left out.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[string match BLOCK* $type]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"
              && ![regexp {_(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0} {
    lappend failures "the layout has no core area"
    finish
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %d cells %.0f um2, %d macros %.0f um2, core %.0f um2: %.1f%%" \
    $cells $cell_area $macros $macro_area $core_area $utilization]
set most [setting CHECK_MAX_UTILIZATION]
if {$most ne "" && $utilization > $most} {
    lappend failures [format "utilization %.1f%% over %.1f%%" $utilization $most]
}
if {$cells == 0} {
    lappend failures "no standard cells in $def"
}

# CLOCKS
set clocks [setting CHECK_CLOCKS]
if {$clocks eq ""} {
    finish
}
set libs [setting CHECK_LIBS]
set sdc [setting CHECK_SDC]
set spef [setting CHECK_SPEF]
if {$libs eq ""} {
    lappend failures "no Liberty files given"
}
foreach lib $libs {
    need_file $lib
}
need_file $sdc
if {$spef ne ""} {
    need_file $spef
} else {
    need_file [setting CHECK_RC]
}
if {[llength $failures]} {
    finish
}
foreach lib $libs {
    read_liberty $lib
}
set ::SIGNOFF_MODE func
if {[catch {read_sdc $sdc} message]} {
    lappend failures "the constraints do not read: $message"
    finish
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: $spef"
} else {
    # A layout without routing gets wire estimates from the placement.
    source [setting CHECK_RC]
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# Every flop here is rising-edge at its pin, and a falling-edge one is clocked through an inverter.
# At such a pin the rise comes half a period after the clock's rising edge and after the pin's own
# fall, so its insertion is counted from the falling edge.
proc insertion {pin clock} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise > $fall} {
        return [expr {$rise - [get_property $clock period] / 2.0}]
    }
    return $rise
}

# EARLY BRANCHES
# Registers that leave a clock's balanced tree on purpose, by instance pattern, each with its reason.
# They are reported apart, so that the skew and insertion of each tree are the tree's own.
set early_branches {
    {u_core.u_scanout.te_q*} "te's register hangs on the core_clk pad's net to meet te's output delay"
    {u_core.u_link.fall_*}   "the falling-edge byte registers take byte_clk from inverters on the pad"
}

proc branch_of {pin} {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach {pattern reason} $::early_branches {
        if {[string match $pattern $inst]} {
            return $pattern
        }
    }
    return ""
}

foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        lappend failures "no clock $name in $sdc"
        continue
    }
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {[llength $pins] == 0} {
        lappend failures "no registers on $name"
        continue
    }
    set early ""
    set late ""
    set total 0.0
    set tree 0
    set missed 0
    set others 0
    set branches {}
    foreach pin $pins {
        set delay [insertion $pin $clock]
        if {![string is double -strict $delay] || abs($delay) > 1e6} {
            incr missed
            continue
        }
        # A two-port macro is listed under both its clocks, with every clock pin.
        if {[lsearch -exact [lmap other [get_property $pin clocks] {get_name $other}] $name] < 0} {
            incr others
            continue
        }
        set branch [branch_of $pin]
        if {$branch ne ""} {
            dict lappend branches $branch [list $delay [get_full_name $pin]]
            continue
        }
        incr tree
        set total [expr {$total + $delay}]
        if {$early eq "" || $delay < [lindex $early 0]} {
            set early [list $delay [get_full_name $pin]]
        }
        if {$late eq "" || $delay > [lindex $late 0]} {
            set late [list $delay [get_full_name $pin]]
        }
    }
    if {$missed} {
        lappend failures "no $name arrives at $missed of its [llength $pins] registers"
        continue
    }
    if {$tree == 0} {
        lappend failures "no registers on the tree of $name"
        continue
    }
    set mean [expr {$total / $tree}]
    puts [format "clock %s: %d registers, %d on its tree, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $name [llength $pins] $tree [lindex $early 0] [lindex $late 0] $mean \
        [expr {[lindex $late 0] - [lindex $early 0]}]]
    puts "  earliest [lindex $early 1]"
    puts "  latest   [lindex $late 1]"
    if {$others} {
        puts "  $others clock pins on another clock left out"
    }

    # Reported only. te's register keeps its own budget below.
    dict for {pattern members} $branches {
        set delays [lsort -real [lmap member $members {lindex $member 0}]]
        puts [format "  early branch %s: %d registers, insertion %.3f to %.3f ns, %+.3f to %+.3f ns from the tree's mean" \
            $pattern [llength $members] [lindex $delays 0] [lindex $delays end] \
            [expr {[lindex $delays 0] - $mean}] [expr {[lindex $delays end] - $mean}]]
        puts "    reason: [dict get $early_branches $pattern]"
        foreach member [lsort -real -index 0 $members] {
            lassign $member delay pin
            if {$delay < [lindex $early 0]} {
                set place [format "%.3f ns before the tree's earliest" [expr {[lindex $early 0] - $delay}]]
            } elseif {$delay > [lindex $late 0]} {
                set place [format "%.3f ns after the tree's latest" [expr {$delay - [lindex $late 0]}]]
            } else {
                set place "within the tree's range"
            }
            puts [format "    %.3f ns, %+.3f ns from the mean, %s: %s" $delay [expr {$delay - $mean}] $place $pin]
        }
    }
}

# GRAM READ CAPTURE
# The capture registers of a bank are found by tracing its read data through the fan-out to register
# data pins. Their clock is compared with the bank's own, capture minus bank, so a negative figure
# comes off the read path's setup margin. No limit is set.
set banks {}
foreach cell [get_cells -quiet -filter "ref_name==RM_IHPSG13_1P_2048x64_c2_bm_bist" *] {
    dict set banks [get_full_name $cell] $cell
}
set bank_count [setting CHECK_GRAM_BANKS]
if {$bank_count ne "" && [dict size $banks] != $bank_count} {
    lappend failures "found [dict size $banks] GRAM banks, expected $bank_count"
}
set worst ""
foreach bank [lsort -dictionary [dict keys $banks]] {
    set cell [dict get $banks $bank]
    set bank_clock [get_pins -of_objects $cell -filter "name==A_CLK"]
    if {[llength $bank_clock] != 1 || [llength [get_property $bank_clock clocks]] != 1} {
        lappend failures "GRAM bank $bank has no single clock"
        continue
    }
    set clock [get_property $bank_clock clocks]
    set bank_delay [insertion $bank_clock $clock]
    set captures {}
    foreach endpoint [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -endpoints_only -flat] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock==1"]
        if {[llength $clock_pin] == 1} {
            dict set captures [get_full_name $clock_pin] [expr {[insertion $clock_pin $clock] - $bank_delay}]
        }
    }
    if {[dict size $captures] == 0} {
        lappend failures "the read data of GRAM bank $bank reaches no register"
        continue
    }
    set skews [lsort -real -stride 2 -index 1 $captures]
    lassign [lrange $skews 0 1] first_pin first_skew
    set last_skew [lindex $skews end]
    puts [format "gram bank %s: clock %.3f ns, %d capture registers, skew %+.3f to %+.3f ns, capture minus bank" \
        $bank $bank_delay [dict size $captures] $first_skew $last_skew]
    puts "  earliest capture $first_pin"
    if {$worst eq "" || $first_skew < [lindex $worst 0]} {
        set worst [list $first_skew $bank]
    }
}
if {$worst ne ""} {
    puts [format "gram worst capture skew %+.3f ns at %s, reported only" {*}$worst]
}

# TEARING EFFECT
# te's register sits on an early branch of core_clk, with at most 0.6 ns of insertion.
set te_pins [get_pins -quiet *u_scanout.te_q*/CLK]
if {[llength $te_pins] != 1} {
    lappend failures "found [llength $te_pins] clock pins of te's register, expected one"
} else {
    set delay [insertion $te_pins [get_clocks core_clk]]
    puts [format "clock core_clk at te's register: insertion %.3f ns, budget 0.600 ns" $delay]
    if {$delay > 0.6} {
        lappend failures [format "te's register has %.3f ns of insertion, over 0.6 ns" $delay]
    }
}

finish
