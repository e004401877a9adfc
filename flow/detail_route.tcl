#==============================================================================
# detail_route.tcl : detailed routes, fill and routing reports
#==============================================================================

source flow/closing_settings.tcl
source flow/stage_tools.tcl
source flow/trunk_width.tcl

set ::clock_tree_built 1
set design_input 8_global_route
source flow/open_design.tcl
set block [ord::get_db_block]
open_summary detail_route

#------------------------------------------------------------------------------
# Detailed routes
#------------------------------------------------------------------------------
# Signals stay on met1 to met4, because met5 carries the supply grid and the
# block's pins. A route that does not close by the time limit ends with its
# violations listed, rather than running on.
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -droute_time_limit $route_time_limit -output_drc $report_dir/detail_route_drc.rpt -verbose 1

#------------------------------------------------------------------------------
# Trunk nets off the rule
#------------------------------------------------------------------------------
set trunk [dict get [clock_networks] trunk]
set off_rule [trunk_nets_off_rule $trunk $clock_trunk_layers]
note_value "trunk nets off the rule" [llength $off_rule]
if {[llength $off_rule]} {
    note_value "  after routing them again" [reroute_trunk_nets $off_rule $clock_trunk_layers]
}

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# Antennas that the routes left: diodes and a new route of the touched nets,
# as long as the count falls. The router and the antenna repair place their
# diodes without the one-site padding of the padded cells, which the ECO
# stage's placement check reads (run R115: a diode in the gap between two
# and2_0 cells): legalisation with that padding then moves such a diode away,
# and the nets of a moved cell are routed again.
proc legalise_after_diodes {} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    global_route -start_incremental
    set_placement_padding -masters $::padded_cells -left 1 -right 1
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    assign_trunk_rule [clock_networks]
    global_route -end_incremental
    return [dict size $touched]
}
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    note_value "nets with antenna violations, round $round" $antenna_nets
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -droute_time_limit $route_time_limit -output_drc $report_dir/detail_route_drc.rpt -verbose 1
    set antenna_nets [check_antennas]
}
set touched_nets [legalise_after_diodes]
note_value "nets routed again after the diodes' legalisation" $touched_nets
if {$touched_nets > 0} {
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -droute_time_limit $route_time_limit -output_drc $report_dir/detail_route_drc.rpt -verbose 1
}

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
# Filler cells close the rows. Decap cells are left out here, since cells
# added after routing can break spacing to the wires beside them.
filler_placement $fill_cells
density_fill -rules $fill_rules
global_connect
check_placement -verbose

write_db  $pd_dir/9_detail_route.odb
write_def $pd_dir/9_detail_route.def

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
detailed_route -check_only -output_drc $report_dir/detail_route_check.rpt
note_value "router violations after fill" [count_violations $report_dir/detail_route_check.rpt]
set antenna_nets [check_antennas -report_file $report_dir/detail_route_antennas.txt]
note_value "nets with antenna violations" $antenna_nets

# Timing on the kit's extraction rules, one corner at a time
foreach corner [list $slow_corner $fast_corner] {
    extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
    write_spef $pd_dir/9_detail_route_$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $pd_dir/9_detail_route_$corner.spef
}
note_timing "routed, extracted"
note_value "limit violations, test controls free" [limit_violation_count]
note_clocks [clock_networks]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/detail_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/detail_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_route_limits.txt
close $summary
