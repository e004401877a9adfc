#==============================================================================
# clock_check.tcl : insertion delay, skew and trunk rule of a tree
#==============================================================================

source flow/settings.tcl

# Targets of the specification, section Clocks, resets and modes
set insertion_limit_ns  3.5
set skew_limit_ns       0.6

# A wire off the trunk layers, or at default width, counts as pin access when
# both its ends lie this close to one pin of the net (um).
set pin_reach_um        1.5

# Clock-net transition of the specification, section Constraints. OpenSTA
# applies no -clock_path limit, so the SDC's limit is read here on every pin.
set transition_limit_ns 0.5

# Overrides, for showing the check fail on a wrong limit
if {[info exists ::env(CLOCK_INSERTION_LIMIT_NS)]}  { set insertion_limit_ns $::env(CLOCK_INSERTION_LIMIT_NS) }
if {[info exists ::env(CLOCK_SKEW_LIMIT_NS)]}       { set skew_limit_ns $::env(CLOCK_SKEW_LIMIT_NS) }
if {[info exists ::env(CLOCK_TRANSITION_LIMIT_NS)]} { set transition_limit_ns $::env(CLOCK_TRANSITION_LIMIT_NS) }

set failures 0
proc verdict {passed label text} {
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $text]
}

proc detail {text} {
    puts "  $text"
}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
if {![info exists ::env(CLOCK_DEF)] || ![file exists $::env(CLOCK_DEF)]} {
    verdict 0 "layout" "no DEF given or found (CLOCK_DEF)"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_def $::env(CLOCK_DEF)

# Port delays follow the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Clock networks
#------------------------------------------------------------------------------
# From each clock port through repeaters and the clock pins of clock gates.
# A net that reaches a register or SRAM clock pin is a leaf net, every other
# net is above the leaf buffers and a trunk net.
proc is_repeater {master} {
    regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master
}

proc is_clock_gate {master} {
    regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} $master
}

set trunk_nets {}
set leaf_nets  {}
set sinks      {}
set queue      {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            verdict 0 "clock port" "[get_full_name $port] has no net"
            continue
        }
        lappend queue [list [$bterm getNet] [get_name $clock]]
    }
}
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net clock
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set reaches_sink 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        # An antenna diode on a clock net is protection, not a sink
        if {[regexp {^sky130_fd_sc_hd__diode_[0-9]+$} $master]} continue
        if {[is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $clock] }
            }
        } elseif {[is_clock_gate $master] && $pin eq "CLK"} {
            set output [$inst findITerm GCLK]
            if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $clock] }
        } else {
            set reaches_sink 1
            lappend sinks [list "[$inst getName]/$pin" $clock [[$inst getMaster] isBlock]]
        }
    }
    if {$reaches_sink} { lappend leaf_nets $net } else { lappend trunk_nets $net }
}

# Every flip-flop and SRAM clock pin must be a sink of a clock
set flop_count 0
set sram_count 0
set unreached {}
set sink_names [dict create]
foreach sink $sinks { dict set sink_names [lindex $sink 0] 1 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^clk[0-9]+$} $pin]} continue
            incr sram_count
            if {![dict exists $sink_names "[$inst getName]/$pin"]} { lappend unreached "[$inst getName]/$pin" }
        }
    } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]} {
        incr flop_count
        if {![dict exists $sink_names "[$inst getName]/CLK"]} { lappend unreached "[$inst getName]/CLK" }
    }
}
verdict [expr {[llength $unreached] == 0 && $flop_count > 0 && $sram_count > 0}] "clock sinks" \
    "$flop_count flip-flop and $sram_count SRAM clock pins, [llength $unreached] not reached from a clock port"
foreach name [lrange $unreached 0 9] { detail "not reached: $name" }
detail "[llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets, [llength $sinks] sink pins"

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------
# Extracted where the clock nets are routed, else estimated from placement.
set routed 0
foreach net [concat $trunk_nets $leaf_nets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {$routed == [llength $trunk_nets] + [llength $leaf_nets]} {
    set spef_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : [pwd]}]
    set_cut_resistances
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $spef_dir/clock_check.spef
    read_spef $spef_dir/clock_check.spef
    set parasitics "extracted from the routed wires (maximum rules)"
} else {
    # The estimate takes clock wires on the clock layers of the flow
    source $rc_script
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement, $routed of [expr {[llength $trunk_nets] + [llength $leaf_nets]}] clock nets routed"
}
detail "parasitics $parasitics"

#------------------------------------------------------------------------------
# Insertion delay and skew at the slow corner
#------------------------------------------------------------------------------
# Late arrival of the rising edge at each sink, with the SDC's derates, from
# the clock's own rising edge
set latest   [dict create]
set earliest [dict create]
set missing  0
foreach sink $sinks {
    lassign $sink name clock
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        incr missing
        continue
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set delay [expr {$arrival - $edge}]
    if {![dict exists $latest $clock] || $delay > [lindex [dict get $latest $clock] 0]} { dict set latest $clock [list $delay $name] }
    if {![dict exists $earliest $clock] || $delay < [lindex [dict get $earliest $clock] 0]} { dict set earliest $clock [list $delay $name] }
}
if {$missing} { verdict 0 "sink arrivals" "$missing sink pins have no arrival time" }

foreach clock [lsort [dict keys $latest]] {
    lassign [dict get $latest $clock] late late_pin
    lassign [dict get $earliest $clock] early early_pin
    verdict [expr {$late <= $insertion_limit_ns}] "insertion delay $clock" \
        [format "%.3f ns, limit %.2f ns" $late $insertion_limit_ns]
    detail "latest sink $late_pin"
    verdict [expr {$late - $early <= $skew_limit_ns}] "skew $clock" \
        [format "%.3f ns (%.3f to %.3f ns), limit %.2f ns" [expr {$late - $early}] $early $late $skew_limit_ns]
    detail "earliest sink $early_pin"
}
if {![dict size $latest]} { verdict 0 "insertion delay" "no sink has an arrival time" }

#------------------------------------------------------------------------------
# Transition at the slow corner
#------------------------------------------------------------------------------
set worst_slew 0.0
set worst_pin  ""
set slow_pins  0
set read_pins  0
set unread     {}
foreach net [concat $trunk_nets $leaf_nets] {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {$slew eq "" || ![string is double -strict $slew]} {
            lappend unread $name
            continue
        }
        incr read_pins
        if {$slew > $transition_limit_ns} { incr slow_pins }
        if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $name }
    }
}
verdict [expr {$worst_slew <= $transition_limit_ns && $read_pins > 0 && [llength $unread] == 0}] "clock transition" \
    [format "%.3f ns worst of %d pins, %d over the %.2f ns limit, %d without a transition" \
        $worst_slew $read_pins $slow_pins $transition_limit_ns [llength $unread]]
detail "worst pin $worst_pin"
foreach name [lrange $unread 0 4] { detail "no transition: $name" }

#------------------------------------------------------------------------------
# Trunk rule
#------------------------------------------------------------------------------
# Every trunk net carries a rule of the grade's width and spacing on the trunk
# layers, and its wires lie on those layers at that rule, pin access aside.
set reach [expr {round($pin_reach_um * $dbu)}]

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc distance_to_box {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    expr {max($dx, $dy)}
}

proc is_pin_access {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        if {[distance_to_box $x0 $y0 $box] <= $::reach && [distance_to_box $x1 $y1 $box] <= $::reach} { return 1 }
    }
    return 0
}

# Off-layer and narrow wire length (dbu) and off-layer vias of a routed net
proc trunk_wire_faults {net} {
    set boxes  [pin_boxes $net]
    set faults [dict create off_layer 0 narrow 0 off_vias 0]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    set has_rule 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set previous {}
                set has_rule 0
            } \
            $::odb::dbWireDecoder_RULE {
                set has_rule [expr {[[$decoder getRule] getWidth] >= [set ::width_dbu([[$decoder getLayer] getName])]}]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                    set layer [[$decoder getLayer] getName]
                    if {$length > 0 && ![is_pin_access $x0 $y0 $x1 $y1 $boxes]} {
                        if {$layer ni $::clock_trunk_layers} {
                            dict incr faults off_layer $length
                        } elseif {!$has_rule} {
                            dict incr faults narrow $length
                        }
                    }
                }
                set previous $point
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                lassign [lrange [$decoder getPoint] 0 1] x y
                if {([lindex $layers 0] ni $::clock_trunk_layers || [lindex $layers 1] ni $::clock_trunk_layers)
                    && ![is_pin_access $x $y $x $y $boxes]} {
                    dict incr faults off_vias
                }
                if {[llength $previous] == 0} { set previous [list $x $y] }
            }
    }
    return $faults
}

# Width and spacing that the grade asks on each trunk layer (dbu)
foreach layer $::clock_trunk_layers {
    set ::width_dbu($layer)   [expr {round([set ::clock_trunk_${layer}_width] * $dbu)}]
    set ::spacing_dbu($layer) [expr {round([set ::clock_trunk_${layer}_spacing] * $dbu)}]
}
foreach layer [list li1 met1 met2 met3 met4 met5] {
    if {![info exists ::width_dbu($layer)]} { set ::width_dbu($layer) 0 }
}

set rule_faults   {}
set wire_faults   {}
set unrouted      {}
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    set problems {}
    if {$rule eq "NULL"} {
        lappend problems "no non-default rule"
    } else {
        foreach layer $::clock_trunk_layers {
            set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
            if {$layer_rule eq "NULL"} {
                lappend problems "rule [$rule getName] has no $layer entry"
            } elseif {[$layer_rule getWidth] < $::width_dbu($layer) || [$layer_rule getSpacing] < $::spacing_dbu($layer)} {
                lappend problems [format "rule %s on %s: width %.2f, spacing %.2f um" [$rule getName] $layer \
                    [expr {[$layer_rule getWidth] / double($dbu)}] [expr {[$layer_rule getSpacing] / double($dbu)}]]
            }
        }
    }
    if {[llength $problems]} { lappend rule_faults [list [$net getName] [join $problems ", "]] }

    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set faults [trunk_wire_faults $net]
    if {[dict get $faults off_layer] || [dict get $faults narrow] || [dict get $faults off_vias]} {
        lappend wire_faults [list [$net getName] [format "%.2f um off %s, %.2f um below the rule's width, %d vias off the trunk layers" \
            [expr {[dict get $faults off_layer] / double($dbu)}] [join $::clock_trunk_layers /] \
            [expr {[dict get $faults narrow] / double($dbu)}] [dict get $faults off_vias]]]
    }
}

set trunk_count [llength $trunk_nets]
verdict [expr {[llength $rule_faults] == 0 && $trunk_count > 0}] "trunk rule assigned" \
    "[llength $rule_faults] of $trunk_count trunk nets without a rule of [join [lmap layer $::clock_trunk_layers { format "%s %.2f/%.2f um" $layer [set ::clock_trunk_${layer}_width] [set ::clock_trunk_${layer}_spacing] }] {, }]"
foreach fault $rule_faults { detail "[lindex $fault 0]: [lindex $fault 1]" }

verdict [expr {[llength $unrouted] == 0 && [llength $wire_faults] == 0 && $trunk_count > 0}] "trunk wiring" \
    "[llength $wire_faults] of $trunk_count trunk nets off the rule, [llength $unrouted] not routed"
foreach fault $wire_faults { detail "[lindex $fault 0]: [lindex $fault 1]" }
foreach name $unrouted { detail "$name: not routed" }

if {$failures} {
    puts "clock check: $failures failed"
    exit 1
}
puts "clock check: all passed"
exit 0
