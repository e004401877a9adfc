#==============================================================================
# clock_tree.tcl : the clk tree, built level by level from the sinks up
#==============================================================================
# The clk domain has few registers on the port's own net: ten clock gates
# carry almost all of them, and several gates serve registers all over the
# die. A tree behind each gate would have to cross the die after the gate, so
# the gates are copied into the regions instead, and one tree serves them all:
#
#   clk port - heads - roots - hubs - sectors - regions - leaves - sinks
#
# A leaf drives the registers of one small span: a copy of their clock gate,
# with its enable and test enable, or a buffer for the registers and SRAM
# clock pins on the port's own net. The region, sector, hub and root levels
# are inverters, four in every path, and carry the clock over the die on the
# trunk layers. The heads, buffers at the port, drive the roots halfway
# along band Q, and each root drives a trunk on to its hubs, which stand in a
# row at the middle of the core; a hub whose sectors lie beyond its load
# moves out of the row towards them (ct_reach). Every level below the hubs is found by
# halving its items along the longer side of their box until a group fits
# the level's count, span and load, and its driver stands at the middle of
# its loads. Every path from the port to a sink passes the same levels; a
# balance pass then slows the early branches (see Balance below).
#
# A branch that sizing cannot slow enough gets a delay cell in front of its
# sector or region cell. The delay cell stands ct_delay_reach away from the
# cell it delays and from that cell's driver: standing beside it, as in run
# R10, the router joined the two pins on met1 and met2 or at the default
# width, which the trunk rule forbids.
#
# The caller has the placed design open; ct_build_clk returns the new cells.

#------------------------------------------------------------------------------
# Levels: cell, count, span (um) and load (pF) of one driver's group
#------------------------------------------------------------------------------
set ct_leaf_cell     sky130_fd_sc_hd__clkbuf_16
set ct_gate_cell     sky130_fd_sc_hd__sdlclkp_4
set ct_trunk_cell    sky130_fd_sc_hd__inv_16
# Inverter levels among the loads, below the hubs; the head inverts too when
# their count leaves the clock inverted at the leaves
set ct_spread_levels [expr {[info exists ::env(CT_LEVELS)] ? $::env(CT_LEVELS) : {region sector}}]
set ct_head_cell     [expr {[llength $ct_spread_levels] % 2 ? "sky130_fd_sc_hd__inv_16" : "sky130_fd_sc_hd__clkbuf_16"}]

# A leaf's load keeps a gate copy's output edge under 0.22 ns at the slow
# corner, about 0.13 ns at the typical one.
# The trunk levels' loads keep an inv_16's far pins under the 0.5 ns
# clock-net transition at the slow corner on routed wires: on the layout of
# run R25, hubs and roots built to 0.34 and 0.36 pF on this estimate read
# 0.37 to 0.42 pF and up to 0.62 ns once routed, where spines turn round the
# memories. The heads, clock buffers at the port, share the roots.
set ct_levels [dict create \
    leaf   {count 16 span 100 load 0.032} \
    region {count 16 span 420 load 0.200} \
    sector {count  8 span 900 load 0.260} \
    hub    {count  4 span 2600 load 0.270} \
    root   {count  8 span 2600 load 0.260} \
    head   {count  8 span 2600 load 0.240}]

# Hubs stand this far apart in their row, so that the roots' trunks reach
# each hub's input from met3 and met4 without crowding its neighbours' pins
set ct_hub_pitch 14.0

# Wire capacitance (pF/um) that the estimate of a group's load assumes: the
# mean of met3 and met4 at the trunk rule, a little over the default width's.
set ct_wire_cap 0.00022

#------------------------------------------------------------------------------
# Pin capacitance, by cell and pin, from the slow Liberty
#------------------------------------------------------------------------------
proc ct_pin_cap {master pin} {
    if {![info exists ::ct_cap_cache($master/$pin)]} {
        set cap 0.002
        set lib_pins [get_lib_pins -quiet */$master/$pin]
        if {[llength $lib_pins]} {
            set value [get_property [lindex $lib_pins 0] capacitance]
            if {$value ne ""} { set cap [expr {$value}] }
        }
        set ::ct_cap_cache($master/$pin) $cap
    }
    return $::ct_cap_cache($master/$pin)
}

#------------------------------------------------------------------------------
# Halving
#------------------------------------------------------------------------------
# An item is a list {key x y cap} in microns and pF. A group's load is its
# pins and an estimate of its wire: the half perimeter of its box and the
# spread of its pins inside it.
proc ct_box {items} {
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach item $items {
        lassign $item - x y
        if {$x < $x0} { set x0 $x }
        if {$x > $x1} { set x1 $x }
        if {$y < $y0} { set y0 $y }
        if {$y > $y1} { set y1 $y }
    }
    list $x0 $y0 $x1 $y1
}

proc ct_load {items {anchor {}}} {
    if {[llength $anchor]} { lappend items [list {} {*}$anchor 0.0] }
    lassign [ct_box $items] x0 y0 x1 y1
    set w [expr {$x1 - $x0}]
    set h [expr {$y1 - $y0}]
    set pins 0.0
    foreach item $items { set pins [expr {$pins + [lindex $item 3]}] }
    set wire [expr {0.5 * ($w + $h) + 0.6 * sqrt([llength $items] * $w * $h)}]
    expr {$pins + $::ct_wire_cap * $wire}
}

proc ct_halve {items count span load {anchor {}}} {
    lassign [ct_box $items] x0 y0 x1 y1
    set w [expr {$x1 - $x0}]
    set h [expr {$y1 - $y0}]
    if {[llength $items] <= 1 || ([llength $items] <= $count && $w <= $span && $h <= $span
                                  && [ct_load $items $anchor] <= $load)} {
        return [list $items]
    }
    set axis [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [ct_halve [lrange $sorted 0 [expr {$half - 1}]] $count $span $load $anchor] \
           [ct_halve [lrange $sorted $half end] $count $span $load $anchor]
}

proc ct_groups {items level {anchor {}}} {
    set spec [dict get $::ct_levels $level]
    ct_halve $items [dict get $spec count] [dict get $spec span] [dict get $spec load] $anchor
}

proc ct_centre {items} {
    set sx 0.0; set sy 0.0
    foreach item $items { set sx [expr {$sx + [lindex $item 1]}]; set sy [expr {$sy + [lindex $item 2]}] }
    list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]
}

#------------------------------------------------------------------------------
# Cells and nets
#------------------------------------------------------------------------------
# A new cell stands at a point clear of the macros and their halos; the
# legaliser then finds it a site nearby.
proc ct_clear_point {x y} {
    foreach box $::ct_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x0 - 2}] $y] [list [expr {$x1 + 2}] $y] \
                            [list $x [expr {$y0 - 2}]] [list $x [expr {$y1 + 2}]]]
            set best {}
            set best_d 1e9
            foreach move $moves {
                lassign $move mx my
                if {$mx < $::ct_core_x0 || $mx > $::ct_core_x1 || $my < $::ct_core_y0 || $my > $::ct_core_y1} continue
                set d [expr {abs($mx - $x) + abs($my - $y)}]
                if {$d < $best_d} { set best_d $d; set best $move }
            }
            if {[llength $best]} { return [ct_clear_point {*}$best] }
        }
    }
    list $x $y
}

proc ct_place {inst x y} {
    lassign [ct_clear_point $x $y] x y
    set dbu [$::ct_block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc ct_new_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::ct_block $master $name]
    ct_place $inst $x $y
    lappend ::ct_new_cells $inst
    return $inst
}

proc ct_new_net {name} {
    set net [odb::dbNet_create $::ct_block $name]
    $net setSigType CLOCK
    return $net
}

proc ct_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock tree: [$inst getName] has no output"
}

proc ct_input {inst} {
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $master]} { return [$inst findITerm CLK] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "clock tree: [$inst getName] has no input"
}

proc ct_point {iterm} {
    set dbu [$::ct_block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# An item for the input pin of a cell of the tree
proc ct_cell_item {inst} {
    set iterm [ct_input $inst]
    lassign [ct_point $iterm] x y
    list $inst $x $y [ct_pin_cap [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
}

# Drivers of one level: a cell for each group at the middle of its loads,
# whose output net takes the loads' inputs
proc ct_level {groups master_name prefix {anchor {}}} {
    set drivers {}
    set index 0
    foreach group $groups {
        lassign [expr {[llength $anchor] ? $anchor : [ct_centre $group]}] x y
        set inst [ct_new_cell $master_name ${prefix}_$index $x $y]
        set net  [ct_new_net ${prefix}_${index}_net]
        [ct_output $inst] connect $net
        foreach item $group {
            set load [lindex $item 0]
            set iterm [expr {[string match "*dbITerm*" $load] ? $load : [ct_input $load]}]
            $iterm disconnect
            $iterm connect $net
        }
        lappend drivers $inst
        incr index
    }
    return $drivers
}

#------------------------------------------------------------------------------
# The clk tree
#------------------------------------------------------------------------------
# The database, the core's bounds and the macros' boxes, which placing
# a cell of the tree needs
proc ct_init {} {
    set ::ct_block [ord::get_db_block]
    set ::ct_new_cells {}
    set dbu [$::ct_block getDbUnitsPerMicron]
    set core [$::ct_block getCoreArea]
    set ::ct_core_x0 [expr {[$core xMin] / double($dbu) + 2}]
    set ::ct_core_y0 [expr {[$core yMin] / double($dbu) + 2}]
    set ::ct_core_x1 [expr {[$core xMax] / double($dbu) - 2}]
    set ::ct_core_y1 [expr {[$core yMax] / double($dbu) - 2}]
    set ::ct_macro_boxes {}
    foreach inst [$::ct_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::ct_macro_boxes [list [expr {[$box xMin] / double($dbu) - 1}] [expr {[$box yMin] / double($dbu) - 1}] \
                                           [expr {[$box xMax] / double($dbu) + 1}] [expr {[$box yMax] / double($dbu) + 1}]]
        }
    }
}

proc ct_build_clk {port_name} {
    ct_init

    set bterm [$::ct_block findBTerm $port_name]
    set port_net [$bterm getNet]

    # Sinks of the port's net and of each clock gate on it, by group
    set groups [dict create]
    set gates {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_gate $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} { error "clock tree: $port_name reaches [$inst getName] off its CLK pin" }
            lappend gates $inst
            foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set sink_master [[[$sink getInst] getMaster] getName]
                if {[is_clock_gate $sink_master] || [is_clock_repeater $sink_master]} {
                    error "clock tree: [$inst getName] drives [[$sink getInst] getName], a cell of a tree"
                }
                lassign [ct_point $sink] x y
                dict lappend groups [$inst getName] [list $sink $x $y [ct_pin_cap $sink_master [[$sink getMTerm] getName]]]
            }
        } elseif {[is_clock_repeater $master]} {
            error "clock tree: $port_name already drives [$inst getName], a repeater"
        } else {
            lassign [ct_point $iterm] x y
            dict lappend groups "" [list $iterm $x $y [ct_pin_cap $master [[$iterm getMTerm] getName]]]
        }
    }

    # Leaves, gate by gate: a copy of the gate for each small span of its
    # registers (the gate itself for the first), with the same enable and
    # test enable, or a buffer for each span of the ungated sinks
    set leaves {}
    foreach key [dict keys $groups] {
        set clusters [ct_groups [dict get $groups $key] leaf]
        if {$key eq ""} {
            lappend leaves {*}[ct_level $clusters $::ct_leaf_cell clk_leaf]
            continue
        }
        set gate [$::ct_block findInst $key]
        set gclk_net   [[$gate findITerm GCLK] getNet]
        set enable_net [[$gate findITerm GATE] getNet]
        set test_net   [[$gate findITerm SCE] getNet]
        $gate swapMaster [[ord::get_db] findMaster $::ct_gate_cell]
        set index 0
        foreach cluster $clusters {
            lassign [ct_centre $cluster] x y
            if {$index == 0} {
                set inst $gate
                ct_place $inst $x $y
                lappend ::ct_new_cells $gate
                set net $gclk_net
            } else {
                set inst [ct_new_cell $::ct_gate_cell "${key}_copy_$index" $x $y]
                set net  [ct_new_net "${key}_copy_${index}_gclk"]
                [$inst findITerm GCLK] connect $net
                [$inst findITerm GATE] connect $enable_net
                [$inst findITerm SCE]  connect $test_net
            }
            foreach item $cluster {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend leaves $inst
            incr index
        }
    }

    # Region and sector levels stand among their loads. The hubs stand in a
    # row across the middle of the core, in band Q, where the roots' trunks
    # from the port end; each hub drives a spine to its sectors.
    set items [lmap inst $leaves { ct_cell_item $inst }]
    foreach {level} $::ct_spread_levels {
        set drivers [ct_level [ct_groups $items $level] $::ct_trunk_cell clk_$level]
        set items [lmap inst $drivers { ct_cell_item $inst }]
    }
    lassign [ct_point_of_bterm $bterm] x y
    set hub_point [list [expr {($::ct_core_x0 + $::ct_core_x1) / 2}] $y]
    set drivers [ct_level [ct_groups $items hub $hub_point] $::ct_trunk_cell clk_hub $hub_point]
    ct_row $drivers $hub_point $::ct_hub_pitch
    # A hub whose sectors lie beyond its load from the row moves out of the
    # row towards them, as far as its load needs; its root's trunk then
    # carries the rest of the way
    set moved 0
    foreach inst $drivers { incr moved [ct_reach $inst [dict get $::ct_levels hub load]] }
    note "  clock tree: $moved of [llength $drivers] hubs moved out of the row to keep their load"
    set items [lmap inst $drivers { ct_cell_item $inst }]

    # The roots stand halfway between the port and the hubs, and each drives
    # a trunk on to the hubs; the head, a buffer at the port, drives the
    # roots and keeps the port's load to one pin. With the roots at the port,
    # as in run R10, each trunk ran over 800 um and its far end passed the
    # clock-net transition limit at the slow corner.
    set port_point [list $x $y]
    set root_point [list [expr {($x + [lindex $hub_point 0]) / 2}] $y]
    set roots [ct_level [ct_groups $items root $root_point] $::ct_trunk_cell clk_root $root_point]
    set items [lmap inst $roots { ct_cell_item $inst }]
    # One head at the port for each group of roots that its load allows; the
    # port's net joins the heads' inputs. In run R25 a single head drove all
    # eight roots and its output edge reached 0.58 ns.
    set heads [ct_level [ct_groups $items head $port_point] $::ct_head_cell clk_head $port_point]
    foreach head $heads { [ct_input $head] connect $port_net }
    note "  clock tree: [llength $heads] heads, [llength $roots] roots, [llength $drivers] hubs"
    # The gates' clock pins left the port's net as their groups were built
    foreach gate $gates {
        if {[[$gate findITerm CLK] getNet] eq $port_net} { error "clock tree: [$gate getName] left on the port's net" }
    }
    return $::ct_new_cells
}

# Length of wire (um) between two points along the shorter of the two
# L-shaped paths, each leg that crosses a memory turning round its nearer end:
# the memories block the trunk layers
proc ct_path_length {x0 y0 x1 y1} {
    set best 1e9
    foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
        lassign $corner cx cy
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        # the upright leg runs at x = cx, the level one at y = cy
        set ylow  [expr {min($y0, $y1)}]
        set yhigh [expr {max($y0, $y1)}]
        set xlow  [expr {min($x0, $x1)}]
        set xhigh [expr {max($x0, $x1)}]
        foreach box $::ct_macro_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$cx > $bx0 && $cx < $bx1 && $ylow < $by0 && $yhigh > $by1} {
                set length [expr {$length + 2 * min($cx - $bx0, $bx1 - $cx)}]
            }
            if {$cy > $by0 && $cy < $by1 && $xlow < $bx0 && $xhigh > $bx1} {
                set length [expr {$length + 2 * min($cy - $by0, $by1 - $cy)}]
            }
        }
        if {$length < $best} { set best $length }
    }
    return $best
}

# Load of a driver's net from a point: the group estimate and the wire that
# the paths to each pin add where they turn round a memory. A floor at the
# half perimeter of the net's box moved 24 hubs and overfilled the global
# route (runs R29 and R31); without it 18 hubs move (run R32).
proc ct_reach_load {items point} {
    lassign $point px py
    set detours 0.0
    foreach item $items {
        lassign $item - x y
        set detours [expr {$detours + [ct_path_length $px $py $x $y] - abs($x - $px) - abs($y - $py)}]
    }
    expr {[ct_load $items $point] + $::ct_wire_cap * $detours}
}

# Moves a driver from where it stands towards the middle of its loads, as
# far as needed for its net's load to fit the limit; returns 1 if it moved.
# The group estimate alone can read below the half perimeter of a net of two
# pins, and knows no memory: on the layout of the first try of run R26, hubs
# that drive one sector across a memory read 0.52 to 0.62 ns once routed.
proc ct_reach {inst limit} {
    set items {}
    foreach iterm [[[ct_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [ct_point $iterm] x y
        lappend items [list $iterm $x $y [ct_pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]]
    }
    lassign [ct_point [ct_input $inst]] hx hy
    if {[ct_reach_load $items [list $hx $hy]] <= $limit} { return 0 }
    lassign [ct_centre $items] cx cy
    set low 0.0
    set high 1.0
    for {set step 0} {$step < 12} {incr step} {
        set t [expr {($low + $high) / 2}]
        if {[ct_reach_load $items [ct_clear_point [expr {$hx + $t * ($cx - $hx)}] [expr {$hy + $t * ($cy - $hy)}]]] <= $limit} {
            set high $t
        } else {
            set low $t
        }
    }
    ct_place $inst {*}[ct_clear_point [expr {$hx + $high * ($cx - $hx)}] [expr {$hy + $high * ($cy - $hy)}]]
    return 1
}

proc ct_point_of_bterm {bterm} {
    set dbu [$::ct_block getDbUnitsPerMicron]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # a little inside the core
    list [expr {max($x, $::ct_core_x0 + 5)}] [expr {min(max($y, $::ct_core_y0), $::ct_core_y1)}]
}

# Drivers in a row along x, centred on a point, each on the side of the
# middle of its loads, so that the spines leave the row without crossing
proc ct_row {drivers point pitch} {
    lassign $point x y
    set order {}
    foreach inst $drivers {
        set loads [lmap iterm [[[ct_output $inst] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [lindex [ct_point $iterm] 0] : [continue]}
        }]
        lappend order [list $inst [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]]
    }
    set first [expr {$x - 0.5 * $pitch * ([llength $drivers] - 1)}]
    set index 0
    foreach item [lsort -real -index 1 $order] {
        ct_place [lindex $item 0] [expr {$first + $index * $pitch}] $y
        incr index
    }
}

#------------------------------------------------------------------------------
# Balance
#------------------------------------------------------------------------------
# Branches with light loads run early. Level by level from the top, each cell
# that drives its level's outputs earlier than the latest is made slower, one
# step along its chain at a time, as far as that brings it nearer the latest
# without passing it and keeps its output edge within the level's slew.
# Timing is read on placement wires at the slow corner, for the rising edge
# of the clock. A buffer leaf goes on from the smallest clock buffer to the
# clock delay buffers, whose output stage is that of clkbuf_2.
set ct_chains {
    {sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_6
     sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_1}
    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
     sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
    {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}
set ct_balance_slew [dict create hub 0.34 sector 0.38 region 0.33 leaf 0.20]
set ct_balance_tolerance 0.02

# A sector or region still early by more than ct_delay_lag gets a delay cell
# in front, the slowest of these that does not pass the latest, placed
# ct_delay_reach (um) from the cell and from its driver
set ct_delay_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
                    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set ct_delay_slew  0.35
set ct_delay_lag   0.12
set ct_delay_reach 25.0

# Worst transition on the net that a cell drives, at its far pins as well:
# at the end of a long spine the edge is slower than at the driver
proc ct_net_slew {inst} {
    set worst 0.0
    foreach iterm [[[ct_output $inst] getNet] getITerms] {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# The chain of a master, from fastest to slowest
proc ct_chain {master} {
    foreach chain $::ct_chains {
        if {$master in $chain} { return $chain }
    }
    return [list $master]
}

# Latest arrival of the clock's rising edge at a pin, at the slow corner
proc ct_arrival {pin_name} {
    with_output_to_variable text { report_arrival -scene $::slow_corner -digits 4 [get_pins $pin_name] }
    set late -1
    foreach line [split $text \n] {
        if {![regexp {^\(\S+ \^\)} $line]} continue
        foreach {- value} [regexp -all -inline {[rf] \S+:(\S+)} $line] {
            if {[string is double -strict $value] && $value > $late} { set late $value }
        }
    }
    return $late
}

proc ct_output_pin {inst} {
    return "[$inst getName]/[[[ct_output $inst] getMTerm] getName]"
}

proc ct_level_of {inst} {
    set name [$inst getName]
    if {[regexp {_delay(_[0-9]+)?$} $name]} { return "" }
    if {[regexp {^clk_(hub|sector|region|leaf)_} $name -> level]} { return $level }
    if {[is_clock_gate [[$inst getMaster] getName]]} { return leaf }
    return ""
}

proc ct_balance {cells} {
    set by_level [dict create]
    foreach inst $cells {
        set level [ct_level_of $inst]
        if {$level ne ""} { dict lappend by_level $level $inst }
    }
    foreach level {hub sector region leaf} {
        if {![dict exists $by_level $level]} continue
        set insts [dict get $by_level $level]
        set arrivals [dict create]
        set latest -1
        foreach inst $insts {
            set arrival [ct_arrival [ct_output_pin $inst]]
            dict set arrivals $inst $arrival
            if {$arrival > $latest} { set latest $arrival }
        }
        set slew_limit [dict get $::ct_balance_slew $level]
        set changed 0
        set lagging {}
        foreach inst $insts {
            set arrival [dict get $arrivals $inst]
            if {$arrival >= $latest - $::ct_balance_tolerance} continue
            set master [[$inst getMaster] getName]
            set chain [ct_chain $master]
            set best $master
            set best_arrival $arrival
            foreach size [lrange $chain [expr {[lsearch $chain $master] + 1}] end] {
                replace_cell [$inst getName] $size
                set trial [ct_arrival [ct_output_pin $inst]]
                set slew [ct_net_slew $inst]
                if {$trial > $latest + $::ct_balance_tolerance || $slew > $slew_limit} break
                set best $size
                set best_arrival $trial
            }
            if {[[$inst getMaster] getName] ne $best} { replace_cell [$inst getName] $best }
            if {$best ne $master} { incr changed }
            if {$best_arrival < $latest - $::ct_delay_lag} { lappend lagging $inst }
        }

        # Delay cells for the sectors and regions still early, each tuned on
        # estimated wires, or taken out where even the fastest overshoots
        set delayed 0
        if {$level in {sector region}} {
            set inserted [lmap inst $lagging { ct_insert_delay $inst }]
            estimate_parasitics -placement
            foreach inst $lagging cell $inserted {
                incr delayed [ct_tune_delay $inst $cell $latest [ct_output_pin $inst]]
            }
        }
        estimate_parasitics -placement
        note [format "  balance %-7s %4d cells, %4d made slower, %4d delayed, %4d still early, latest %.3f ns" \
            $level [llength $insts] $changed $delayed [expr {[llength $lagging] - $delayed}] $latest]
    }
}

# A delay cell in front of a cell's input, the fastest of the list. It
# stands ct_delay_reach from the cell towards the driver, or beyond the cell
# where the driver is nearer than twice that.
proc ct_insert_delay {inst} {
    set input [ct_input $inst]
    set net [$input getNet]
    set name "[$inst getName]_delay"
    for {set index 2} {[$::ct_block findInst $name] ne "NULL"} {incr index} {
        set name "[$inst getName]_delay_$index"
    }
    lassign [ct_point $input] x y
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    lassign [ct_point $driver] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    set reach $::ct_delay_reach
    if {$distance < 1.0} {
        set ux 1.0; set uy 0.0
    } else {
        set ux [expr {($dx - $x) / $distance}]; set uy [expr {($dy - $y) / $distance}]
    }
    if {$distance < 2 * $reach} { set reach [expr {-$reach}] }
    set cell [ct_new_cell [lindex $::ct_delay_cells 0] $name [expr {$x + $reach * $ux}] [expr {$y + $reach * $uy}]]
    set delayed_net [ct_new_net ${name}_net]
    $input disconnect
    $input connect $delayed_net
    [ct_input $cell] connect $net
    [ct_output $cell] connect $delayed_net
    return $cell
}

# The slowest delay cell that keeps the pin within the latest; 1 if one
# stays, else the cell goes again and 0
proc ct_tune_delay {inst cell latest pin} {
    set name [$cell getName]
    set kept ""
    foreach master $::ct_delay_cells {
        replace_cell $name $master
        set trial [ct_arrival $pin]
        set slew [ct_net_slew $cell]
        if {$trial > $latest + $::ct_balance_tolerance || $slew > $::ct_delay_slew} break
        set kept $master
    }
    if {$kept ne ""} {
        replace_cell $name $kept
        return 1
    }
    ct_remove_delay $inst $cell
    return 0
}

proc ct_remove_delay {inst cell} {
    set input [ct_input $inst]
    set net [[ct_input $cell] getNet]
    set delayed_net [$input getNet]
    $input disconnect
    [ct_input $cell] disconnect
    [ct_output $cell] disconnect
    $input connect $net
    set ::ct_new_cells [lsearch -all -inline -not -exact $::ct_new_cells $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed_net
}

#------------------------------------------------------------------------------
# Balance on the routed database
#------------------------------------------------------------------------------
# On extracted wires the arrivals spread wider than on placement wires. The
# ECO stage calls ct_balance_routed: leaves behind the latest sinks, and the
# cells above them, are made one step faster while that helps and the net
# into them stays within ct_routed_transition (Transition on the routed
# database, below), and leaves whose sinks the clock reaches more than
# ct_routed_skew before the latest are made slower along their chain, as
# far as their sinks stay within the latest, their output edge
# within ct_routed_leaf_slew and their sinks' edge at the typical corner
# within ct_typical_sink_slew (Clock-pin edge at the typical corner, below).
# It returns the cells it changed.
set ct_routed_skew      0.55
set ct_routed_leaf_slew 0.22

# Late arrival at each clk sink, and the leaf that drives it (database names)
proc ct_sink_arrivals {} {
    set found [dict create]
    set networks [clock_networks]
    foreach net [dict get $networks leaf] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__diode_[0-9]+$} $master] || [is_clock_repeater $master] || [is_clock_gate $master]} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $name]
            if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
            dict set found $name [list [ct_arrival $name] $driver]
        }
    }
    return $found
}

proc ct_spread {arrivals} {
    set values [lmap item [dict values $arrivals] { lindex $item 0 }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Earliest and latest arrival at the sinks of one leaf
proc ct_leaf_window {leaf arrivals} {
    set values {}
    dict for {name item} $arrivals {
        if {[lindex $item 1] eq $leaf} { lappend values [ct_arrival $name] }
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# 1 if the net into a tree cell has a pin over ct_routed_transition: a
# larger cell loads its driver's net, and a hub or root over the limit gets
# a relay in the next round, which delays the latest sinks behind it
proc ct_input_net_slow {inst} {
    set driver [$::ct_block findInst [ct_driver_of $inst]]
    if {$driver eq "NULL"} { return 0 }
    return [expr {[ct_net_slew $driver] > $::ct_routed_transition}]
}

proc ct_balance_routed {} {
    ct_init
    set changed {}
    set arrivals [ct_sink_arrivals]
    lassign [ct_spread $arrivals] earliest latest
    note [format "  routed clk arrivals %.3f to %.3f ns" $earliest $latest]

    # Leaves behind the latest sinks, one step faster while that helps
    set late_leaves [lsort -unique [lmap {name item} $arrivals {
        expr {[lindex $item 0] > $latest - 0.03 ? [lindex $item 1] : [continue]}
    }]]
    set faster 0
    foreach leaf $late_leaves {
        set inst [$::ct_block findInst $leaf]
        set master [[$inst getMaster] getName]
        set chain [ct_chain $master]
        set index [lsearch $chain $master]
        if {$index <= 0} continue
        unset_dont_touch [get_cells $leaf]
        lassign [ct_leaf_window $leaf $arrivals] - before
        replace_cell $leaf [lindex $chain [expr {$index - 1}]]
        lassign [ct_leaf_window $leaf $arrivals] - after
        if {$after < $before && ![ct_input_net_slow $inst]} {
            lappend changed $inst
            incr faster
        } else {
            replace_cell $leaf $master
        }
        set_dont_touch [get_cells $leaf]
    }
    # Cells above those leaves, up to the hubs, faster along their chain while
    # that helps: a branch that a relay made the latest gives back the
    # slowing that the balance on placement wires gave it
    set above 0
    foreach leaf $late_leaves {
        set inst [$::ct_block findInst $leaf]
        set cell [$::ct_block findInst [ct_driver_of $inst]]
        while {$cell ne "NULL" && [regexp {^clk_(region|sector|hub)_[0-9]+(_delay(_[0-9]+)?|_relay(_[0-9]+)?)?$} [$cell getName] -> level tail]} {
            if {$tail eq ""} {
                set name [$cell getName]
                set master [[$cell getMaster] getName]
                set chain [ct_chain $master]
                set index [lsearch $chain $master]
                unset_dont_touch [get_cells $name]
                set kept $master
                while {$index > 0} {
                    lassign [ct_leaf_window $leaf $arrivals] - before
                    incr index -1
                    replace_cell $name [lindex $chain $index]
                    lassign [ct_leaf_window $leaf $arrivals] - after
                    if {$after >= $before || [ct_input_net_slow $cell]} break
                    set kept [lindex $chain $index]
                }
                replace_cell $name $kept
                set_dont_touch [get_cells $name]
                if {$kept ne $master} {
                    lappend changed $cell
                    incr above
                }
            }
            set cell [$::ct_block findInst [ct_driver_of $cell]]
        }
    }
    if {$above} { note "  routed balance: $above cells above the latest leaves made faster" }
    set latest [tcl::mathfunc::max {*}[lmap {name item} $arrivals { ct_arrival $name }]]

    # Early leaves, slower along their chain
    set floor [expr {$latest - $::ct_routed_skew}]
    set early_leaves [lsort -unique [lmap {name item} $arrivals {
        expr {[ct_arrival $name] < $floor ? [lindex $item 1] : [continue]}
    }]]
    set slower 0
    foreach leaf $early_leaves {
        set inst [$::ct_block findInst $leaf]
        set master [[$inst getMaster] getName]
        set chain [ct_chain $master]
        unset_dont_touch [get_cells $leaf]
        set kept $master
        foreach size [lrange $chain [expr {[lsearch $chain $master] + 1}] end] {
            replace_cell $leaf $size
            lassign [ct_leaf_window $leaf $arrivals] low high
            if {$high > $latest || [ct_net_slew $inst] > $::ct_routed_leaf_slew
                || [ct_typical_net_slew $inst] > $::ct_typical_sink_slew} break
            set kept $size
            if {$low >= $floor} break
        }
        replace_cell $leaf $kept
        if {$kept ne $master} {
            lappend changed $inst
            incr slower
        }
        set_dont_touch [get_cells $leaf]
    }
    # Regions whose sinks stay early get a delay cell in front, the slowest
    # that keeps their sinks within the latest
    set arrivals [ct_sink_arrivals]
    # A leaf's region is the cell above it, past the leaf's own delay cell
    # where an earlier round gave it one: else the region's trial would not
    # read that leaf's sinks
    set regions [dict create]
    dict for {name item} $arrivals {
        set leaf [$::ct_block findInst [lindex $item 1]]
        set region [ct_driver_of $leaf]
        while {[regexp {_delay(_[0-9]+)?$} $region]} { set region [ct_driver_of [$::ct_block findInst $region]] }
        dict lappend regions $region $name
    }
    set delayed 0
    dict for {region sinks} $regions {
        set values [lmap name $sinks { lindex [dict get $arrivals $name] 0 }]
        if {[tcl::mathfunc::min {*}$values] >= $floor} continue
        set inst [$::ct_block findInst $region]
        if {$inst eq "NULL" || [ct_level_of $inst] ne "region"} continue
        unset_dont_touch [get_cells $region]
        set cell [ct_insert_delay $inst]
        set name [$cell getName]
        set kept ""
        foreach master $::ct_delay_cells {
            replace_cell $name $master
            set trial [lmap sink $sinks { ct_arrival $sink }]
            if {[tcl::mathfunc::max {*}$trial] > $latest || [ct_net_slew $cell] > $::ct_delay_slew} break
            set kept $master
            if {[tcl::mathfunc::min {*}$trial] >= $floor} break
        }
        if {$kept ne ""} {
            replace_cell $name $kept
            set_dont_touch [get_cells $name]
            lappend changed $cell
            incr delayed
        } else {
            ct_remove_delay $inst $cell
        }
        set_dont_touch [get_cells $region]
    }

    # Leaves still early, with a gate already at its slowest, get a delay cell
    # in front of their own
    set arrivals [ct_sink_arrivals]
    set leaves [dict create]
    dict for {name item} $arrivals { dict lappend leaves [lindex $item 1] $name }
    set leaf_delayed 0
    dict for {leaf sinks} $leaves {
        set values [lmap name $sinks { lindex [dict get $arrivals $name] 0 }]
        if {[tcl::mathfunc::min {*}$values] >= $floor} continue
        set inst [$::ct_block findInst $leaf]
        unset_dont_touch [get_cells $leaf]
        set cell [ct_insert_delay $inst]
        set name [$cell getName]
        set kept ""
        foreach master $::ct_delay_cells {
            replace_cell $name $master
            set trial [lmap sink $sinks { ct_arrival $sink }]
            if {[tcl::mathfunc::max {*}$trial] > $latest || [ct_net_slew $cell] > $::ct_delay_slew} break
            set kept $master
            if {[tcl::mathfunc::min {*}$trial] >= $floor} break
        }
        if {$kept ne ""} {
            replace_cell $name $kept
            set_dont_touch [get_cells $name]
            lappend changed $cell
            incr leaf_delayed
        } else {
            ct_remove_delay $inst $cell
        }
        set_dont_touch [get_cells $leaf]
    }

    set arrivals [ct_sink_arrivals]
    lassign [ct_spread $arrivals] earliest latest
    note [format "  routed balance: %d leaves made faster, %d slower, %d regions and %d leaves delayed; arrivals %.3f to %.3f ns before routing again" \
        $faster $slower $delayed $leaf_delayed $earliest $latest]
    return $changed
}

# Name of the cell that drives a cell's input
proc ct_driver_of {inst} {
    foreach iterm [[[ct_input $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

#------------------------------------------------------------------------------
# Transition on the routed database
#------------------------------------------------------------------------------
# The ECO stage reads the clock-net transition of the specification, section
# Constraints, on extracted wires at the slow corner, and mends it a little
# under the limit. Level by level from the port, a cell of the tree whose net
# has a pin over ct_routed_transition is made one step faster along its
# chain while that lowers the net's worst pin. Where the fastest cell of the
# chain still leaves a pin over, the wire is too long for one stage: a head,
# root or hub gets a relay, a clock buffer, which takes the slow pins over,
# halfway along the paths round the memories. Delay cells and relays get
# none: a relay behind a delay cell or a relay adds delay on delay.
# ct_slow_clock_nets counts the nets; ct_repair_transition returns the cells
# it changed.
set ct_routed_transition 0.48
set ct_relay_cell        sky130_fd_sc_hd__clkbuf_16

# Clock nets, trunk first and each level after the one that drives it, with
# a pin over ct_routed_transition: a list of {driver worst} pairs, the driver
# a database instance ("" where a port drives the net)
proc ct_slow_clock_nets {} {
    set found {}
    set networks [clock_networks]
    foreach net [concat [dict get $networks trunk] [dict get $networks leaf]] {
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        if {$worst > $::ct_routed_transition} { lappend found [list $driver $worst] }
    }
    return $found
}

# Where a relay stands: halfway along the paths round the memories, the
# point of the core, clear of the macros, whose longer leg, from the driver
# or to the farthest load, is shortest (on a grid of ct_relay_grid um)
set ct_relay_grid 20.0
proc ct_relay_point {driver loads} {
    lassign $driver dx dy
    set x0 $::ct_core_x0; set x1 $::ct_core_x1
    set y0 $::ct_core_y0; set y1 $::ct_core_y1
    set best {}
    set best_cost 1e12
    for {set x $x0} {$x <= $x1} {set x [expr {$x + $::ct_relay_grid}]} {
        for {set y $y0} {$y <= $y1} {set y [expr {$y + $::ct_relay_grid}]} {
            if {[ct_clear_point $x $y] ne [list $x $y] || [ct_in_keepout $x $y]} continue
            set near [ct_path_length $dx $dy $x $y]
            set far 0.0
            foreach load $loads { set far [expr {max($far, [ct_path_length $x $y {*}$load])}] }
            set cost [expr {max($near, $far) + 0.001 * ($near + $far)}]
            if {$cost < $best_cost} { set best_cost $cost; set best [list $x $y] }
        }
    }
    if {![llength $best]} { return [list $dx $dy] }
    return $best
}

# 1 if a point lies in a placement keep-out, such as the channels between
# memories side by side, where the legaliser would not leave a relay
proc ct_in_keepout {x y} {
    set dbu [$::ct_block getDbUnitsPerMicron]
    foreach keepout [$::ct_block getBlockages] {
        set box [$keepout getBBox]
        if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] &&
            $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} { return 1 }
    }
    return 0
}

# A relay for the pins of a cell's net that are over ct_routed_transition
# and farther from the driver, along the paths round the memories, than half
# the farthest of them: the near ones stay on the driver
proc ct_insert_relay {inst} {
    set output [ct_output $inst]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew] && $slew > $::ct_routed_transition} { lappend slew_pins $iterm }
    }
    if {![info exists slew_pins]} { return "" }
    lassign [ct_point $output] dx dy
    set paths [lmap iterm $slew_pins { ct_path_length $dx $dy {*}[ct_point $iterm] }]
    set half [expr {[tcl::mathfunc::max {*}$paths] / 2.0}]
    set far {}
    foreach iterm $slew_pins path $paths {
        if {$path >= $half} { lappend far $iterm }
    }
    set slew_pins $far
    set name "[$inst getName]_relay"
    for {set index 2} {[$::ct_block findInst $name] ne "NULL"} {incr index} {
        set name "[$inst getName]_relay_$index"
    }
    set cell [ct_new_cell $::ct_relay_cell $name {*}[ct_relay_point [list $dx $dy] [lmap iterm $slew_pins { ct_point $iterm }]]]
    set relay_net [ct_new_net ${name}_net]
    [ct_input $cell] connect [$output getNet]
    [ct_output $cell] connect $relay_net
    foreach iterm $slew_pins {
        set load [[$iterm getInst] getName]
        unset_dont_touch [get_cells $load]
        $iterm disconnect
        $iterm connect $relay_net
        set_dont_touch [get_cells $load]
    }
    set_dont_touch [get_cells $name]
    return $cell
}

proc ct_repair_transition {} {
    ct_init
    set changed {}
    set faster 0
    set relays 0
    set stuck {}
    foreach item [ct_slow_clock_nets] {
        lassign $item inst worst
        if {$inst eq ""} { lappend stuck "port net [format %.3f $worst] ns"; continue }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set chain [ct_chain $master]
        set index [lsearch $chain $master]
        set kept $master
        unset_dont_touch [get_cells $name]
        while {$index > 0 && $worst > $::ct_routed_transition} {
            incr index -1
            replace_cell $name [lindex $chain $index]
            set slew [ct_net_slew $inst]
            if {$slew >= $worst} break
            set kept [lindex $chain $index]
            set worst $slew
        }
        replace_cell $name $kept
        set_dont_touch [get_cells $name]
        if {$kept ne $master} {
            lappend changed $inst
            incr faster
            note [format "  transition: %s %s to %s, worst pin %.3f ns" $name $master $kept $worst]
        }
        if {$worst > $::ct_routed_transition && $index == 0 && [regexp {^clk_(head|root|hub)_[0-9]+$} $name]} {
            set relay [ct_insert_relay $inst]
            if {$relay ne ""} {
                lappend changed $relay
                incr relays
                lassign [ct_point [ct_input $relay]] rx ry
                note [format "  transition: %s gets relay %s at (%.0f, %.0f), worst pin was %.3f ns" $name [$relay getName] $rx $ry $worst]
                continue
            }
        }
        if {$worst > $::ct_routed_transition} { lappend stuck [format "%s %s %.3f ns" $name $kept $worst] }
    }
    note [format "  transition repair: %d cells made faster, %d relays, %d nets left over %.2f ns" \
        $faster $relays [llength $stuck] $::ct_routed_transition]
    foreach line $stuck { note "    still over: $line" }
    return $changed
}

#------------------------------------------------------------------------------
# Clock-pin edge at the typical corner
#------------------------------------------------------------------------------
# The specification, section Constraints, gives the clock edge at a register's
# clock pin at the typical corner (150 ps), which the slow corner's clock-net
# transition above does not bound: on the layout of run R144 a gate copy
# stepped down to sdlclkp_2 gave four registers 0.265 ns at the slow corner,
# under ct_routed_transition, and 151.5 ps at the typical one in sign-off
# (R145), 156.1 ps on the flow's nominal extraction, which reads about 3%
# above sign-off's there; 145 ps on it keeps sign-off near 141 ps. The ECO
# stage times the typical corner too, on the kit's nominal rules, and a leaf
# whose net has a load pin over ct_typical_sink_slew is made one step faster
# along its chain while that lowers its worst pin there.
# ct_slow_sink_leaves counts the leaves; ct_repair_sink_edge returns the
# cells it changed.
set ct_typical_sink_slew 0.145

# Transition of a pin at the typical corner, the worse of rise and fall
proc ct_typical_slew {pin_name} {
    sta::redirect_string_begin
    report_slews -digits 4 -corner $::typical_corner [get_pins $pin_name]
    set text [sta::redirect_string_end]
    set number {([0-9]+\.[0-9]+)}
    if {![regexp " \\^ $number:$number v $number:$number" $text -> - rise - fall]} {
        error "clock tree: no typical-corner transition read for $pin_name: [string trim $text]"
    }
    return [expr {max($rise, $fall)}]
}

# Worst typical-corner transition at the load pins of the net a cell drives
proc ct_typical_net_slew {inst} {
    set worst 0.0
    foreach iterm [[[ct_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [ct_typical_slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
    }
    return $worst
}

# Leaves with a load pin over ct_typical_sink_slew: a list of {leaf worst}
# pairs, the leaf a database instance
proc ct_slow_sink_leaves {} {
    set found {}
    foreach net [dict get [clock_networks] leaf] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        set worst [ct_typical_net_slew $driver]
        if {$worst > $::ct_typical_sink_slew} { lappend found [list $driver $worst] }
    }
    return $found
}

proc ct_repair_sink_edge {} {
    ct_init
    set changed {}
    set stuck {}
    foreach item [ct_slow_sink_leaves] {
        lassign $item inst worst
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set chain [ct_chain $master]
        set index [lsearch $chain $master]
        set kept $master
        set before $worst
        unset_dont_touch [get_cells $name]
        while {$index > 0 && $worst > $::ct_typical_sink_slew} {
            incr index -1
            replace_cell $name [lindex $chain $index]
            set slew [ct_typical_net_slew $inst]
            if {$slew >= $worst} break
            set kept [lindex $chain $index]
            set worst $slew
        }
        replace_cell $name $kept
        set_dont_touch [get_cells $name]
        if {$kept ne $master} {
            lappend changed $inst
            note [format "  clock-pin edge: %s %s to %s, worst pin %.4f to %.4f ns at %s" \
                $name $master $kept $before $worst $::typical_corner]
        }
        if {$worst > $::ct_typical_sink_slew} { lappend stuck [format "%s %s %.4f ns" $name $kept $worst] }
    }
    note [format "  clock-pin edge repair: %d leaves made faster, %d left over %.3f ns at %s" \
        [llength $changed] [llength $stuck] $::ct_typical_sink_slew $::typical_corner]
    foreach line $stuck { note "    still over: $line" }
    return $changed
}

#------------------------------------------------------------------------------
# Setup by the capturing leaf
#------------------------------------------------------------------------------
# Where a register path misses setup at the slow corner on the routed
# database, the leaf that clocks the capturing register is made slower along
# its chain, one step at a time, while that raises the endpoint's slack,
# keeps the leaf's output edge within ct_routed_leaf_slew (and
# ct_typical_sink_slew at the typical corner) and its sinks
# within the latest arrival of the tree (so that neither insertion delay nor
# skew grows), and leaves no hold miss at either corner. Where that leaves
# the miss, the leaf gets a delay cell in front, the fastest of
# ct_delay_cells that mends it within the same bounds: in run R40 a gate
# copy made an sdlclkp_1 gave its registers a 178.5 ps clock edge at the
# typical corner, over the 150 ps of the specification.
# ct_repair_setup_by_leaf returns the cells it changed.
set ct_setup_paths 20

# Sinks of a leaf: {pin_name ...}
proc ct_leaf_sinks {leaf} {
    set sinks {}
    foreach iterm [[[ct_output $leaf] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return $sinks
}

proc ct_worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack_scene $scene min }]
}

proc ct_repair_setup_by_leaf {} {
    ct_init
    set changed {}
    lassign [ct_spread [ct_sink_arrivals]] - latest
    set hold_floor [expr {min([ct_worst_hold], 0.0)}]
    set seen [dict create]
    foreach end [find_timing_paths -path_delay max -scene $::slow_corner -slack_max 0 \
                     -group_path_count $::ct_setup_paths -endpoint_path_count 1] {
        set pin_name [get_full_name [get_property $end endpoint]]
        set inst [$::ct_block findInst [file dirname $pin_name]]
        if {$inst eq "NULL"} continue
        set leaf ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "CLOCK"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { set leaf [$other getInst] }
            }
        }
        if {$leaf eq "" || [ct_level_of $leaf] ne "leaf" || [dict exists $seen [$leaf getName]]} continue
        dict set seen [$leaf getName] 1
        set name [$leaf getName]
        set master [[$leaf getMaster] getName]
        set chain [ct_chain $master]
        set index [lsearch $chain $master]
        set sinks [ct_leaf_sinks $leaf]
        set slack [get_property [get_pins $pin_name] slack_max]
        set kept $master
        unset_dont_touch [get_cells $name]
        while {$index < [llength $chain] - 1 && $slack < 0} {
            incr index
            replace_cell $name [lindex $chain $index]
            set trial [get_property [get_pins $pin_name] slack_max]
            set high [tcl::mathfunc::max {*}[lmap sink $sinks { ct_arrival $sink }]]
            if {$trial <= $slack || $high > $latest || [ct_net_slew $leaf] > $::ct_routed_leaf_slew
                || [ct_typical_net_slew $leaf] > $::ct_typical_sink_slew || [ct_worst_hold] < $hold_floor} break
            set kept [lindex $chain $index]
            set slack $trial
        }
        replace_cell $name $kept
        if {$kept ne $master} {
            lappend changed $leaf
            note [format "  setup by leaf: %s %s to %s, %s slack %.3f ns" $name $master $kept $pin_name $slack]
        }
        if {$slack < 0} {
            set cell [ct_insert_delay $leaf]
            set delay_name [$cell getName]
            set mended ""
            foreach delay_master $::ct_delay_cells {
                replace_cell $delay_name $delay_master
                set trial [get_property [get_pins $pin_name] slack_max]
                set high [tcl::mathfunc::max {*}[lmap sink $sinks { ct_arrival $sink }]]
                if {$high > $latest || [ct_net_slew $cell] > $::ct_delay_slew || [ct_worst_hold] < $hold_floor} break
                if {$trial >= 0} { set mended $delay_master; set slack $trial; break }
            }
            if {$mended ne ""} {
                replace_cell $delay_name $mended
                set_dont_touch [get_cells $delay_name]
                lappend changed $cell
                note [format "  setup by leaf: %s gets delay cell %s, %s slack %.3f ns" $name $mended $pin_name $slack]
            } else {
                ct_remove_delay $leaf $cell
            }
        }
        set_dont_touch [get_cells $name]
    }
    note "  setup by leaf: [llength $changed] leaves made slower or delayed"
    return $changed
}
