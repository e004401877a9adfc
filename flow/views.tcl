#==============================================================================
# views.tcl : abstract, netlist, parasitics and pin order for hand-off
#==============================================================================

source flow/view_settings.tcl
source flow/stage_tools.tcl

file mkdir $views_dir $views_dir/pins

set ::clock_tree_built 1
set design_input final
source flow/open_design.tcl

# Abstract and netlist
# Every layer in use is closed over the die, met5 with the supply straps too,
# so the top reaches the signal pins at the edges and the straps at their
# ends and has no route over the block.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_verilog $views_dir/$design.v

# Parasitics
foreach corner $view_corners {
    extract_parasitics -ext_model_file [dict get $view_rcx_rules $corner]
    write_spef $views_dir/${design}_$corner.spef
}

#------------------------------------------------------------------------------
# Pin order
#------------------------------------------------------------------------------
# One file an edge, pins in order of their centre along it: west and east
# edges counted from the south, south and north edges from the west
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name      [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x0 == [$die xMin]} {
                set edge west;  set from $y0; set to $y1
            } elseif {$x1 == [$die xMax]} {
                set edge east;  set from $y0; set to $y1
            } elseif {$y0 == [$die yMin]} {
                set edge south; set from $x0; set to $x1
            } elseif {$y1 == [$die yMax]} {
                set edge north; set from $x0; set to $x1
            } else {
                error "pin order: $name lies off every edge of the die"
            }
            set offset [expr {($from + $to) / 2.0 / $dbu}]
            set width  [expr {double($to - $from) / $dbu}]
            dict lappend edge_pins $edge [list $offset $name $direction $layer $width]
        }
    }
}

foreach {edge start} {west south east south south west north west} {
    if {![dict exists $edge_pins $edge]} continue
    set file [open $views_dir/pins/$edge.csv w]
    puts $file "# $design, $edge edge, pin centres from the $start end in um; written by flow/views.tcl from the routed database"
    puts $file "pin,direction,layer,offset_um,width_um"
    foreach pin [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $edge_pins $edge]]] {
        lassign $pin offset name direction layer width
        puts $file [format "%s,%s,%s,%.3f,%.3f" $name $direction $layer $offset $width]
    }
    close $file
}
