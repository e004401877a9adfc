#==============================================================================
# cts.tcl : clock trees, trunk rule and repair at both corners
#==============================================================================

source flow/closing_settings.tcl
source flow/stage_tools.tcl

set design_input 6_detail_place
source flow/open_design.tcl
set block [ord::get_db_block]
open_summary cts

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------
# Every switching input and output gets a buffer of its own at the pin,
# which placement repair leaves out where a port has few loads, so that no
# port meets logic directly. Clock inputs get theirs from the tree. On the
# layout of run R08, built without -outputs, eleven output ports were driven
# straight from their registers, whose outputs also feed logic.
buffer_ports -inputs -outputs

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------
# clk gets the tree of clock_tree.tcl: copies of its clock gates in the
# regions, and a trunk of inverters from the port over the die. pclk, with 99
# registers near its port, gets the builder's tree, bounded in skew. The
# builder's own rules are off: the trunk rule is given to the nets above the
# leaf buffers below.
source flow/clock_tree.tcl
estimate_parasitics -placement
create_trunk_rule
set_placement_padding -masters $padded_cells -left 1 -right 1

set tree_cells [ct_build_clk clk]
note_value "clk tree cells, gate copies included" [llength $tree_cells]
detailed_placement

set_max_transition -clock_path $clock_build_slew [all_clocks]
clock_tree_synthesis -clk_nets [[[$block findBTerm pclk] getNet] getName] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_sink_slew -apply_ndr none
detailed_placement

#------------------------------------------------------------------------------
# Port budgets behind the tree, and balance
#------------------------------------------------------------------------------
# The port delays count from the mean clock arrival once the tree stands, so
# the constraints are read again before the balance and any repair.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
note_timing "tree built"
note_clocks [clock_networks]

ct_balance $tree_cells
set tree_cells $::ct_new_cells
note_value "clk tree cells after the balance" [llength $tree_cells]
detailed_placement
estimate_parasitics -placement
note_timing "tree balanced, before repair"

# Repairs keep the clk tree as built
foreach inst $tree_cells {
    set_dont_touch [get_cells [$inst getName]]
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
repair_limits
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set networks [clock_networks]
assign_trunk_rule $networks

#------------------------------------------------------------------------------
# Supplies and save
#------------------------------------------------------------------------------
global_connect
write_db  $pd_dir/7_cts.odb
write_def $pd_dir/7_cts.def

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
estimate_parasitics -placement
note_timing "after repair, placement wires"
note_clocks $networks
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/cts_hold_paths.txt
close $summary
