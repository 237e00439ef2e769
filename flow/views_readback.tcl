set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}

# ABSTRACT
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "the abstract holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {$width != $::env(VIEWS_DIE_WIDTH) || $height != $::env(VIEWS_DIE_HEIGHT)} {
    error "the abstract is $width x $height um, the die $::env(VIEWS_DIE_WIDTH) x $::env(VIEWS_DIE_HEIGHT) um"
}

# Every bond pad of the pinout must be a pin shape of its own name on TopMetal2, centred on the pad.
set shapes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
            set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            dict set shapes "[$mterm getName] $x $y" [[$box getTechLayer] getName]
        }
    }
}
set pinout [open $views/${design}_pinout.csv]
gets $pinout
set pads 0
while {[gets $pinout line] > 0} {
    lassign [split $line ,] name edge slot cell direction drive load domain x y
    set key "$name $x $y"
    if {![dict exists $shapes $key] || [dict get $shapes $key] ne "TopMetal2"} {
        error "the abstract has no TopMetal2 pin shape for $name at ($x, $y)"
    }
    dict unset shapes $key
    incr pads
}
close $pinout
if {[dict size $shapes] > 0} {
    error "the abstract has pin shapes that no bond pad explains: [lrange [dict keys $shapes] 0 3]"
}
set blocked {}
foreach box [$master getObstructions] {
    dict incr blocked [[$box getTechLayer] getName]
}
puts "views lef: $design $width x $height um, [llength [$master getMTerms]] pins on $pads bond pads,\
    obstructions on [join [dict keys $blocked] {, }]"

# NETLIST WITH SUPPLIES
read_verilog $views/${design}_pg.v
link_design $design
set instances 0
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open] > 0} {
    error "[llength $open] supply pins on no net in the netlist with supplies, such as [lindex $open 0]"
}
puts "views netlist with supplies: $instances instances, every supply pin connected"
