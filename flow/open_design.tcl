#==============================================================================
# open_design.tcl : database, both corners and constraints
#==============================================================================

# The caller names design_input, a database of pd_dir without its extension,
# and sets ::clock_tree_built once the tree stands. It may name the corners
# in timing_corners; else the session times the slow and fast ones.
if {![info exists timing_corners]} { set timing_corners [list $slow_corner $fast_corner] }
define_corners {*}$timing_corners

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }

foreach corner $timing_corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach sram_lib $sram_libs { read_liberty -corner $corner $sram_lib }
}

read_db  $pd_dir/$design_input.odb
read_sdc $sdc_file
source   $rc_script
set_cut_resistances

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
