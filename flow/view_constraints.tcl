#==============================================================================
# view_constraints.tcl : stand-alone SDC of one mode for hand-off
#==============================================================================

source flow/view_settings.tcl

set mode $::env(PD_VIEW_MODE)

# The helper of the constraints picks as reference pin the register nearest
# the mean clock arrival at every corner loaded, so all three corners are
# read with their parasitics before the constraints.
define_corners {*}$view_corners

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach corner $view_corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach sram_lib $sram_libs { read_liberty -corner $corner $sram_lib }
}
read_db $pd_dir/final.odb
foreach corner $view_corners {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc [view_sdc $mode]

# The written file holds every constraint as it applies, with the reference
# pins named, and sources nothing.
write_sdc -digits 4 $views_dir/${design}_$mode.sdc
