#==============================================================================
# eco.tcl : clock balance, timing and limit repair on the routed database
#==============================================================================

source flow/closing_settings.tcl
source flow/stage_tools.tcl
source flow/clock_tree.tcl
source flow/trunk_width.tcl

set ::clock_tree_built 1
set design_input 9_detail_route
# The typical corner for the clock-pin edge (clock_tree.tcl, Clock-pin edge
# at the typical corner)
set timing_corners [list $slow_corner $fast_corner $typical_corner]
source flow/open_design.tcl
set block [ord::get_db_block]
open_summary eco

#------------------------------------------------------------------------------
# Violations on extracted wires
#------------------------------------------------------------------------------
# The parasitics of the first round are those that the routing stage
# extracted from this same database, one file a corner, and the typical
# corner's, extracted here; each round extracts its own.
extract_parasitics -ext_model_file [dict get $rcx_rules $typical_corner]
write_spef $pd_dir/9_detail_route_$typical_corner.spef
foreach corner $timing_corners {
    read_spef -corner $corner $pd_dir/9_detail_route_$corner.spef
}
note_timing "routed database"

# Failing checks by kind: setup and hold at any corner, the limits that repair
# can mend, the clk tree's spread against the balance of the tree stage
# (clock_tree.tcl, Balance on the routed database) and the clock-net
# transition at the slow corner. The clock-pin edge at the typical corner is
# mended after the rounds (Clock-pin edge, below).
proc failing_checks {} {
    set found [dict create setup 0 hold 0 limits 0 clock 0 transition 0]
    foreach scene [sta::scenes] {
        if {[sta::worst_slack_scene $scene max] < 0} { dict incr found setup }
        if {[sta::worst_slack_scene $scene min] < 0} { dict incr found hold }
    }
    dict set found limits [fixable_limit_violations]
    lassign [ct_spread [ct_sink_arrivals]] earliest latest
    note [format "  clk sink arrivals on extracted wires %.3f to %.3f ns" $earliest $latest]
    dict set found clock [expr {$latest - $earliest > $::ct_routed_skew ? 1 : 0}]
    dict set found transition [llength [ct_slow_clock_nets]]
    return $found
}

proc report_failing {failing label} {
    dict for {kind count} $failing { note_value "failing $kind checks$label" $count }
}

set failing [failing_checks]
report_failing $failing ""
note_value "limit violations, macro and clk tree pins included" [limit_violation_count]

# Nothing to mend: no repair round runs, only the detours below
set mend [expr {[tcl::mathop::+ {*}[dict values $failing]] > 0}]
if {!$mend} { note "no repair round: the routed database passes" }

#------------------------------------------------------------------------------
# Repair rounds
#------------------------------------------------------------------------------
# A round mends what fails, routes the touched nets again and extracts anew;
# wires routed again can break a limit or a hold check of their own, so the
# rounds go on while something fails, up to eco_rounds.
set eco_rounds 6

proc eco_round {failing round} {
    set block [ord::get_db_block]

    # Filler cells and metal fill give way to the repair and come back after
    # it. Only new and resized cells may move, so every placed cell is locked
    # for the legaliser and its place and master are kept for the comparison
    # after it.
    remove_fillers
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }

    # Each kind of repair runs only where its checks fail, and timing repair
    # with small margins, so that cells and wires that pass stay as they are. The
    # clk tree's transition (or the clock-pin edge, in the step after the
    # rounds) is mended and the tree balanced first, since their changes move
    # setup and hold.
    global_route -start_incremental
    # A relay's nets have no extracted wires until the round routes them, and
    # the estimate reads them far slower: the tree is balanced in the next
    # round, on the relay's own wires.
    set relays 0
    if {[dict get $failing transition]} {
        set relays [llength [lsearch -all -regexp [lmap cell [ct_repair_transition] { $cell getName }] {_relay(_[0-9]+)?$}]]
    }
    if {[dict exists $failing sink_edge] && [dict get $failing sink_edge]} { ct_repair_sink_edge }
    if {[dict get $failing clock] && !$relays} { ct_balance_routed }
    if {[dict get $failing limits]} { repair_limits -slew_margin $::slew_margin -cap_margin $::cap_margin }
    if {[dict get $failing setup]} {
        ct_repair_setup_by_leaf
        repair_timing -setup -setup_margin $::eco_setup_margin
    }
    if {[dict get $failing hold]} {
        repair_timing -hold -hold_margin [expr {[dict exists $failing hold_margin] ? [dict get $failing hold_margin] : 0}]
    }

    # A resized cell may need to move: it is freed for the legaliser
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement

    # Wires of every net on a new, moved or resized cell are routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    # A limit that the repair left, its estimate of the wire being short, is
    # a detour of the router: such nets are routed again too
    foreach name $::fixable_limit_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    note_value "round $round: nets routed again" [dict size $touched]

    assign_trunk_rule [clock_networks]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
        -droute_time_limit $::route_time_limit -output_drc $::report_dir/eco_drc.rpt -verbose 1

    # Rerouted long nets can break antenna rules again
    set antenna_nets [check_antennas]
    for {set antenna_round 1} {$antenna_nets > 0 && $antenna_round <= $::antenna_rounds} {incr antenna_round} {
        note_value "round $round: nets with antenna violations, pass $antenna_round" $antenna_nets
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
            -droute_time_limit $::route_time_limit -output_drc $::report_dir/eco_drc.rpt -verbose 1
        set antenna_nets [check_antennas]
    }

    filler_placement $::fill_cells
    density_fill -rules $::fill_rules
    global_connect
    check_placement -verbose

    # Parasitics of the round's wires
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $::pd_dir/10_eco_$corner.spef
    }
    note_timing "after ECO round $round, extracted"
}

for {set round 1} {$mend && $round <= $eco_rounds} {incr round} {
    eco_round $failing $round
    set failing [failing_checks]
    report_failing $failing " after round $round"
    if {[tcl::mathop::+ {*}[dict values $failing]] == 0} break
}

#------------------------------------------------------------------------------
# Clock-pin edge
#------------------------------------------------------------------------------
# Leaves with a clock pin over the edge at the typical corner are made
# faster (clock_tree.tcl, Clock-pin edge at the typical corner) in one more
# round on the settled tree, which routes their nets again, and up to
# edge_rounds rounds as above follow while a check fails. Within the rounds
# above such a change would move their sinks' arrivals and start the
# balance again: on the layout of run R144 it did not settle (R147). The step
# is a trial, kept only if fewer such leaves remain and no check of the ECO
# fails after it. The trials after it keep the count it leaves.
proc slow_sink_leaf_count {} {
    set count [llength [ct_slow_sink_leaves]]
    note_value "  leaves with a clock pin over [format %.3f $::ct_typical_sink_slew] ns at $::typical_corner" $count
    return $count
}

set edge_rounds 2

proc mend_sink_edges {} {
    set count [slow_sink_leaf_count]
    set ::sink_edge_leaves $count
    if {!$count} return
    open_layout_trial
    eco_round [dict create setup 0 hold 0 limits 0 clock 0 transition 0 sink_edge 1] "edge"
    # Faster leaves clock their registers earlier, which can cost a few
    # picoseconds of setup: rounds as above follow while a check fails
    set failing [failing_checks]
    report_failing $failing " after the edge round"
    for {set round 1} {$round <= $::edge_rounds && [tcl::mathop::+ {*}[dict values $failing]] > 0} {incr round} {
        eco_round $failing "edge $round"
        set failing [failing_checks]
        report_failing $failing " after edge round $round"
    }
    set left [slow_sink_leaf_count]
    set failed [tcl::mathop::+ {*}[dict values $failing]]
    if {$failed == 0 && $left < $count} {
        keep_layout_trial
        set ::sink_edge_leaves $left
        note_timing "after the clock-pin edge, extracted"
        return
    }
    drop_layout_trial
    note [format "clock-pin edge taken back: %d leaves left, %d failing checks" $left $failed]
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
}

# Failing checks of a trial after this step: those of failing_checks, and
# one more where the trial leaves more leaves over the clock-pin edge
proc trial_failures {} {
    set failed [tcl::mathop::+ {*}[dict values [failing_checks]]]
    if {[slow_sink_leaf_count] > $::sink_edge_leaves} { incr failed }
    return $failed
}

mend_sink_edges

#------------------------------------------------------------------------------
# Hold margin
#------------------------------------------------------------------------------
# The rounds repair hold to zero, and their routed balance moves clock
# arrivals after the last hold repair. Where the fast corner's hold slack
# is under eco_hold_margin, one more round pads the endpoints under it
# there, with no other repair. The step is a trial, kept only if the hold
# slack rises and no check of the ECO fails after it.
proc fast_hold_slack {} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $::fast_corner} { return [expr {[sta::worst_slack_scene $scene min] * 1e9}] }
    }
    error "hold margin: no timing scene of $::fast_corner"
}

proc pad_hold {} {
    set before [fast_hold_slack]
    note [format "hold slack at %s: %.3f ns, margin %.3f ns" $::fast_corner $before $::eco_hold_margin]
    if {$before >= $::eco_hold_margin} return
    open_layout_trial
    eco_round [dict create setup 0 hold 1 hold_margin $::eco_hold_margin limits 0 clock 0 transition 0] "hold margin"
    set after [fast_hold_slack]
    set failed [trial_failures]
    if {$failed == 0 && $after > $before} {
        keep_layout_trial
        note_timing "after the hold margin, extracted"
        return
    }
    drop_layout_trial
    note [format "hold margin taken back: %.3f ns at %s, %d failing checks" $after $::fast_corner $failed]
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
}

pad_hold

#------------------------------------------------------------------------------
# Detours
#------------------------------------------------------------------------------
# A net that detailed routing led far round for want of room, over
# detour_ratio times the half-perimeter of its pins and more than
# detour_excess um beyond it, is routed again ahead of the others. Nets whose
# pins face each other across a memory go round it by need, at under three
# times their half-perimeter on the layouts so far (run R52's record). The
# step is a trial: it is kept only if fewer such nets remain and no check of
# the ECO fails after it; else the design goes back to what it was.
set detour_ratio  4.0
set detour_excess 500.0

proc detoured_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes [concat [lmap term [$net getITerms] { $term getBBox }] [lmap term [$net getBTerms] { $term getBBox }]]
        if {[llength $boxes] < 2} continue
        set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
        foreach box $boxes {
            set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        }
        set hpwl [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
        set length [expr {[$wire getLength] / double($dbu)}]
        if {$length > $::detour_ratio * $hpwl && $length - $hpwl > $::detour_excess} {
            lappend found $net
            note [format "  detour: %s, %.1f um routed for %.1f um of half-perimeter" [$net getName] $length $hpwl]
        }
    }
    return $found
}

proc reroute_detours {} {
    set block [ord::get_db_block]
    set detours [detoured_nets]
    note_value "nets led round for want of room" [llength $detours]
    if {![llength $detours]} return
    set names [lmap net $detours { $net getName }]
    open_layout_trial
    remove_fillers
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    global_route -start_incremental
    foreach net $detours { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
        -droute_time_limit $::route_time_limit -output_drc $::report_dir/eco_drc.rpt -verbose 1 \
        -first_nets $names
    set antenna_nets [check_antennas]
    for {set pass 1} {$antenna_nets > 0 && $pass <= $::antenna_rounds} {incr pass} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
            -droute_time_limit $::route_time_limit -output_drc $::report_dir/eco_drc.rpt -verbose 1
        set antenna_nets [check_antennas]
    }
    filler_placement $::fill_cells
    density_fill -rules $::fill_rules
    global_connect
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $::pd_dir/10_eco_$corner.spef
    }
    set left [detoured_nets]
    set failed [trial_failures]
    if {$failed == 0 && [llength $left] < [llength $detours]} {
        keep_layout_trial
        note_value "nets led round after routing them again" [llength $left]
        note_timing "after the detours, extracted"
        return
    }
    drop_layout_trial
    note [format "detours routed again and taken back: %d left, %d failing checks" [llength $left] $failed]
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
}

reroute_detours

#------------------------------------------------------------------------------
# Trunk nets off the rule
#------------------------------------------------------------------------------
# The rounds route clock nets again, and some of them leave the trunk rule
# near their pins. Those nets are routed once more, alone (flow/trunk_width.tcl).
# The step is a trial, kept only if fewer nets are off the rule and no check
# of the ECO fails after it.
proc reroute_trunks {} {
    set block [ord::get_db_block]
    set trunk [dict get [clock_networks] trunk]
    set off_rule [trunk_nets_off_rule $trunk $::clock_trunk_layers]
    note_value "trunk nets off the rule" [llength $off_rule]
    if {![llength $off_rule]} return
    open_layout_trial
    remove_fillers
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    reroute_trunk_nets $off_rule $::clock_trunk_layers
    set antenna_nets [check_antennas]
    for {set pass 1} {$antenna_nets > 0 && $pass <= $::antenna_rounds} {incr pass} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        detailed_route -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
            -droute_time_limit $::route_time_limit -output_drc $::report_dir/eco_drc.rpt -verbose 1
        set antenna_nets [check_antennas]
    }
    filler_placement $::fill_cells
    density_fill -rules $::fill_rules
    global_connect
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $::pd_dir/10_eco_$corner.spef
    }
    set left [llength [trunk_nets_off_rule $trunk $::clock_trunk_layers]]
    set failed [trial_failures]
    if {$failed == 0 && $left < [llength $off_rule]} {
        keep_layout_trial
        note_value "trunk nets off the rule after routing them again" $left
        note_timing "after the trunk nets, extracted"
        return
    }
    drop_layout_trial
    note [format "trunk nets routed again and taken back: %d off the rule, %d failing checks" $left $failed]
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
}

reroute_trunks

#------------------------------------------------------------------------------
# Trunk width
#------------------------------------------------------------------------------
# The trunk rule's width is given back to the pieces of trunk wire that
# detailed routing wrote at the default width, wherever the router's rule
# check allows it (flow/trunk_width.tcl). The step is a trial, kept only if
# no check of the ECO fails after it.

proc widen_trunks {} {
    set block [ord::get_db_block]
    open_layout_trial
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    set trunk [dict get [clock_networks] trunk]
    lassign [widen_trunk_wires $trunk $::clock_trunk_layers $::report_dir/eco_trunk_width.rpt] widened nets left
    density_fill -rules $::fill_rules
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $::pd_dir/10_eco_$corner.spef
    }
    set failed [trial_failures]
    if {$failed == 0} {
        keep_layout_trial
        note_value "trunk wire segments given the rule's width" $widened
        note_value "  on trunk nets" $nets
        note_value "  segments left at the default width" $left
        note_timing "after the trunk width, extracted"
        return
    }
    drop_layout_trial
    note "trunk width taken back: $failed failing checks"
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
}

widen_trunks

#------------------------------------------------------------------------------
# Via landing
#------------------------------------------------------------------------------
# Via stacks of trunk nets that the router landed beyond the pin-access
# reach move to met3 tracks within it where the router's rule check allows
# (flow/trunk_width.tcl). The step is a trial, kept only if no check of the
# ECO fails after it.

proc land_trunks {} {
    set block [ord::get_db_block]
    open_layout_trial
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    set trunk [dict get [clock_networks] trunk]
    lassign [land_trunk_vias $trunk $::report_dir/eco_via_landing.rpt] moved before after
    density_fill -rules $::fill_rules
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $::pd_dir/10_eco_$corner.spef
    }
    set failed [trial_failures]
    if {$failed == 0} {
        keep_layout_trial
        note_value "via stacks moved within the pin-access reach" $moved
        note_value "trunk nets off the rule before, after" "$before $after"
        note_timing "after the via landing, extracted"
        return
    }
    drop_layout_trial
    note "via landing taken back: $failed failing checks"
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
        write_spef $::pd_dir/10_eco_$corner.spef
    }
}

land_trunks

write_db      $pd_dir/10_eco.odb
write_def     $pd_dir/10_eco.def
write_db      $pd_dir/final.odb
write_def     $pd_dir/final.def
write_verilog $pd_dir/final.v

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
detailed_route -check_only -output_drc $report_dir/eco_check.rpt
note_value "router violations" [count_violations $report_dir/eco_check.rpt]
note_value "nets with antenna violations" [check_antennas -report_file $report_dir/eco_antennas.txt]
report_failing [failing_checks] " after the ECO"
note_value "failing sink_edge checks after the ECO" [slow_sink_leaf_count]
note_value "limit violations after the ECO, macro and clk tree pins included" [limit_violation_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.txt
close $summary
