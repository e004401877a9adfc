#==============================================================================
# timing_view.tcl : Liberty timing model of one corner
#==============================================================================

source flow/view_settings.tcl

# One corner a session: with several loaded, a fast model takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(PD_VIEW_CORNER)
file mkdir $views_dir/model

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty [dict get $corner_libs $corner]
foreach sram_lib $sram_libs { read_liberty $sram_lib }
read_db $pd_dir/final.odb
read_spef $views_dir/${design}_$corner.spef

# Functional constraints without the port drivers, so that the chip top
# gives its own
set ::clock_tree_built 1
read_sdc [view_sdc func]

# The typical model is nominal: the long-life derates are for the slow and
# fast corners only.
if {$corner eq $typical_corner} {
    unset_timing_derate
}

# The tool leaves the delay arcs without derates, which make adds to the
# slow and fast models in the views folder.
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/model/${design}_$corner.raw.lib

#------------------------------------------------------------------------------
# Own timing of the interfaces
#------------------------------------------------------------------------------
# The same quantities as the model's arcs, from the paths of this session:
# an input's setup and hold against the clock at its pin, an output's delay
# from the clock edge at its pin, and each clock's insertion delay. Clock
# uncertainty is left out, as the model leaves it to the top.
proc worst_check {side args} {
    set worst ""
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {![$end is_check] || [$end check_role] ni {setup hold}} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

# A path through an SRAM rests on its typical-only view, so its figure is an
# estimate
proc through_sram {end} {
    foreach point [$end points] {
        set pin [$point pin]
        if {![$pin is_top_level_port] && [get_property [$pin instance] is_macro]} { return 1 }
    }
    return 0
}

set own [open $views_dir/model/${corner}_own.tsv w]
puts $own "group\tpin\tcheck\tns\tsram"
foreach {group patterns} $interface_ports {
    if {$group in {scan_inputs scan_outputs resets}} continue
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set late  [worst_check max -from $port]
            set early [worst_check min -from $port]
            if {$late ne ""} {
                set inside [expr {[$late data_arrival_time] - [[lindex [$late points] 0] arrival]}]
                set value  [expr {$inside + [$late margin] - [$late target_clk_delay] - [$late check_crpr]}]
                puts $own [format "%s\t%s\tsetup\t%.5f\t%d" $group $name [expr {$value * 1e9}] [through_sram $late]]
            }
            if {$early ne ""} {
                set inside [expr {[$early data_arrival_time] - [[lindex [$early points] 0] arrival]}]
                set value  [expr {[$early target_clk_delay] + [$early margin] - [$early check_crpr] - $inside}]
                puts $own [format "%s\t%s\thold\t%.5f\t%d" $group $name [expr {$value * 1e9}] [through_sram $early]]
            }
        } else {
            foreach {side check} {max delay_max min delay_min} {
                set end [lindex [sta::find_timing_paths -path_delay $side -to $port -group_path_count 1] 0]
                if {$end eq ""} continue
                puts $own [format "%s\t%s\t%s\t%.5f\t%d" $group $name $check [expr {[$end data_arrival_time] * 1e9}] [through_sram $end]]
            }
        }
    }
}

# Insertion delay, earliest early and latest late arrival at the register
# clock pins of the rising edge
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text { report_clock_latency -clock $name -digits 5 }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> earliest latest]} {
        error "own timing: no latency of $name in report_clock_latency"
    }
    puts $own [format "clocks\t%s\tinsertion_min\t%.5f\t0" $name $earliest]
    puts $own [format "clocks\t%s\tinsertion_max\t%.5f\t0" $name $latest]
}
close $own
