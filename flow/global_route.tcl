#==============================================================================
# global_route.tcl : global routes, antenna diodes and repair on routes
#==============================================================================

source flow/closing_settings.tcl
source flow/stage_tools.tcl

set ::clock_tree_built 1
set design_input 7_cts
source flow/open_design.tcl
set block [ord::get_db_block]
open_summary global_route

#------------------------------------------------------------------------------
# Global routes
#------------------------------------------------------------------------------
# Layer adjustments are set in this stage only: the placer reads them too,
# and would then swell cells and pack the rest.
# Rails fed at fewer straps, for the router's tracks. The grid stays whole
# up to here: the placer's routability estimate reads it, and a grid thinned
# from the start draws another placement (run R135).
note_value "rail stack shapes taken out" [thin_rail_feeds $rail_feed_every]

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $padded_cells -left 1 -right 1

assign_trunk_rule [clock_networks]
global_route -allow_congestion -verbose -congestion_report_file $report_dir/global_route_congestion.rpt
set congestion $report_dir/global_route_congestion.rpt
note_value "gcell edges over capacity, first route" [lindex [overflow_count $congestion] 0]

spread_at_overflow $congestion $spread_rounds
estimate_parasitics -global_routing
note_timing "first global route, spread"

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------
repair_limits -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
note_value "gcell edges over capacity, after repair" [lindex [overflow_count $congestion] 0]

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
note_value "gcell edges over capacity, after antenna repair" [lindex [overflow_count $congestion] 0]
route_again $congestion

#------------------------------------------------------------------------------
# Last spreading rounds, ending at the best one
#------------------------------------------------------------------------------
lassign [spread_to_best $congestion $last_spread_rounds $last_spread_padding \
    $last_spread_padding_limit $last_spread_displacement $last_spread_slack] \
    first_edges best_edges best_round rounds_run locked_cells
note_value "cells kept in place by the last spreading" $locked_cells
note_value "last spreading rounds run" $rounds_run
note_value "last spreading round kept" $best_round
# An incremental route with nothing changed reads the kept routes again, and
# writes their congestion report; it must give the kept round's count.
global_route -start_incremental
global_route -end_incremental
if {[lindex [overflow_count $congestion] 0] != $best_edges} {
    error "global route: the kept routes read [lindex [overflow_count $congestion] 0] edges over capacity, the kept round $best_edges"
}

check_placement -verbose
set antenna_nets [check_antennas -report_file $report_dir/global_route_antennas.txt]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
set networks [clock_networks]
assign_trunk_rule $networks
global_connect

estimate_parasitics -global_routing
note_timing "after repair, global route wires"
note_clocks $networks
note_value "nets with antenna violations" $antenna_nets

# Overflow: gcell edges over their capacity in the last congestion report
lassign [overflow_count $congestion] overflow_edges overflow_tracks
note_value "gcell edges over capacity" $overflow_edges
note_value "  tracks over capacity" $overflow_tracks
note_value "  crowded edges, summed usage over summed capacity" [llength [crowded_boxes $congestion]]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/global_route_hold_paths.txt
report_design_area
close $summary

#------------------------------------------------------------------------------
# Save
#------------------------------------------------------------------------------
# Detailed routing starts only from a global route within the overflow
# limit; any other is kept under another name for its congestion map.
if {$overflow_edges > $overflow_edge_limit} {
    write_db  $pd_dir/8_global_route_overflow.odb
    write_def $pd_dir/8_global_route_overflow.def
    error "global route: $overflow_edges gcell edges over capacity, see $report_dir/global_route_congestion.rpt"
}
write_db  $pd_dir/8_global_route.odb
write_def $pd_dir/8_global_route.def
