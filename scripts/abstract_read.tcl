#==============================================================================
# abstract_read.tcl : the LEF abstract as another tool reads it
#==============================================================================

# Run by OpenROAD with VIEW_LEF, VIEW_TOP and VIEW_PINS (signal pins expected)
set failures 0
proc verdict {passed label text} {
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $text]
}

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
if {[catch {read_lef $::env(VIEW_LEF)} message]} {
    verdict 0 "LEF read" $message
    exit 1
}

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(VIEW_TOP)]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    verdict 0 "LEF read" "no macro $::env(VIEW_TOP) in $::env(VIEW_LEF)"
    exit 1
}

set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set layers [[$box getTechLayer] getName] 1
                incr shapes
            }
        }
        lappend supplies "[$mterm getName] $type [dict keys $layers] $shapes"
    } else {
        incr signals
    }
}

verdict [expr {[$master getType] eq "BLOCK"}] "class" "[$master getType], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
verdict [expr {$signals == $::env(VIEW_PINS)}] "signal pins" "$signals read, $::env(VIEW_PINS) expected"
set supply_pins [expr {[llength $supplies] == 2}]
foreach {name type} {VPWR POWER VGND GROUND} {
    if {![regexp "^$name $type met5 \[1-9\]" [lsearch -inline -glob $supplies "$name *"]]} { set supply_pins 0 }
}
verdict $supply_pins "supply pins" [join $supplies "; "]
puts "abstract read: $failures failed"
exit [expr {$failures ? 1 : 0}]
