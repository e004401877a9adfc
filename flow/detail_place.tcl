#==============================================================================
# detail_place.tcl : repair, legal placement and placement reports
#==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $pd_dir/5_scan_stitch.odb
read_sdc $sdc_file
source $rc_script

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Repair and legal placement
#------------------------------------------------------------------------------
# Repair takes ports under case analysis too, so that scan_en, held at 0 in
# the functional mode, keeps its buffer tree within the slew and load limits.
set band_limit [band_north_limit]
global_placement -incremental -density $place_density -random_seed $random_seed
odb::dbBlockage_destroy $band_limit
estimate_parasitics -placement
repair_design -case_ports

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
improve_placement -random_seed $random_seed
optimize_mirroring

# Repair again on the legal placement: the buffers that global placement put
# on SRAM outputs can sit far from the pin, beyond the 27.6 fF output limit.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "detail place: $unconnected supply pins are unconnected" }
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db      $pd_dir/6_detail_place.odb
write_def     $pd_dir/6_detail_place.def
write_verilog $pd_dir/6_detail_place.v

#------------------------------------------------------------------------------
# Global route estimate
#------------------------------------------------------------------------------
set summary [open $report_dir/placement.txt w]
proc note {text} {
    puts $text
    puts $::summary $text
}

# Setup at the slow corner, with the derates and limits of the SDC
estimate_parasitics -placement
note [format "%-44s %10.3f ns" "worst setup slack, placement wires" [expr {[sta::worst_slack_cmd max] * 1e9}]]
note [format "%-44s %10.3f ns" "total negative setup slack, placement wires" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# Layer adjustments are set here only: the placer reads them too, and then
# swells cells and packs the rest. Nets of more than 1,000 pins are the clocks,
# which have no tree yet, and are left out of the estimate.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
    -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
note [format "%-44s %10.3f ns" "worst setup slack, global route wires" [expr {[sta::worst_slack_cmd max] * 1e9}]]
note [format "%-44s %10.3f ns" "total negative setup slack, global route wires" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/setup_paths.txt

# Congestion: gcell edges over their adjusted capacity and the tracks missing
set crowded_edges 0
set missing_tracks 0
if {[file exists $report_dir/congestion.rpt]} {
    set congestion [open $report_dir/congestion.rpt]
    foreach line [split [read $congestion] \n] {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
            incr crowded_edges
            incr missing_tracks [expr {$usage - $capacity}]
        }
    }
    close $congestion
}
note [format "%-44s %10d" "gcell edges over capacity (global route)" $crowded_edges]
note [format "%-44s %10d" "  tracks over capacity" $missing_tracks]

# SRAM outputs against the macro's output capacitance limit
set longest ""
set over_limit 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin  [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set load [expr {[get_property [get_nets -of_objects $pin] capacitance] * 1000.0}]
        set box  [[$iterm getNet] getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
        if {$load > $sram_output_limit_ff} { incr over_limit }
        if {$longest eq "" || $load > [lindex $longest 1]} { set longest [list [get_full_name $pin] $load $span] }
    }
}
note [format "%-44s %s" "heaviest SRAM output net" [lindex $longest 0]]
note [format "%-44s %10.1f fF (limit %.1f)" "  its capacitance" [lindex $longest 1] $sram_output_limit_ff]
note [format "%-44s %10.1f um" "  its half perimeter" [lindex $longest 2]]
note [format "%-44s %10d" "SRAM output nets over the limit" $over_limit]

# SRAM address and control inputs, whose 0.04 ns limit no cell meets
set slowest ""
set over_data_limit 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
    if {![regexp {/(addr[01]|csb[01]|web0|wmask0)} [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > 0.8} { incr over_data_limit }
    if {$slowest eq "" || $slew > [lindex $slowest 1]} { set slowest [list [get_full_name $pin] $slew] }
}
note [format "%-44s %s" "slowest SRAM address or control pin" [lindex $slowest 0]]
note [format "%-44s %10.3f ns" "  its transition" [lindex $slowest 1]]
note [format "%-44s %10d" "SRAM input pins above the 0.8 ns data limit" $over_data_limit]

# Scan enable tree
set scan_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
note [format "%-44s %10d" "loads on the scan_en port net" $scan_loads]

# Cells that the channels took in spite of the keep-outs, taps aside
set in_channels 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_cell} continue
    set box [$inst getBBox]
    foreach keepout [$block getBlockages] {
        set area [$keepout getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            incr in_channels
            break
        }
    }
}
note [format "%-44s %10d" "cells inside channel keep-outs" $in_channels]
close $summary
