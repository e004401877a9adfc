#==============================================================================
# stage_tools.tcl : summaries, clock networks and the trunk rule
#==============================================================================

#------------------------------------------------------------------------------
# Hooks of the layout program
#------------------------------------------------------------------------------
# The make include of the layout program names a file of procedures for what
# OpenROAD's commands don't cover; the stages fail without it.
if {![info exists ::env(PD_HOOKS)] || ![file exists $::env(PD_HOOKS)]} {
    error "layout hooks: PD_HOOKS names no file; the make include of the layout program sets it"
}
source $::env(PD_HOOKS)

#------------------------------------------------------------------------------
# Stage summary
#------------------------------------------------------------------------------
# Each line goes to the log and to reports/STAGE.txt
proc open_summary {stage} {
    set ::summary [open $::report_dir/$stage.txt w]
}

proc note {text} {
    puts $text
    puts $::summary $text
    flush $::summary
}

proc note_value {label value {unit ""}} {
    note [format "%-48s %12s %s" $label $value $unit]
}

# Worst and total negative slack, setup and hold, at each corner
proc note_timing {label} {
    note "timing, $label"
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            note [format "  %-14s %-5s  WNS %9.3f ns  TNS %11.3f ns" [$scene name] $check $worst $total]
        }
    }
}

# Markers in a report of the router's checker
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

#------------------------------------------------------------------------------
# Limits on the test control nets
#------------------------------------------------------------------------------
# Timing sees no slew on a net held by case analysis, so limits are repaired
# and counted with the test controls free. Setup and hold are not, because
# the scan paths would then be timed at the functional period. The
# constraints are read again after each, to put the case analysis back.
proc repair_limits {args} {
    unset_case_analysis [get_ports $::test_control_ports]
    repair_design -case_ports {*}$args
    read_sdc $::sdc_file
}

# Violations of the limits that repair can mend: pins of macros, whose own
# limits the SDC replaces, and pins of cells held with dont_touch (the clk
# tree) are left out. The nets of those pins are left in ::fixable_limit_nets.
proc fixable_limit_violations {} {
    set ::fixable_limit_nets {}
    unset_case_analysis [get_ports $::test_control_ports]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    read_sdc $::sdc_file
    set block [ord::get_db_block]
    set pins [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        dict set pins $inst_name/$pin 1
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend ::fixable_limit_nets [[$iterm getNet] getName] }
    }
    return [dict size $pins]
}

proc limit_violation_count {} {
    unset_case_analysis [get_ports $::test_control_ports]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    read_sdc $::sdc_file
    return $count
}

#------------------------------------------------------------------------------
# Clock networks
#------------------------------------------------------------------------------
proc is_clock_repeater {master_name} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master_name
}

proc is_clock_gate {master_name} {
    regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} $master_name
}

# Nets of each clock port's network, traced through repeaters and clock
# gates: a dict of trunk nets, which drive only repeaters and gates, leaf
# nets, which drive a register or SRAM clock pin, and those sink pins.
proc clock_networks {} {
    set block [ord::get_db_block]
    set found [dict create trunk {} leaf {} sinks {}]
    set queue {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $port]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set has_sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__diode_[0-9]+$} $master]} continue
            if {[is_clock_repeater $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set out [$inst findITerm GCLK]
                if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            } else {
                set has_sink 1
                dict lappend found sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        dict lappend found [expr {$has_sink ? "leaf" : "trunk"}] $net
    }
    return $found
}

# Trunk nets get the double width and spacing rule and are held on met3 and
# met4, leaf nets the default rule on any signal layer.
proc assign_trunk_rule {networks} {
    set block [ord::get_db_block]
    set rule  [$block findNonDefaultRule $::clock_trunk_rule]
    foreach net [dict get $networks trunk] {
        if {[$net getNonDefaultRule] eq "NULL"} { assign_ndr -ndr $::clock_trunk_rule -net [$net getName] }
        $net setSigType CLOCK
    }
    keep_trunk_layers [lmap net [dict get $networks trunk] { $net getName }] $::clock_trunk_layers
    foreach net [dict get $networks leaf] {
        $net setNonDefaultRule NULL
        $net setSigType CLOCK
    }
}

proc create_trunk_rule {} {
    set widths {}
    set spacings {}
    foreach layer $::clock_trunk_layers {
        lappend widths   $layer [set ::clock_trunk_${layer}_width]
        lappend spacings $layer [set ::clock_trunk_${layer}_spacing]
    }
    create_ndr -name $::clock_trunk_rule -width $widths -spacing $spacings
}

# Insertion delay of each clock at each corner, from the port to every sink
# pin, derates included, and the largest difference between two sinks
proc note_clocks {networks} {
    set sinks [dict get $networks sinks]
    note_value "clock trunk nets, double width and spacing" [llength [dict get $networks trunk]]
    note_value "clock leaf nets" [llength [dict get $networks leaf]]
    note_value "clock sink pins, registers and SRAMs" [llength $sinks]
    foreach scene [sta::scenes] {
        set latest [dict create]
        set earliest [dict create]
        foreach name $sinks {
            set pin [get_pins $name]
            with_output_to_variable text { report_arrival -scene [$scene name] -digits 4 $pin }
            foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $text] {
                if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} { dict set latest $clock $late }
                if {![dict exists $earliest $clock] || $early < [dict get $earliest $clock]} { dict set earliest $clock $early }
            }
        }
        foreach clock [lsort [dict keys $latest]] {
            set late  [dict get $latest $clock]
            set early [dict get $earliest $clock]
            note [format "  %-14s %-5s  insertion %6.3f to %6.3f ns  spread %6.3f ns  %s" \
                [$scene name] $clock $early $late [expr {$late - $early}] \
                [expr {$late > $::clock_max_latency ? "over the $::clock_max_latency ns limit" : ""}]]
        }
    }
    report_clock_skew -digits 3
}

#------------------------------------------------------------------------------
# Global-route overflow
#------------------------------------------------------------------------------
# Gcell edges over their capacity in a congestion report, one for each
# entry: {x0 y0 x1 y1 tracks crowded} in microns, with the tracks over
# capacity from the entry's congestion field. The usage and capacity fields
# sum the layers of the edge's direction, so one layer can be over while the
# sums are not; crowded is 1 where the sums are over too. An entry that
# cannot be read stops the stage.
proc overflow_boxes {report} {
    set boxes {}
    set file [open $report]
    set text [read $file]
    close $file
    set tracks ""
    foreach line [split $text \n] {
        if {[regexp {comment: capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $line -> capacity usage tracks]} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {$tracks eq ""} { error "overflow: an entry of $report has no capacity, usage and congestion" }
            if {$tracks > 0} { lappend boxes [list $x0 $y0 $x1 $y1 $tracks [expr {$usage > $capacity}]] }
            set tracks ""
        }
    }
    if {[llength [regexp -all -inline {violation type:} $text]] != [llength [regexp -all -inline {bbox = } $text]]} {
        error "overflow: not every entry of $report could be read"
    }
    return $boxes
}

# Edges and tracks over capacity in a congestion report
proc overflow_count {report} {
    set edges 0
    set tracks 0
    foreach box [overflow_boxes $report] {
        incr edges
        incr tracks [lindex $box 4]
    }
    return [list $edges $tracks]
}

# The crowded edges alone, those whose summed usage exceeds the summed
# capacity
proc crowded_boxes {report} {
    return [lsearch -all -inline -index 5 [overflow_boxes $report] 1]
}

# Movable standard cells whose middle lies within reach (um) of a box
proc cells_near {boxes reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rects [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {($x0 - $reach) * $dbu}] [expr {($y0 - $reach) * $dbu}] \
             [expr {($x1 + $reach) * $dbu}] [expr {($y1 + $reach) * $dbu}]
    }]
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Spreading at the overflow. The router ends its rounds once no gcell edge
# is short of real tracks, and leaves edges over the capacity that the layer
# adjustment keeps for pin access. Each round gives the cells in and beside
# the crowded edges one more empty site on each side, up to spread_padding sites
# (kept for every later legalisation), legalises, and routes the moved cells'
# nets again; rounds end when no gcell is over capacity or no cell is left
# to pad.
proc spread_at_overflow {report rounds} {
    set start [llength [crowded_boxes $report]]
    for {set round 1} {$round <= $rounds} {incr round} {
        set boxes [crowded_boxes $report]
        if {![llength $boxes]} break
        # Padding adds to the crowding where overflow is wide: stop once a
        # round leaves more crowded edges than the first route did
        if {$round > 1 && [llength $boxes] > $start} break
        set by_sites [dict create]
        foreach inst [cells_near $boxes $::spread_reach] {
            set name  [$inst getName]
            set sites [expr {[dict exists $::spread_padded $name] ? [dict get $::spread_padded $name] + 1 : 1}]
            if {$sites > $::spread_padding} continue
            dict set ::spread_padded $name $sites
            dict lappend by_sites $sites $inst
        }
        if {![dict size $by_sites]} break
        global_route -start_incremental
        dict for {sites insts} $by_sites {
            set_placement_padding -instances $insts -left $sites -right $sites
        }
        detailed_placement -max_displacement $::spread_displacement
        global_route -end_incremental
        lassign [overflow_count $report] edges tracks
        note [format "  spreading round %2d: %5d cells padded, %4d crowded edges, %4d edges over capacity" \
            $round [llength [concat {*}[dict values $by_sites]]] [llength [crowded_boxes $report]] $edges]
    }
}
set ::spread_padded [dict create]

#------------------------------------------------------------------------------
# Rail feeds
#------------------------------------------------------------------------------
# Each met4 strap meets every met1 rail of its net through a via stack whose
# met2 and met3 pads take tracks from the gcells that hold the strap. The
# rails keep the stacks of every keep-th strap of each net only, counted
# from the west edge across the core, and take their current from those. A
# rail piece between macros or keep-outs that would lose every feed keeps all
# of its own. Returns the count of via and pad shapes taken out; a net
# without straps or stacks stops the stage.
proc thin_rail_feeds {keep} {
    set block [ord::get_db_block]
    set removed 0
    foreach net_name [list $::power_net $::ground_net] {
        set net [$block findNet $net_name]

        # Straps west to east, and rail pieces by their centre line
        set straps {}
        set rails [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer eq "met4"} { lappend straps [list [$box xMin] [$box xMax]] }
                if {$layer eq "met1"} {
                    dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
                }
            }
        }
        set straps [lsort -unique -integer -index 0 $straps]
        if {![llength $straps] || ![dict size $rails]} { error "rail feeds: $net_name has no met4 straps or no met1 rails" }

        # Stack shapes by rail piece, each with its strap's index
        set pieces [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getTopLayer] getName] ni {met2 met3 met4}} continue
                } elseif {[[$box getTechLayer] getName] ni {met2 met3}} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {![dict exists $rails $y]} continue
                set index -1
                set i 0
                foreach strap $straps {
                    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { set index $i; break }
                    incr i
                }
                if {$index < 0} continue
                set piece ""
                foreach span [dict get $rails $y] {
                    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set piece "$y [lindex $span 0]"; break }
                }
                if {$piece eq ""} continue
                dict lappend pieces $piece [list $index $box]
            }
        }
        if {![dict size $pieces]} { error "rail feeds: no rail stack of $net_name" }

        dict for {piece shapes} $pieces {
            set kept 0
            foreach shape $shapes { if {[lindex $shape 0] % $keep == 0} { incr kept } }
            if {!$kept} continue
            foreach shape $shapes {
                if {[lindex $shape 0] % $keep != 0} {
                    odb::dbSBox_destroy [lindex $shape 1]
                    incr removed
                }
            }
        }
    }
    return $removed
}

# Signal nets named over the edges over capacity in a congestion report
proc nets_over_capacity {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set names {}
    set sources ""
    foreach line [split $text \n] {
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
        if {[regexp {congestion:([0-9]+)} $line -> tracks] && $tracks > 0} {
            foreach item $sources {
                if {[string match net:* $item]} {
                    lappend names [string map {\\ ""} [string range $item 4 end]]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# The nets over the edges over capacity routed again: one sink pin of each
# signal net that may be touched is disconnected and connected again, and an
# incremental route follows. The router then takes the nets round the
# congestion again in a few more passes. Where the count stays, a second
# call changes nothing; after a round of spreading it lowers the count a
# little more (runs R123 and R124, runs/r122_band_rail_feeds.rst). Writes
# the congestion report.
proc route_again {report} {
    set block [ord::get_db_block]
    set touched 0
    global_route -start_incremental
    foreach name [nets_over_capacity $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route again: the congestion report names net $name, which the design lacks" }
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
                $iterm disconnect
                $iterm connect $net
                incr touched
                break
            }
        }
    }
    global_route -end_incremental
    lassign [overflow_count $report] edges tracks
    note [format "    routed again: %4d nets, %4d edges over capacity, %4d tracks" $touched $edges $tracks]
}

# The last spreading rounds, after repair and antenna diodes. The router
# leaves edges over capacity after every incremental route, and the rounds
# lower the count only on average, from round to round it moves up and down.
# Each round pads the cells in and beside every edge over capacity by one
# more site, routes the moved cells' nets again, and routes the nets over
# the edges left once more (route_again); a round that gives fewer
# edges (or as many with fewer tracks) is kept, and the rounds after the
# last kept one are taken back at the end. Nothing is routed after that,
# since a route after a trial taken back loses the router's history.
# The cells on the worst path to every endpoint with less than min_slack
# (ns) of setup slack at the slow corner stay where they are: the rounds
# come after repair, and moving such cells cost up to 4 ns of setup on the
# global route wires (runs R107 and R113).
# Returns {first_edges best_edges best_round rounds_run locked_cells}.
proc spread_to_best {report rounds padding padding_limit displacement min_slack} {
    set block [ord::get_db_block]
    estimate_parasitics -global_routing
    set locked {}
    foreach end [find_timing_paths -path_delay max -scene $::slow_corner -slack_max $min_slack \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            set inst [$block findInst [file dirname [get_full_name $pin]]]
            if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    lassign [overflow_count $report] best_edges best_tracks
    set first_edges $best_edges
    file copy -force $report $report.best
    set padded [dict create]
    set best_padded $padded
    set best_round 0
    set round 0
    open_layout_trial
    while {$best_edges > 0 && $round < $rounds} {
        set by_sites [dict create]
        foreach inst [cells_near [overflow_boxes $report] $::spread_reach] {
            set name  [$inst getName]
            set sites [expr {[dict exists $padded $name] ? [dict get $padded $name] + 1 : 1}]
            if {$sites > $padding} continue
            dict set padded $name $sites
            dict lappend by_sites $sites $inst
        }
        if {![dict size $by_sites]} {
            if {$padding >= $padding_limit} break
            incr padding
            note [format "  last spreading: padding up to %d sites from round %d" $padding [expr {$round + 1}]]
            continue
        }
        incr round
        global_route -start_incremental
        dict for {sites insts} $by_sites {
            set_placement_padding -instances $insts -left $sites -right $sites
        }
        detailed_placement -max_displacement $displacement
        global_route -end_incremental
        route_again $report
        lassign [overflow_count $report] edges tracks
        set kept [expr {$edges < $best_edges || ($edges == $best_edges && $tracks < $best_tracks)}]
        note [format "  last spreading round %2d: %5d cells padded, %4d edges over capacity, %4d tracks%s" \
            $round [llength [concat {*}[dict values $by_sites]]] $edges $tracks [expr {$kept ? ", kept" : ""}]]
        if {$kept} {
            keep_layout_trial
            open_layout_trial
            set best_edges $edges
            set best_tracks $tracks
            set best_round $round
            set best_padded $padded
            file copy -force $report $report.best
        }
    }
    # Back to the best round: the open trial holds only the rounds after it.
    # It takes back cells and wires but not the padding, which is set again
    # as it stood at that round, so that the placement check reads the same.
    drop_layout_trial
    dict for {name sites} $padded {
        if {[dict exists $best_padded $name]} {
            set sites [dict get $best_padded $name]
        } elseif {[dict exists $::spread_padded $name]} {
            set sites [dict get $::spread_padded $name]
        } else {
            set sites 0
        }
        set inst [[ord::get_db_block] findInst $name]
        set_placement_padding -instances [list $inst] -left $sites -right $sites
    }
    file copy -force $report.best $report
    file delete $report.best
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return [list $first_edges $best_edges $best_round $round [llength $locked]]
}
