#==============================================================================
# sdc_check.tcl : hand-off SDC read with nothing but the views
#==============================================================================

# Run by OpenROAD with VIEWS_DIR, VIEW_TOP, VIEW_MODE and VIEW_CORNER, in a
# session that sees the kit's cells and the views folder only; VIEW_SDC
# names another file to check in place of the mode's.
set views  $::env(VIEWS_DIR)
set top    $::env(VIEW_TOP)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

set failures 0
proc verdict {passed label text} {
    if {!$passed} { incr ::failures }
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $label $text]
}

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $views/macros/*.lef] { read_lef $lef }
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $views/macros/*.lib] { read_liberty $lib }
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef

# The file must name nothing outside the views: no sourced file, no path
# of the sign-off installation and no environment variable
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/${top}_$mode.sdc"}]
set file [open $sdc]
set outside {}
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^|[\s\[;])(source|load|package)\s|/opt/|::env|\$env} $line]} { lappend outside "line $number: $line" }
}
close $file
verdict [expr {[llength $outside] == 0}] "stands alone" \
    [expr {[llength $outside] ? "[llength $outside] lines reach outside the views, first [lindex $outside 0]" : "no sourced file, path or environment variable"}]

if {[catch {read_sdc $sdc} message]} {
    verdict 0 "SDC read" "$sdc: $message"
    exit 1
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
verdict [expr {$clocks eq {clk pclk}}] "SDC read" "clocks $clocks from $sdc"

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
verdict [expr {$setup < 1e29 && $hold < 1e29}] "timed" \
    [format "worst setup slack %.3f ns, worst hold slack %.3f ns at %s" [expr {$setup * 1e9}] [expr {$hold * 1e9}] $corner]
puts "sdc check: $failures failed"
exit [expr {$failures ? 1 : 0}]
