#==============================================================================
# closing_settings.tcl : settings of clock tree, routing and hand-off
#==============================================================================

source flow/settings.tcl

#------------------------------------------------------------------------------
# Corners and parasitics
#------------------------------------------------------------------------------
# Setup and hold at the slow corner, hold at the fast one. The SRAMs have a
# typical view only, which serves both corners under the grade's derates.
# The typical corner serves the hand-off and, in the ECO stage, the
# specification's clock-pin edge, which is given at that corner.
set slow_corner           ss_100C_1v60
set fast_corner           ff_n40C_1v95
set typical_corner        tt_025C_1v80
set fast_lib              $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib           $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_libs [dict create \
    $slow_corner    $slow_lib \
    $typical_corner $typical_lib \
    $fast_corner    $fast_lib]

# Extraction rules of the kit, maximum for the slow corner, minimum for the
# fast, nominal for the typical
set rcx_rules_dir         $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
    $slow_corner    $rcx_rules_dir/rules.openrcx.sky130A.max.calibre \
    $fast_corner    $rcx_rules_dir/rules.openrcx.sky130A.min.calibre \
    $typical_corner $rcx_rules_dir/rules.openrcx.sky130A.nom.calibre]

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
set clock_root_buffer     sky130_fd_sc_hd__clkbuf_16
set clock_buffers         {sky130_fd_sc_hd__clkbuf_16}
set clock_trunk_rule      clock_trunk
set clock_max_skew        0.45
set clock_sink_slew       0.25
set clock_build_slew      0.35
set clock_max_latency     3.5
# Reach of pin access round a trunk net's pins, within which its wire may
# leave the trunk rule: the project's clock check reads the same 1.5 um
set trunk_pin_reach       1.5
# Setup margin of the repairs before routing, in the clock tree and global
# route stages: the ECO stage's relays and clock balance take up to 0.3 ns
# of setup slack from the routed database, and a repair to zero left the
# rounds losing it again each time they routed (runs R181 to R184)
set setup_margin          0.10
set hold_margin           0.10
# Setup margin of the ECO rounds' own repair, for the same reason
set eco_setup_margin      0.05
# Hold slack at the fast corner that the ECO stage leaves after its rounds
# (flow/eco.tcl, Hold margin): the rounds mend hold to zero and the routed
# balance moves clock arrivals after them, which left +0.007 ns at
# ff_n40C_1v95 in sign-off (R163), and a chip top that times the block flat
# reads its hold a few picoseconds worse than the block alone
set eco_hold_margin       0.03

# Slew and load margins of the repairs on routes, in percent, because
# sign-off's extraction reads slews well above the flow's on the same wires
set slew_margin           20
set cap_margin            10

# Ports that the functional constraints hold by case analysis. Sign-off
# checks the slew of their nets all the same, so limits are repaired with
# the case analysis lifted.
set test_control_ports    {scan_en test_mode}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# The global route may leave a few gcell edges one or two tracks over their
# adjusted capacity, inside the met1 and met2 reserve, which detailed routing
# clears; more than this stops the flow.
set overflow_edge_limit   200
# Spreading at the overflow after the first global route: rounds, reach
# around each gcell over capacity (um), most empty sites on each side of a
# cell, and how far legalisation may move a cell (um)
set spread_rounds         14
set spread_reach          7.0
set spread_padding        3
set spread_displacement   30
# The last spreading rounds, after repair and antenna diodes: every gcell
# edge over capacity, crowded or not, pads the cells round it by one more
# site, first up to last_spread_padding sites on each side, then one site
# more each time no cell is left to pad, up to last_spread_padding_limit;
# legalisation moves a cell at most last_spread_displacement (um). Cells on
# paths with less than last_spread_slack (ns) of setup slack stay in place.
# The stage keeps the round with the fewest edges over capacity.
set last_spread_rounds          40
set last_spread_padding         2
set last_spread_padding_limit   5
set last_spread_displacement    10
set last_spread_slack           1.0
# The rails meet only every fourth met4 strap of their net from the global
# route stage on (flow/stage_tools.tcl, thin_rail_feeds), which frees met2
# and met3 tracks in every strap column for the router. Feeds 108 um apart
# raise the static drop from 0.047% to 0.123% of the supply, against the 3%
# limit (R225). Every eighth strap gave the router 1% more and no fewer
# edges over capacity (runs R131, R154, R158, R196 to R200).
set rail_feed_every             4
set route_time_limit      3000
set antenna_diode         sky130_fd_sc_hd__diode_2
set antenna_margin        30
set antenna_rounds        3
set fill_cells            {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fill_rules            $platform_dir/fill.json
