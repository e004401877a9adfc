#==============================================================================
# view_settings.tcl : corners, modes and port groups of the hand-off
#==============================================================================

source flow/closing_settings.tcl

set views_dir             [setting_from_env PD_VIEWS_DIR build/views]

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------
# The corners, their libraries and extraction rules are those of
# closing_settings.tcl.
set view_corners          [list $slow_corner $typical_corner $fast_corner]
set view_rcx_rules        $rcx_rules

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------
# Copies of the mode files without the port drivers, written by make into
# the views folder, so that the chip top gives its own drivers
set view_modes            {func shift}
proc view_sdc {mode} { return $::views_dir/constraints/$mode.sdc }

#------------------------------------------------------------------------------
# Port groups
#------------------------------------------------------------------------------
# The interfaces of the constraints, crank_ready apart from the east outputs
# because it stands on the west edge
set interface_ports {
    crank_inputs    {crank_valid crank_angle* crank_injector* crank_metering*}
    crank_ready     {crank_ready}
    east_outputs    {combustion_*}
    sensor_outputs  {sensor_*}
    apb_inputs      {psel penable pwrite paddr* pwdata* pstrb* pprot*}
    apb_outputs     {prdata* pready pslverr}
    scan_inputs     {scan_in*}
    scan_outputs    {scan_out*}
    resets          {rst_n presetn}
}
