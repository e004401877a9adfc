#==============================================================================
# global_place.tcl : timing-driven global placement
#==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $pd_dir/3_scan_swap.odb
read_sdc $sdc_file
source $rc_script

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# The keep-outs over the channels hold the placer and the legaliser out of
# them, so the channel mouths keep their tracks for the global router.
set band_limit [band_north_limit]
global_placement -timing_driven -density $place_density -random_seed $random_seed
odb::dbBlockage_destroy $band_limit

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db  $pd_dir/4_global_place.odb
write_def $pd_dir/4_global_place.def
