#==============================================================================
# timing_reports.tcl : path reports of one mode at one corner
#==============================================================================

source flow/view_settings.tcl

# One corner a session with its own parasitics, as sign-off times
set mode   $::env(PD_REPORT_MODE)
set corner $::env(PD_REPORT_CORNER)
set out    $views_dir/reports/${mode}_$corner
file mkdir $views_dir/reports

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty [dict get $corner_libs $corner]
foreach sram_lib $sram_libs { read_liberty $sram_lib }
read_db $pd_dir/final.odb
read_spef $views_dir/${design}_$corner.spef

# The block's own constraints, drivers and grade included
set ::clock_tree_built 1
read_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]

#------------------------------------------------------------------------------
# Path groups
#------------------------------------------------------------------------------
# Ports by interface and crossings under their bound; what is left forms the
# groups clk and pclk (register to register) and asynchronous (recovery and
# removal).
foreach {group patterns} $interface_ports {
    set ports [get_ports $patterns]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        group_path -name $group -from $ports
    } else {
        group_path -name $group -to $ports
    }
}
group_path -name clk_to_pclk -from [get_clocks clk] -to [get_clocks pclk]
group_path -name pclk_to_clk -from [get_clocks pclk] -to [get_clocks clk]

#------------------------------------------------------------------------------
# Paths
#------------------------------------------------------------------------------
# Setup only at the slow corner, hold at both
set checks [expr {$corner eq $slow_corner ? {setup max hold min} : {hold min}}]
foreach {check side} $checks {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 3 -format end -digits 3
    }
    set file [open ${out}_${check}_ends.rpt w]
    puts $file "$design, mode $mode, $corner, $check: three worst endpoints of each path group"
    puts $file $text
    close $file

    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input fanout} -digits 3
    }
    set file [open ${out}_$check.rpt w]
    puts $file "$design, mode $mode, $corner, $check: five worst paths of each path group"
    puts $file $text
    close $file
}

#------------------------------------------------------------------------------
# Clocks and transitions
#------------------------------------------------------------------------------
set file [open ${out}_clocks.rpt w]
puts $file "$design, mode $mode, $corner: clocks, limits and the largest transitions"
puts $file "\nMean arrival at the registers' clock pins, to which the port delays count"
foreach clock {clk pclk} {
    puts $file [format "  %-5s %.3f ns" $clock [mean_clock_arrival $clock]]
}

foreach {title command} {
    "Insertion delay"                         {report_clock_latency -digits 3}
    "Skew, setup"                             {report_clock_skew -setup -digits 3}
    "Skew, hold"                              {report_clock_skew -hold -digits 3}
    "Pins over their slew, load and fanout limits" {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
} {
    with_output_to_variable text { eval $command }
    puts $file "\n$title\n$text"
}

# The largest transitions, ranked by setting the limit of one kind of pin to
# zero and listing the worst. The other kind keeps the Liberty limits, which
# no pin reaches, so each list holds one kind only.
proc largest_transitions {file title} {
    with_output_to_variable text { report_check_types -max_slew -max_count 10 -digits 3 }
    puts $file "\n$title"
    puts $file [format "  %-60s %8s" Pin "Slew"]
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
            puts $file [format "  %-60s %8s" $pin $slew]
            incr count
        }
    }
    if {$count == 0} { error "largest transitions: no pin listed for $title" }
}

set_max_transition 100 [current_design]
foreach clock [all_clocks] {
    set_max_transition -clock_path 0 $clock
    set_max_transition -data_path 100 $clock
}
largest_transitions $file "Largest transitions on clock pins (ns)"

foreach clock [all_clocks] {
    set_max_transition -clock_path 100 $clock
    set_max_transition -data_path 0 $clock
}
largest_transitions $file "Largest transitions on data pins (ns)"
close $file
