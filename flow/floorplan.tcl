#==============================================================================
# floorplan.tcl : outline, SRAM placement, keep-outs, taps and pins
#==============================================================================

source flow/settings.tcl

#------------------------------------------------------------------------------
# Libraries and netlist
#------------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_verilog $netlist
link_design $design

#------------------------------------------------------------------------------
# Outline, rows and tracks
#------------------------------------------------------------------------------
set site_width  0.46
set row_height  2.72
set core_left   $core_margin_left
set core_bottom $core_margin_bottom
set core_right  [expr {$core_left + floor(($die_width - $core_left - $core_margin_right) / $site_width) * $site_width}]
set core_top    [expr {$core_bottom + floor(($die_height - $core_bottom - $core_margin_top) / $row_height) * $row_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

#------------------------------------------------------------------------------
# SRAM placement
#------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SRAMs by the name of their table_memory wrapper
set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^(u_[a-z_0-9]+)[./](.*[./])?u_sram$} [$inst getName] -> unit]} {
        dict set srams $unit $inst
    }
}
foreach {unit orient} $macro_orient {
    if {![dict exists $srams $unit]} { error "floorplan: no SRAM instance under $unit" }
}
if {[dict size $srams] != [llength $macro_orient] / 2} {
    error "floorplan: found [dict size $srams] SRAMs, expected [expr {[llength $macro_orient] / 2}]"
}

proc sram_size {unit} {
    set master [[dict get $::srams $unit] getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Top edge on the SRAM routing grid: at or below y, at or above it, or nearest
proc sram_top_edge {y direction} {
    set steps [expr {($y - $::sram_grid_offset) / $::sram_grid_pitch}]
    switch $direction {
        down    { set steps [expr {floor($steps + 1e-9)}] }
        up      { set steps [expr {ceil($steps - 1e-9)}] }
        nearest { set steps [expr {round($steps)}] }
    }
    expr {round(($steps * $::sram_grid_pitch + $::sram_grid_offset) * 1000) / 1000.0}
}

lassign [sram_size u_bulk_even] wide_width wide_height
lassign [sram_size u_area_0]    narrow_width narrow_height

# Top row: bulk modulus, band N above it
set top_row_top      [sram_top_edge [expr {$core_top - $band_north}] down]
set top_row_bottom   [expr {$top_row_top - $wide_height}]

# Second row: density, band P above it
set second_row_top    [sram_top_edge [expr {$top_row_bottom - $band_p}] down]
set second_row_bottom [expr {$second_row_top - $wide_height}]

# South-west column and cam, band S under them
set area_1_top    [sram_top_edge [expr {$core_bottom + $band_south + $narrow_height}] nearest]
set area_1_bottom [expr {$area_1_top - $narrow_height}]
set area_0_top    [sram_top_edge [expr {$area_1_top + $band_area + $narrow_height}] up]
set area_0_bottom [expr {$area_0_top - $narrow_height}]

set macro_origin [dict create \
    u_bulk_even    [list $core_left                            $top_row_bottom] \
    u_bulk_odd     [list [expr {$core_left + $wide_width + $channel_centre}] $top_row_bottom] \
    u_density_even [list $core_left                            $second_row_bottom] \
    u_density_odd  [list [expr {$core_left + $wide_width + $channel_centre}] $second_row_bottom] \
    u_area_0       [list $core_left                            $area_0_bottom] \
    u_area_1       [list $core_left                            $area_1_bottom] \
    u_cam          [list $cam_left                             $area_1_bottom]]

set orient_name {N R0 FN MY}
foreach {unit orient} $macro_orient {
    set inst [dict get $srams $unit]
    place_macro -macro_name [$inst getName] -location [dict get $macro_origin $unit] \
        -orientation [dict get $orient_name $orient] -exact
    $inst setPlacementStatus FIRM
}

# Every SRAM with its halo inside the core rows or flush with the core, no overlap
set core_box [list [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
                   [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
set halo [expr {round($macro_halo * $dbu)}]
set placed {}
foreach unit [dict keys $srams] {
    set box [[dict get $srams $unit] getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $outline x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { error "floorplan: $unit leaves the core" }
    foreach {other other_box} $placed {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$x0 - $halo < $ox1 + $halo && $ox0 - $halo < $x1 + $halo &&
            $y0 - $halo < $oy1 + $halo && $oy0 - $halo < $y1 + $halo} {
            error "floorplan: $unit and $other overlap with their halos"
        }
    }
    lappend placed $unit $outline
    puts [format "sram %-15s %-3s x %8.2f .. %8.2f  y %8.2f .. %8.2f" $unit [dict get $macro_orient $unit] \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

#------------------------------------------------------------------------------
# Channel keep-outs
#------------------------------------------------------------------------------
# Spans in y of a macro's signal pins that face the channel at x_face; pins
# more than two strip margins apart start a new span
proc facing_pin_spans {inst x_face} {
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {abs([$box xMin] - $x_face) > $::dbu && abs([$box xMax] - $x_face) > $::dbu} continue
        lappend edges [list [$box yMin] [$box yMax]]
    }
    set spans {}
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge low high
        if {[llength $spans] && $low - [lindex $spans end 1] < 2 * $::driver_strip_margin * $::dbu} {
            lset spans end 1 [expr {max($high, [lindex $spans end 1])}]
        } else {
            lappend spans [list $low $high]
        }
    }
    lmap span $spans {
        lassign $span low high
        list [expr {$low - round($::driver_strip_margin * $::dbu)}] [expr {$high + round($::driver_strip_margin * $::dbu)}]
    }
}

proc in_spans {y spans} {
    foreach span $spans {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} { return 1 }
    }
    return 0
}

# Hard keep-out over the channel between two macros side by side, less a
# driver strip beside the halo along each span of facing pins
proc channel_keepout {west_unit east_unit} {
    set west_inst [dict get $::srams $west_unit]
    set east_inst [dict get $::srams $east_unit]
    set x0 [[$west_inst getBBox] xMax]
    set x1 [[$east_inst getBBox] xMin]
    set y0 [expr {max([[$west_inst getBBox] yMin], [[$east_inst getBBox] yMin])}]
    set y1 [expr {min([[$west_inst getBBox] yMax], [[$east_inst getBBox] yMax])}]
    set strip [expr {round(($::macro_halo + $::driver_strip_width) * $::dbu)}]

    set west_spans [facing_pin_spans $west_inst $x0]
    set east_spans [facing_pin_spans $east_inst $x1]
    set cuts [list $y0 $y1]
    foreach span [concat $west_spans $east_spans] {
        foreach y $span { lappend cuts [expr {min(max($y, $y0), $y1)}] }
    }
    set cuts [lsort -integer -unique $cuts]

    set area 0.0
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set middle [expr {($low + $high) / 2}]
        set left  [expr {[in_spans $middle $west_spans] ? $x0 + $strip : $x0}]
        set right [expr {[in_spans $middle $east_spans] ? $x1 - $strip : $x1}]
        if {$right <= $left} continue
        odb::dbBlockage_create $::block $left $low $right $high
        set area [expr {$area + ($right - $left) * double($high - $low) / $::dbu / $::dbu}]
    }
    puts [format "keep-out %-15s %-15s %10.0f um2" $west_unit $east_unit $area]
}

channel_keepout u_bulk_even    u_bulk_odd
channel_keepout u_density_even u_density_odd
channel_keepout u_area_1       u_cam

# Routing corridor along the south edge, under the south row of macros: the
# rows there would only take logic whose wires then crowd the band, so they
# keep just the halo and a driver strip under each macro.
proc south_corridor {units} {
    set boxes [lmap unit $units { [dict get $::srams $unit] getBBox }]
    set strip  [expr {round(($::macro_halo + $::driver_strip_width) * $::dbu)}]
    set left   [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set right  [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set top    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $strip}]
    set bottom [lindex $::core_box 1]
    if {$top <= $bottom} return
    odb::dbBlockage_create $::block $left $bottom $right $top
    puts [format "keep-out %-31s %10.0f um2" "south corridor" \
        [expr {($right - $left) * double($top - $bottom) / $::dbu / $::dbu}]]
}

south_corridor {u_area_1 u_cam}

# Routing corridor along the middle of band P, over the width of both rows:
# the band's wires run east and west to the channel mouth, while its logic
# stays in the strips beside the bulk and the density pin edges.
proc band_corridor {upper_units lower_units height} {
    set upper [lmap unit $upper_units { [dict get $::srams $unit] getBBox }]
    set lower [lmap unit $lower_units { [dict get $::srams $unit] getBBox }]
    set left   [tcl::mathfunc::min {*}[lmap box [concat $upper $lower] { $box xMin }]]
    set right  [tcl::mathfunc::max {*}[lmap box [concat $upper $lower] { $box xMax }]]
    set bottom [tcl::mathfunc::max {*}[lmap box $lower { $box yMax }]]
    set top    [tcl::mathfunc::min {*}[lmap box $upper { $box yMin }]]
    set middle [expr {($bottom + $top) / 2}]
    set half   [expr {round($height * $::dbu / 2)}]
    odb::dbBlockage_create $::block $left [expr {$middle - $half}] $right [expr {$middle + $half}]
    puts [format "keep-out %-31s %10.0f um2" "band P corridor" \
        [expr {($right - $left) * 2.0 * $half / $::dbu / $::dbu}]]
}

band_corridor {u_bulk_even u_bulk_odd} {u_density_even u_density_odd} $band_p_corridor

# Rows under the keep-outs go too, so that taps are not left stranded there
set keepouts [lmap keepout [$block getBlockages] { $keepout getBBox }]
foreach row [$block getRows] {
    set box [$row getBBox]
    set gaps {}
    foreach keepout $keepouts {
        if {[$keepout yMin] >= [$box yMax] || [$keepout yMax] <= [$box yMin]} continue
        if {[$keepout xMin] >= [$box xMax] || [$keepout xMax] <= [$box xMin]} continue
        lappend gaps [list [$keepout xMin] [$keepout xMax]]
    }
    if {![llength $gaps]} continue

    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end     [$box xMax]
    odb::dbRow_destroy $row

    set start $origin_x
    set piece 0
    foreach gap [concat [lsort -integer -index 0 $gaps] [list [list $end $end]]] {
        set sites [expr {([lindex $gap 0] - $start) / $spacing}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_[incr piece] $site $start $origin_y $orient HORIZONTAL $sites $spacing
        }
        set start [expr {max($start, $origin_x + (([lindex $gap 1] - $origin_x + $spacing - 1) / $spacing) * $spacing)}]
    }
}

#------------------------------------------------------------------------------
# Halos and taps
#------------------------------------------------------------------------------
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

#------------------------------------------------------------------------------
# Area budget
#------------------------------------------------------------------------------
# Flip-flops count at the size of their scan twins, which replace them next
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> kind]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$kind]
        if {$twin ne "NULL"} { set master $twin }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Macros with their halos within the core, and each keep-out less the halos
# that it overlaps (halos never overlap each other: every channel is wider
# than two halos)
proc box_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}
set core_um [list $core_left $core_bottom $core_right $core_top]
set halo_boxes {}
set halo_area 0.0
foreach {unit inst} $srams {
    set box [$inst getBBox]
    set halo_box [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                       [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    lappend halo_boxes $halo_box
    set halo_area [expr {$halo_area + [box_overlap $halo_box $core_um]}]
}
set keepout_net 0.0
foreach keepout [$block getBlockages] {
    set box [$keepout getBBox]
    set keepout_box [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set area [box_overlap $keepout_box $core_um]
    foreach halo_box $halo_boxes { set area [expr {$area - [box_overlap $keepout_box $halo_box]}] }
    set keepout_net [expr {$keepout_net + $area}]
}
puts [format "area die        %12.0f um2  %.2f x %.2f um" [expr {$die_width * $die_height}] $die_width $die_height]
puts [format "area core       %12.0f um2" $core_area]
puts [format "area margins    %12.0f um2  outside the core" [expr {$die_width * $die_height - $core_area}]]
puts [format "area srams      %12.0f um2  with their halos, within the core" $halo_area]
puts [format "area keep-outs  %12.0f um2  less the halos they overlap" $keepout_net]
puts [format "area row edges  %12.0f um2  lost at macro and keep-out edges" [expr {$core_area - $halo_area - $keepout_net - $row_area}]]
puts [format "area free rows  %12.0f um2" $row_area]
puts [format "area cells      %12.0f um2  scan flip-flops included, taps excluded" $cell_area]
puts [format "utilization     %12.1f %%   of the free rows, target %.0f %%" [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * $utilization_target}]]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
source flow/pin_order.tcl

#------------------------------------------------------------------------------
# Save
#------------------------------------------------------------------------------
write_db  $pd_dir/1_floorplan.odb
write_def $pd_dir/1_floorplan.def
