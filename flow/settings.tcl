#==============================================================================
# settings.tcl : layout settings by flow stage
#==============================================================================

#------------------------------------------------------------------------------
# Design, kit and run
#------------------------------------------------------------------------------
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design          hydraulic_engine
set pd_dir          [setting_from_env PD_DIR     build/pd]
set netlist         [setting_from_env PD_NETLIST build/synth/hydraulic_engine.v]
set sdc_file        [setting_from_env PD_SDC     constraints/func.sdc]
set report_dir      $pd_dir/reports
file mkdir $report_dir

set platform_dir    $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib        $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set rc_script       $platform_dir/setRC.tcl
# The platform's technology LEF gives no via resistance, and extraction then
# guesses it; the kit's nominal technology LEF gives it for each cut layer.
set kit_tech_lef    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Resistance of each cut layer (ohm per cut) from the kit's technology LEF,
# set on the database's technology before any extraction
proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    set file [open $::kit_tech_lef]
    set layer ""
    set found 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} { set layer "" }
        if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set db_layer [$tech findLayer $layer]
            if {$db_layer ne "NULL" && [$db_layer getType] eq "CUT"} {
                $db_layer setResistance $ohms
                incr found
            }
        }
    }
    close $file
    if {$found < 5} { error "cut resistances: $found cut layers found in $::kit_tech_lef, five expected" }
}

# Run-time copies of the SRAM views, made by flow.mk: the Liberty without the
# 0.04 ns pin transition that no cell meets, the LEF with gate antenna areas.
set sram_masters    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs       [lmap master $sram_masters { string cat $pd_dir/views/$master.lef }]
set sram_libs       [lmap master $sram_masters { string cat $pd_dir/views/$master.lib }]

set dont_use_cells  {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set site            unithd
set thread_count    [setting_from_env PD_THREADS 4]
set random_seed     8

set_thread_count $thread_count

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Outline, derived in the floorplan document from the measured cell area
set die_width             1676.0
set die_height            2514.0
set utilization_target    0.45

# Core margins (um). The west and east margins carry the shared port-0 write
# bus and hold no rows, so the macros beside them sit flush with the core.
set core_margin_left      20.24
set core_margin_right     13.3
set core_margin_bottom    5.44
set core_margin_top       5.84

# Memory arrangement, bands and channels (um)
set macro_halo            10.0
set band_north            70.0
set band_p                120.0
set band_p_corridor       30.0
set band_area             70.0
set band_south            80.0
set channel_centre        150.0
set cam_left              600.0
set driver_strip_width    12.0
set driver_strip_margin   10.0

# Top edges of the SRAMs sit 0.8 um above a multiple of 6.9 um, which routed
# clean where other offsets overflowed the port-1 pin row.
set sram_grid_pitch       6.9
set sram_grid_offset      0.8

# Macro orientation, N or FN only: each faces its port-0 side pins to the
# logic or channel side, never to a die edge margin.
set macro_orient {
    u_bulk_even     FN
    u_bulk_odd      N
    u_density_even  FN
    u_density_odd   N
    u_area_0        FN
    u_area_1        FN
    u_cam           FN
}

# Taps, and tracks by layer: x offset and pitch, y offset and pitch (um)
set tap_cell              sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance          14
set tracks {
    li1  0.23 0.46 0.17 0.34
    met1 0.17 0.34 0.17 0.34
    met2 0.23 0.46 0.23 0.46
    met3 0.34 0.68 0.34 0.68
    met4 0.46 0.92 0.46 0.92
    met5 1.70 3.40 1.70 3.40
}

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
set power_net             VPWR
set ground_net            VGND
set rail_width            0.48
set met4_strap_width      1.6
set met4_strap_pitch      27.14
set met4_strap_offset     13.57
set met5_strap_width      1.6
set met5_strap_pitch      27.2
set met5_strap_offset     13.6
set sram_strap_halo       3.0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set min_signal_layer      met1
set max_signal_layer      met4
set min_clock_layer       met3
set max_clock_layer       met4
set place_density         0.55
# Band N, above the bulk memories, is a dead end that the router leaves only
# through the channel mouth and the edge margins. While the placer spreads,
# a partial keep-out holds it to half its sites, so that the logic it takes
# is mainly the bulk memories' own capture registers (runs R205 to R210).
set band_north_density    50

proc band_north_limit {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set top   0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_bulk_* [$inst getName]]} {
            set top [expr {max($top, [[$inst getBBox] yMax])}]
        }
    }
    if {!$top} { error "band north: no bulk memory found" }
    set bottom [expr {$top + round($::macro_halo * $dbu)}]
    set limit  [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] [$core yMax]]
    $limit setMaxDensity $::band_north_density
    return $limit
}
# Cells whose poly contact layer (npc) breaks the kit's spacing rule npc.2
# beside some neighbours: the tie cell, as the flow's notes say, and and2_0,
# which the routed layout of run R07 showed beside o21ai_0 and buf_1. They get
# one site of padding on each side at every legalisation.
set padded_cells          {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set layer_adjustment {
    met1 0.30
    met2 0.30
    met3 0.10
    met4 0.10
}
set scan_chain_count      8
set scan_clock_domains    {clk pclk}
set sram_output_limit_ff  27.6
