#==============================================================================
# exception_endpoints.tcl : endpoints that each timing exception covers
#==============================================================================

source flow/settings.tcl

set layout_def  [setting_from_env EXCEPTION_DEF   $pd_dir/final.def]
set sdc_dir     [setting_from_env EXCEPTION_SDC   constraints]
set out_dir     [setting_from_env EXCEPTION_DIR   build/checks/exceptions]
set mode        [setting_from_env EXCEPTION_MODE  ""]
set modes       {func shift}
set this_script [file normalize [info script]]
file mkdir $out_dir

# Exceptions held back while the SDC is read, so that each can be measured alone
set path_commands   {set_false_path set_multicycle_path set_max_delay set_min_delay}
set remove_commands {set_case_analysis set_disable_timing set_clock_groups}

#==============================================================================
# Both modes, then the table
#==============================================================================
# Each mode needs a session of its own, since an SDC cannot be unloaded.
if {$mode eq ""} {
    set openroad [setting_from_env OPENROAD openroad]
    set failed 0
    foreach mode $modes {
        set log $out_dir/$mode.log
        if {[catch {exec env EXCEPTION_MODE=$mode $openroad -no_init -no_splash -exit $this_script > $log 2>@1}]} {
            puts "FAIL $mode: the session stopped, see $log"
            set failed 1
        }
    }
    if {$failed} { exit 1 }

    # Rows of both modes, in the order of the SDC
    set sites {}
    set totals {}
    foreach mode $modes {
        set file [open $out_dir/$mode.tsv]
        foreach line [split [string trim [read $file]] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "timed"} {
                dict set totals $mode [lrange $fields 1 end]
                continue
            }
            lassign $fields site command check covered same_clock changed
            if {$site ni $sites} { lappend sites $site }
            dict set rows $site command $command
            dict set rows $site check $check
            dict set rows $site $mode [list $covered $same_clock $changed]
        }
        close $file
        if {![dict exists $totals $mode]} {
            puts "FAIL $mode: no total in $out_dir/$mode.tsv"
            exit 1
        }
    }

    # Table, with the sums of the path exceptions
    set table [open $out_dir/table.txt w]
    set format "%-16s %-18s %-7s %8s %8s %9s %9s %11s"
    puts $table [format $format Line Command Check func shift "func chg" "shift chg" "Same clock"]
    set sums {func 0 shift 0}
    set same_clock_total 0
    foreach site $sites {
        set counts {}
        set changes {}
        set same_clock 0
        foreach mode $modes {
            if {![dict exists $rows $site $mode]} {
                lappend counts "-"
                lappend changes "-"
                continue
            }
            lassign [dict get $rows $site $mode] covered paths changed
            lappend counts $covered
            lappend changes $changed
            if {[dict get $rows $site check] in {max min min_max}} { dict incr sums $mode $covered }
            incr same_clock $paths
        }
        incr same_clock_total $same_clock
        puts $table [format $format $site [dict get $rows $site command] [dict get $rows $site check] {*}$counts {*}$changes $same_clock]
    }
    puts $table ""
    foreach mode $modes {
        lassign [dict get $totals $mode] before after
        puts $table "$mode: $after endpoints timed ($before before case analysis); path exceptions cover [dict get $sums $mode]"
    }
    close $table
    puts [exec cat $out_dir/table.txt]

    # A path of one clock between two registers may only be excepted with a proof
    if {$same_clock_total} {
        puts "FAIL $same_clock_total endpoints of register paths within one clock are excepted"
        exit 1
    }
    puts "PASS no register path within one clock is excepted"
    exit 0
}

#==============================================================================
# One mode
#==============================================================================
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_def $layout_def

# Held exceptions keep the file and line of the SDC that gave them
set held {}
proc sdc_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [file normalize [dict get $frame file]] ne $::this_script} {
            return "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
    }
    error "exception outside any SDC file"
}
proc hold_exception {command args} {
    lappend ::held [list [sdc_line] $command $args]
}
foreach command [concat $path_commands $remove_commands] {
    rename ::$command {}
    interp alias {} ::$command {} hold_exception $command
}

# The routed layout has its tree, so port budgets take their reference pins
set ::clock_tree_built 1
source $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

foreach command [concat $path_commands $remove_commands] {
    interp alias {} ::$command {}
    namespace eval :: [list namespace import ::sta::$command]
}

# Endpoints with a constrained path, as {pin {startpoint launch capture}}
proc timed_endpoints {delay args} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
        set start [get_property $end startpoint]
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        dict set found [get_full_name [get_property $end endpoint]] \
            [list [get_full_name $start] [expr {$launch eq "NULL" ? "" : [get_name $launch]}] \
                 [expr {$capture eq "NULL" ? "" : [get_name $capture]}]]
    }
    return $found
}

# Paths that start at a register and are captured by the clock that launched them
proc same_clock_registers {ends} {
    set count 0
    dict for {pin path} $ends {
        lassign $path start launch capture
        if {[string first / $start] >= 0 && $launch ne "" && $launch eq $capture} { incr count }
    }
    return $count
}

# Each row's endpoints go to a file of their own, for tracing a count
proc write_endpoints {site ends} {
    set file [open $::out_dir/$::mode/[string map {: _} $site].txt w]
    dict for {pin path} $ends { puts $file [join [list $pin {*}$path] \t] }
    close $file
}

file mkdir $out_dir/$mode
set out [open $out_dir/$mode.tsv w]
set timed [timed_endpoints min_max]
set timed_before [dict size $timed]
write_endpoints timed_before_case_analysis $timed

# Case analysis, disabled arcs and clock groups, each applied on top of the last
foreach exception $held {
    lassign $exception site command arguments
    if {$command ni $remove_commands} continue

    # A held port or pin selects the paths of every endpoint behind it
    set behind "-"
    if {$command eq "set_case_analysis"} {
        set pins [get_fanout -from [lindex $arguments end] -endpoints_only]
        set behind [llength $pins]
        write_endpoints ${site}_behind [dict create {*}[concat {*}[lmap pin $pins { list [get_full_name $pin] {} }]]]
    }

    ::sta::$command {*}$arguments
    set now [timed_endpoints min_max]
    set changed [dict create]
    dict for {pin path} $timed {
        if {![dict exists $now $pin]} { dict set changed $pin [list removed {*}$path] }
    }
    dict for {pin path} $now {
        if {![dict exists $timed $pin]} { dict set changed $pin [list added {*}$path] }
    }
    write_endpoints $site $changed
    puts $out [join [list $site $command behind $behind 0 [dict size $changed]] \t]
    set timed $now
}

# Path exceptions, each measured alone on the paths it names
set path_keys {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
foreach exception $held {
    lassign $exception site command arguments
    if {$command ni $path_commands} continue
    set selection {}
    set delay min_max
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word in $path_keys} {
            lappend selection $word [lindex $arguments [incr at]]
        } elseif {$word eq "-comment"} {
            incr at
        } elseif {$word eq "-setup"} {
            set delay max
        } elseif {$word eq "-hold"} {
            set delay min
        }
    }
    if {$command eq "set_max_delay"} { set delay max }
    if {$command eq "set_min_delay"} { set delay min }
    set ends [timed_endpoints $delay {*}$selection]
    write_endpoints $site $ends
    puts $out [join [list $site $command $delay [dict size $ends] [same_clock_registers $ends] -] \t]
}

foreach exception $held {
    lassign $exception site command arguments
    if {$command in $path_commands} { ::sta::$command {*}$arguments }
}
set timed [timed_endpoints min_max]
write_endpoints timed $timed
puts $out [join [list timed $timed_before [dict size $timed]] \t]
close $out
