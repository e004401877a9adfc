#==============================================================================
# trunk_width.tcl : trunk rule on routed wire: width, reroute, landing
#==============================================================================
# The router writes pieces of a rule net's wire at the default width (taper)
# near pins and where it could not keep the rule's spacing, and keeps no
# request to stop (tools/README.rst, section Router behaviour met on this block). On the routed
# database each such piece on a trunk layer is given the rule again, one
# segment at a time, and the router's own rule check then judges the result:
# a widened segment that touches any violation goes back to the default
# width, round by round, until the check reports none. A segment is widened
# only where it lies between two points of one path on one layer; pieces
# that end on a via stay as they are.
#
# Sourced by the detail route and ECO stages, after stage_tools.tcl.

# All opcodes of a wire, each as a list: the opcode, the old junction id
# where the opcode has one, and its operands
proc tw_decode {wire} {
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                lappend ops [list PATH {} [$decoder getLayer] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                lappend ops [list JUNCTION {} [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_SHORT {
                lappend ops [list SHORT {} [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_VWIRE {
                lappend ops [list VWIRE {} [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_RULE {
                lappend ops [list RULE {} [$decoder getRule]]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend ops [list POINT [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1] [$decoder getLayer]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2] [$decoder getLayer]]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]]
            } \
            $::odb::dbWireDecoder_RECT {
                lappend ops [list RECT {} {*}[$decoder getRect]]
            } \
            $::odb::dbWireDecoder_ITERM {
                lappend ops [list ITERM {} [$decoder getITerm]]
            } \
            $::odb::dbWireDecoder_BTERM {
                lappend ops [list BTERM {} [$decoder getBTerm]]
            } \
            default {
                error "trunk width: unknown wire opcode $opcode"
            }
    }
    return $ops
}

# Narrow segments of a decoded wire on the given layers: a list of
# {index x0 y0 x1 y1 layer}, where index is that of the segment's end point
# in the opcode list and the segment runs from the point just before it,
# both points of one path with no rule.
proc tw_narrow_segments {ops layers} {
    set found {}
    set has_rule 0
    set previous {}
    set index 0
    foreach op $ops {
        switch -- [lindex $op 0] {
            PATH - JUNCTION - SHORT - VWIRE { set has_rule 0; set previous {} }
            RULE { set has_rule 1 }
            POINT - POINT_EXT {
                lassign [lrange $op 2 3] x y
                set layer [[lindex $op end] getName]
                if {[llength $previous] && !$has_rule && $layer in $layers} {
                    lassign $previous px py
                    if {$px != $x || $py != $y} { lappend found [list $index $px $py $x $y $layer] }
                }
                set previous [list $x $y]
            }
            VIA - TECH_VIA { set previous {} }
        }
        incr index
    }
    return $found
}

# Encodes the wire again from its opcodes; each point whose index is in
# widened ends a segment that gets the net's rule on its layer, in a path
# of its own that starts at the point before it and ends there.
proc tw_encode {net ops widened} {
    set wire    [$net getWire]
    set ndr     [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set wide [dict create]
    foreach index $widened { dict set wide $index 1 }
    set path_type {}
    set path_rule {}
    set previous_id {}
    set back_at -1
    set pending {}
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set op [lindex $ops $index]
        set next [lindex $ops [expr {$index + 1}]]
        set rule [expr {[lindex $next 0] eq "RULE" ? [lindex $next 2] : ""}]
        # After a widened segment the path goes on from its end point
        # without the rule, unless it ends there
        if {$pending ne ""} {
            if {[lindex $op 0] ni {PATH JUNCTION SHORT VWIRE}} { $encoder newPath $pending $path_type }
            set pending {}
        }
        switch -- [lindex $op 0] {
            PATH {
                lassign $op - - layer type
                # A path whose first segment is widened starts at the rule
                set first [tw_first_segment $ops $index]
                if {$rule eq "" && $first ne "" && [dict exists $wide $first]} {
                    set rule [$ndr getLayerRule $layer]
                    set back_at $first
                }
                if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
                set path_type $type; set path_rule $rule; set previous_id {}
            }
            JUNCTION {
                lassign $op - - old layer type
                set id [dict get $ids $old]
                if {$rule ne ""} { $encoder newPath $id $type $rule } else { $encoder newPath $id $type }
                set path_type $type; set path_rule $rule; set previous_id {}
            }
            SHORT {
                lassign $op - - old layer type
                set id [dict get $ids $old]
                if {$rule ne ""} { $encoder newPathShort $id $layer $type $rule } else { $encoder newPathShort $id $layer $type }
                set path_type $type; set path_rule $rule; set previous_id {}
            }
            VWIRE {
                lassign $op - - old layer type
                set id [dict get $ids $old]
                if {$rule ne ""} { $encoder newPathVirtualWire $id $layer $type $rule } else { $encoder newPathVirtualWire $id $layer $type }
                set path_type $type; set path_rule $rule; set previous_id {}
            }
            RULE { }
            POINT - POINT_EXT {
                set old [lindex $op 1]
                set layer [lindex $op end]
                if {$index == $back_at} {
                    # End of a widened first segment: the path goes on
                    # from here without the rule, as before
                    set id [tw_add_point $encoder $op]
                    set pending $id
                    set back_at -1
                } elseif {[dict exists $wide $index] && $previous_id ne ""} {
                    # The segment from the previous point to this one, in a
                    # path of its own at the rule's width; the path that
                    # follows goes on from this point as before.
                    set layer_rule [$ndr getLayerRule $layer]
                    $encoder newPath $previous_id $path_type $layer_rule
                    set id [tw_add_point $encoder $op]
                    set pending $id
                } else {
                    set id [tw_add_point $encoder $op]
                }
                dict set ids $old $id
                set previous_id $id
            }
            VIA {
                set id [$encoder addVia [lindex $op 2]]
                dict set ids [lindex $op 1] $id
                set previous_id {}
            }
            TECH_VIA {
                set id [$encoder addTechVia [lindex $op 2]]
                dict set ids [lindex $op 1] $id
                set previous_id {}
            }
            RECT {
                lassign [lrange $op 2 5] x0 y0 x1 y1
                $encoder addRect $x0 $y0 $x1 $y1
            }
            ITERM { $encoder addITerm [lindex $op 2] }
            BTERM { $encoder addBTerm [lindex $op 2] }
        }
    }
    $encoder end
}

# Index of the second point of the path that starts at index, which ends
# its first segment; empty where a via or another path comes first
proc tw_first_segment {ops start} {
    set points 0
    for {set index [expr {$start + 1}]} {$index < [llength $ops]} {incr index} {
        switch -- [lindex $ops $index 0] {
            RULE { }
            POINT - POINT_EXT { if {[incr points] == 2} { return $index } }
            default { return "" }
        }
    }
    return ""
}

proc tw_add_point {encoder op} {
    if {[lindex $op 0] eq "POINT_EXT"} {
        lassign [lrange $op 2 4] x y ext
        return [$encoder addPoint $x $y $ext]
    }
    lassign [lrange $op 2 3] x y
    return [$encoder addPoint $x $y]
}

# Violations of the router's rule check: a list of {layer x0 y0 x1 y1 nets}
# in database units
proc tw_violations {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend found [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] $nets]
        } elseif {[regexp {^violation type} $line]} {
            set nets {}
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|cell|ref)} $line]} {
            close $file
            error "trunk width: unread line in $report: $line"
        }
    }
    close $file
    return $found
}

# Widens the narrow trunk-layer segments of the given nets where the router's
# rule check allows it. Returns {segments widened, nets with a widened
# segment, segments left narrow}.
proc widen_trunk_wires {nets layers report {rounds 12}} {
    detailed_route -check_only -output_drc $report
    if {[count_violations $report] > 0} {
        note "trunk width: the routed database has rule violations already; nothing widened"
        return [list 0 0 0]
    }
    set reach [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set ops [dict create]
    set segments [dict create]
    set widened [dict create]
    foreach net $nets {
        if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
        set name [$net getName]
        set decoded [tw_decode [$net getWire]]
        set found [tw_narrow_segments $decoded $layers]
        if {![llength $found]} continue
        dict set ops $name $decoded
        dict set segments $name $found
        dict set widened $name [lmap segment $found { lindex $segment 0 }]
    }
    set candidates [tcl::mathop::+ 0 {*}[lmap {name found} $segments { llength $found }]]
    set changed [dict keys $widened]
    for {set round 1} {$round <= $rounds} {incr round} {
        foreach name $changed {
            tw_encode [[ord::get_db_block] findNet $name] [dict get $ops $name] [dict get $widened $name]
        }
        detailed_route -check_only -output_drc $report
        set violations [tw_violations $report]
        note [format "  trunk width round %2d: %4d segments widened, %3d rule violations" $round \
            [tcl::mathop::+ 0 {*}[lmap {name kept} $widened { llength $kept }]] [llength $violations]]
        if {![llength $violations]} break
        # Each violation takes back the segments of this round's widened set
        # that lie near it, of the trunk nets that it names, or all of a
        # named net's where none is near
        set changed {}
        set back [dict create]
        # The check's report escapes the brackets of a name (g_pipe\[0\]...),
        # the database's names may not: both are compared without escapes
        set key_of [dict create]
        foreach key [dict keys $widened] { dict set key_of [string map {\\ {}} $key] $key }
        foreach violation $violations {
            lassign $violation layer x0 y0 x1 y1 names
            foreach reported $names {
                set plain [string map {\\ {}} $reported]
                if {![dict exists $key_of $plain]} continue
                set name [dict get $key_of $plain]
                set near {}
                foreach segment [dict get $segments $name] {
                    lassign $segment index sx0 sy0 sx1 sy1 slayer
                    if {$index ni [dict get $widened $name]} continue
                    if {$slayer eq $layer
                        && min($sx0, $sx1) - $reach <= $x1 && max($sx0, $sx1) + $reach >= $x0
                        && min($sy0, $sy1) - $reach <= $y1 && max($sy0, $sy1) + $reach >= $y0} {
                        lappend near $index
                    }
                }
                if {![llength $near]} {
                    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
                    note [format "  trunk width: %s named by a violation on %s at (%.2f, %.2f) with no widened segment near; all taken back" \
                        $name $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
                    set near [dict get $widened $name]
                }
                dict lappend back $name {*}$near
                if {$name ni $changed} { lappend changed $name }
            }
        }
        dict for {name indices} $back {
            dict set widened $name [lmap index [dict get $widened $name] { if {$index in $indices} continue; set index }]
        }
        if {![llength $changed]} {
            error "trunk width: $report names no widened trunk net"
        }
    }
    if {[llength $violations]} {
        # Still not clean: every wire goes back to what the router wrote
        foreach name [dict keys $widened] {
            tw_encode [[ord::get_db_block] findNet $name] [dict get $ops $name] {}
        }
        note "trunk width: violations left after $rounds rounds; all wire back as routed"
        return [list 0 0 $candidates]
    }
    set count [tcl::mathop::+ 0 {*}[lmap {name kept} $widened { llength $kept }]]
    set net_count [llength [lmap {name kept} $widened { if {![llength $kept]} continue; set name }]]
    return [list $count $net_count [expr {$candidates - $count}]]
}

#------------------------------------------------------------------------------
# Trunk nets off the rule
#------------------------------------------------------------------------------
# The same measure as the project's clock check: wire off the trunk layers,
# or on them below the rule's width, counts unless both its ends lie within
# trunk_pin_reach of one of the net's pins, and so does a via with a layer
# off the trunk layers.
proc tw_pin_access {x0 y0 x1 y1 boxes reach} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set near 1
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            set dx [expr {$x < $bx0 ? $bx0 - $x : ($x > $bx1 ? $x - $bx1 : 0)}]
            set dy [expr {$y < $by0 ? $by0 - $y : ($y > $by1 ? $y - $by1 : 0)}]
            if {max($dx, $dy) > $reach} { set near 0; break }
        }
        if {$near} { return 1 }
    }
    return 0
}

proc tw_off_rule {net layers reach} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set previous {}
    set wide 0
    foreach op [tw_decode [$net getWire]] {
        switch -- [lindex $op 0] {
            PATH - JUNCTION - SHORT - VWIRE { set previous {}; set wide 0 }
            RULE { set wide 1 }
            POINT - POINT_EXT {
                lassign [lrange $op 2 3] x y
                set layer [[lindex $op end] getName]
                if {[llength $previous]} {
                    lassign $previous px py
                    if {($px != $x || $py != $y) && ($layer ni $layers || !$wide)
                        && ![tw_pin_access $px $py $x $y $boxes $reach]} { return 1 }
                }
                set previous [list $x $y]
            }
            VIA - TECH_VIA {
                set via [lindex $op 2]
                if {[llength $previous] &&
                    ([[$via getBottomLayer] getName] ni $layers || [[$via getTopLayer] getName] ni $layers)} {
                    lassign $previous x y
                    if {![tw_pin_access $x $y $x $y $boxes $reach]} { return 1 }
                }
            }
        }
    }
    return 0
}

proc trunk_nets_off_rule {nets layers} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($::trunk_pin_reach * $dbu)}]
    set found {}
    foreach net $nets {
        if {[$net getWire] ne "NULL" && [tw_off_rule $net $layers $reach]} { lappend found $net }
    }
    return $found
}

# The trunk nets off the rule routed again, one pass, with every other wire
# in place: the router then lands most of their via stacks within reach of
# the pins, where the first route of the whole design did not. Returns the
# count of trunk nets still off the rule.
proc reroute_trunk_nets {nets layers} {
    set names [lmap net $nets { $net getName }]
    global_route -start_incremental
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    assign_trunk_rule [clock_networks]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
        -droute_time_limit $::route_time_limit -output_drc $::report_dir/trunk_reroute_drc.rpt -verbose 1 \
        -first_nets $names
    return [llength [trunk_nets_off_rule $nets $layers]]
}

#------------------------------------------------------------------------------
# Via landing
#------------------------------------------------------------------------------
# The router often lands a trunk net's via stack on met3 a track or two
# beyond trunk_pin_reach of the pin that it serves: a met2 piece runs from
# the pin to a via up to met3 (V), and a met3 piece from there to a via up
# to met4 (W). The via at V is moved to a met3 track within reach, which
# shortens the met2 piece, in one of two forms: a met3 piece at the rule's
# width joins the new place to V, or the whole met3 piece moves to the new
# track and the met4 wire at W follows. The router's rule check judges each
# move as in the trunk width step. A move that touches a violation gives way
# to the next form or track, round by round, and the jog stays as routed
# where none is left.

# A decoded wire as shapes, each a list:
#   SEG layer type rule x0 y0 ext0 x1 y1 ext1
#   VIA x y via tech type
#   RECT layer type x y dx0 dy0 dx1 dy1
# where rule is the layer rule of the net's rule, or empty at the default
# width, and an ext is empty where the point has none
proc tl_shapes {ops} {
    set shapes {}
    set at [dict create]
    set layer ""
    set type ""
    set rule ""
    set previous {}
    foreach op $ops {
        switch -- [lindex $op 0] {
            PATH {
                lassign $op - - layer type
                set rule ""
                set previous {}
            }
            JUNCTION - SHORT - VWIRE {
                lassign $op - - junction layer type
                set rule ""
                set previous [dict get $at $junction]
            }
            RULE { set rule [lindex $op 2] }
            POINT - POINT_EXT {
                if {[lindex $op 0] eq "POINT_EXT"} {
                    lassign [lrange $op 2 4] x y ext
                } else {
                    lassign [lrange $op 2 3] x y
                    set ext ""
                }
                if {[lindex $op 1] ne ""} { dict set at [lindex $op 1] [list $x $y $ext] }
                if {[llength $previous]} {
                    lassign $previous px py pext
                    if {$px != $x || $py != $y} {
                        lappend shapes [list SEG [$layer getName] $type $rule $px $py $pext $x $y $ext]
                    }
                }
                set previous [list $x $y $ext]
            }
            VIA - TECH_VIA {
                set via [lindex $op 2]
                lassign $previous x y
                lappend shapes [list VIA $x $y $via [expr {[lindex $op 0] eq "TECH_VIA"}] $type]
                if {[lindex $op 1] ne ""} { dict set at [lindex $op 1] $previous }
                set bottom [$via getBottomLayer]
                set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
                set rule ""
            }
            RECT {
                lassign $previous x y
                lappend shapes [list RECT [$layer getName] $type $x $y {*}[lrange $op 2 5]]
            }
        }
    }
    return $shapes
}

# Writes a net's wire anew from shapes, each in a path of its own, as a
# wire read from DEF stands
proc tl_encode {net shapes} {
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach shape $shapes {
        switch -- [lindex $shape 0] {
            SEG {
                lassign $shape - layer type rule x0 y0 ext0 x1 y1 ext1
                set layer [$tech findLayer $layer]
                if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
                if {$ext0 ne ""} { $encoder addPoint $x0 $y0 $ext0 } else { $encoder addPoint $x0 $y0 }
                if {$ext1 ne ""} { $encoder addPoint $x1 $y1 $ext1 } else { $encoder addPoint $x1 $y1 }
            }
            VIA {
                lassign $shape - x y via tech_via type
                $encoder newPath [$via getBottomLayer] $type
                $encoder addPoint $x $y
                if {$tech_via} { $encoder addTechVia $via } else { $encoder addVia $via }
            }
            RECT {
                lassign $shape - layer type x y dx0 dy0 dx1 dy1
                $encoder newPath [$tech findLayer $layer] $type
                $encoder addPoint $x $y
                $encoder addRect $dx0 $dy0 $dx1 $dy1
            }
        }
    }
    $encoder end
}

proc tl_via_layers {shape} {
    set via [lindex $shape 3]
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Shapes of a layer with an end at a point, by index
proc tl_ends_at {shapes layer x y} {
    set found {}
    set index 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "SEG" && [lindex $shape 1] eq $layer} {
            lassign $shape - - - - x0 y0 - x1 y1
            if {($x0 == $x && $y0 == $y) || ($x1 == $x && $y1 == $y)} { lappend found $index }
        }
        incr index
    }
    return $found
}

proc tl_via_at {shapes x y layers} {
    set index 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "VIA" && [lindex $shape 1] == $x && [lindex $shape 2] == $y
            && [tl_via_layers $shape] eq $layers} { return $index }
        incr index
    }
    return -1
}

# Other shapes of the net at a point, besides the given indices
proc tl_crowded {shapes x y skip} {
    set index 0
    foreach shape $shapes {
        if {$index ni $skip} {
            switch -- [lindex $shape 0] {
                SEG {
                    lassign $shape - - - - x0 y0 - x1 y1
                    if {($x0 == $x && $y0 == $y) || ($x1 == $x && $y1 == $y)} { return 1 }
                }
                VIA {
                    if {[lindex $shape 1] == $x && [lindex $shape 2] == $y} { return 1 }
                }
                RECT {
                    if {[lindex $shape 3] == $x && [lindex $shape 4] == $y} { return 1 }
                }
            }
        }
        incr index
    }
    return 0
}

# Jogs of a net's shapes that can move: each {v w tracks}, where v and w are
# {x y} of the vias at V and W and tracks the met3 tracks between V and the
# pin within reach, nearest V first
proc tl_jogs {net shapes reach track_ys} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set joint_rule [[$net getNonDefaultRule] getLayerRule [[[ord::get_db] getTech] findLayer met3]]
    set jogs {}
    foreach shape $shapes {
        if {[lindex $shape 0] ne "SEG" || [lindex $shape 1] ne "met2"} continue
        lassign $shape - - - - x0 y0 - x1 y1
        if {$x0 != $x1 || [tw_pin_access $x0 $y0 $x1 $y1 $boxes $reach]} continue
        foreach {vy ay} [list $y0 $y1 $y1 $y0] {
            set vx $x0
            set v_via [tl_via_at $shapes $vx $vy {met2 met3}]
            if {$v_via < 0} continue
            set met2 [tl_ends_at $shapes met2 $vx $vy]
            set met3 [tl_ends_at $shapes met3 $vx $vy]
            if {[llength $met2] != 1 || [llength $met3] < 1} continue
            if {[tl_crowded $shapes $vx $vy [list {*}$met2 {*}$met3 $v_via]]} continue
            # The whole piece can move only where V's met3 is one level piece
            # at the rule's width that ends on a via up to met4 at W, with
            # nothing but upright met4 there
            set movable 0
            set wx $vx
            set wy $vy
            lassign [lindex $shapes [lindex $met3 0]] - - - rule mx0 my0 - mx1 my1
            if {[llength $met3] == 1 && $my0 == $my1 && $rule ne ""} {
                lassign [expr {$mx0 == $vx ? [list $mx1 $my1] : [list $mx0 $my0]}] wx wy
                set w_via [tl_via_at $shapes $wx $wy {met3 met4}]
                set met4 [tl_ends_at $shapes met4 $wx $wy]
                set movable [expr {$w_via >= 0 && [llength $met4] > 0}]
                foreach index $met4 {
                    lassign [lindex $shapes $index] - - - - sx0 - - sx1
                    if {$sx0 != $sx1} { set movable 0 }
                }
                if {$movable && [tl_crowded $shapes $wx $wy [list {*}$met3 {*}$met4 $w_via]]} { set movable 0 }
            }
            set tracks {}
            foreach ty $track_ys {
                if {($ay - $ty) * ($ty - $vy) <= 0} continue
                if {[tw_pin_access $vx $ay $vx $ty $boxes $reach]} { lappend tracks $ty }
            }
            if {![llength $tracks]} continue
            set tracks [lsort -command [list tl_nearer $vy] $tracks]
            # Forms to try, one a round: the met3 joint at each track, and
            # the whole met3 piece moved where W stands free
            set forms {}
            foreach ty $tracks {
                lappend forms [list joint $ty]
                if {$movable} { lappend forms [list piece $ty] }
            }
            lappend jogs [list [list $vx $vy] [list $wx $wy] $forms $joint_rule]
        }
    }
    return $jogs
}

proc tl_nearer {origin a b} {
    expr {abs($a - $origin) - abs($b - $origin)}
}

proc tl_moved_point {x y from to} {
    if {[list $x $y] eq $from} { return $to }
    return [list $x $y]
}

# The shapes with one jog moved in the given form
proc tl_move {shapes jog form} {
    lassign $jog v w - joint_rule
    lassign $v vx vy
    lassign $w wx wy
    lassign $form kind ty
    set vnew [list $vx $ty]
    set wnew [list $wx $ty]
    set moved {}
    set joint {}
    foreach shape $shapes {
        switch -- [lindex $shape 0] {
            SEG {
                lassign $shape - layer type rule x0 y0 ext0 x1 y1 ext1
                if {$layer eq "met2"} {
                    lassign [tl_moved_point $x0 $y0 $v $vnew] x0 y0
                    lassign [tl_moved_point $x1 $y1 $v $vnew] x1 y1
                } elseif {$layer eq "met3" && $kind eq "piece"} {
                    lassign [tl_moved_point $x0 $y0 $v $vnew] x0 y0
                    lassign [tl_moved_point $x1 $y1 $v $vnew] x1 y1
                    lassign [tl_moved_point $x0 $y0 $w $wnew] x0 y0
                    lassign [tl_moved_point $x1 $y1 $w $wnew] x1 y1
                } elseif {$kind eq "joint" && $joint eq "" && $layer eq "met3" && ([list $x0 $y0] eq $v || [list $x1 $y1] eq $v)} {
                    set joint [list SEG met3 $type $joint_rule $vx $ty "" $vx $vy ""]
                } elseif {$layer eq "met4" && $kind eq "piece"} {
                    lassign [tl_moved_point $x0 $y0 $w $wnew] x0 y0
                    lassign [tl_moved_point $x1 $y1 $w $wnew] x1 y1
                }
                if {$x0 == $x1 && $y0 == $y1} continue
                lappend moved [list SEG $layer $type $rule $x0 $y0 $ext0 $x1 $y1 $ext1]
            }
            VIA {
                lassign $shape - x y via tech_via type
                set layers [tl_via_layers $shape]
                if {$layers eq {met2 met3}} { lassign [tl_moved_point $x $y $v $vnew] x y }
                if {$layers eq {met3 met4} && $kind eq "piece"} { lassign [tl_moved_point $x $y $w $wnew] x y }
                lappend moved [list VIA $x $y $via $tech_via $type]
            }
            default { lappend moved $shape }
        }
    }
    if {$joint ne ""} { lappend moved $joint }
    return $moved
}

# Met3 track positions of the core
proc tl_track_ys {} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[$block getTech] findLayer met3]]
    return [$grid getGridY]
}

# Moves the jogs of the given nets where the router's rule check allows it.
# Returns {jogs moved, nets off the rule before, after}.
proc land_trunk_vias {nets report {rounds 12}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::trunk_pin_reach * $dbu)}]
    detailed_route -check_only -output_drc $report
    if {[count_violations $report] > 0} {
        note "via landing: the routed database has rule violations already; nothing moved"
        return [list 0 0 0]
    }
    set track_ys [tl_track_ys]
    set off [trunk_nets_off_rule $nets $::clock_trunk_layers]
    set shapes [dict create]
    set jogs [dict create]
    set choice [dict create]
    foreach net $off {
        set decoded [tl_shapes [tw_decode [$net getWire]]]
        set found [tl_jogs $net $decoded $reach $track_ys]
        if {![llength $found]} continue
        set name [$net getName]
        dict set shapes $name $decoded
        dict set jogs $name $found
        dict set choice $name [lrepeat [llength $found] 0]
    }
    set changed [dict keys $jogs]
    set violations {}
    for {set round 1} {$round <= $rounds} {incr round} {
        foreach name $changed {
            set edited [dict get $shapes $name]
            foreach jog [dict get $jogs $name] pick [dict get $choice $name] {
                set forms [lindex $jog 2]
                if {$pick < [llength $forms]} { set edited [tl_move $edited $jog [lindex $forms $pick]] }
            }
            tl_encode [$block findNet $name] $edited
        }
        detailed_route -check_only -output_drc $report
        set violations [tw_violations $report]
        set moving 0
        dict for {name picks} $choice {
            foreach pick $picks jog [dict get $jogs $name] { if {$pick < [llength [lindex $jog 2]]} { incr moving } }
        }
        note [format "  via landing round %2d: %4d jogs moved, %3d rule violations" $round $moving [llength $violations]]
        if {![llength $violations]} break
        # A net that a violation names takes the next form at each moved jog
        # near the violation, or at all its jogs where none is near
        set changed {}
        set key_of [dict create]
        foreach key [dict keys $jogs] { dict set key_of [string map {\\ {}} $key] $key }
        foreach violation $violations {
            lassign $violation layer x0 y0 x1 y1 names
            foreach reported $names {
                set plain [string map {\\ {}} $reported]
                if {![dict exists $key_of $plain]} continue
                set name [dict get $key_of $plain]
                if {$name in $changed} continue
                set picks {}
                set near_any 0
                foreach jog [dict get $jogs $name] pick [dict get $choice $name] {
                    lassign $jog v w forms
                    set ys [list [lindex $v 1] [lindex $w 1] {*}[lmap form $forms { lindex $form 1 }]]
                    set xs [list [lindex $v 0] [lindex $w 0]]
                    set near [expr {[tcl::mathfunc::min {*}$xs] - $reach <= $x1 && [tcl::mathfunc::max {*}$xs] + $reach >= $x0
                                    && [tcl::mathfunc::min {*}$ys] - $reach <= $y1 && [tcl::mathfunc::max {*}$ys] + $reach >= $y0}]
                    if {$near && $pick < [llength $forms]} { incr pick; incr near_any }
                    lappend picks $pick
                }
                if {!$near_any} {
                    set picks [lmap jog [dict get $jogs $name] { llength [lindex $jog 2] }]
                }
                dict set choice $name $picks
                lappend changed $name
            }
        }
        if {![llength $changed]} {
            error "via landing: $report names no net with a moved jog"
        }
    }
    if {[llength $violations]} {
        foreach name [dict keys $shapes] { tl_encode [$block findNet $name] [dict get $shapes $name] }
        note "via landing: violations left after $rounds rounds; all wire back as routed"
        return [list 0 [llength $off] [llength $off]]
    }
    set left [llength [trunk_nets_off_rule $nets $::clock_trunk_layers]]
    return [list $moving [llength $off] $left]
}
