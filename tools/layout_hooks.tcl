#==============================================================================
# layout_hooks.tcl : commands of laypnr's own that the layout stages call
#==============================================================================
# The stages in flow/ keep to OpenROAD's commands. Where laypnr offers a
# command that OpenROAD lacks, a stage calls the procedure of that name here.

# keep_trunk_layers NETS LAYERS: the global and detailed router keep these
# nets on the layer range LOWEST-HIGHEST, pin access aside. OpenROAD's
# set_routing_layers -clock covers only clock nets that reach no register
# clock pin, and the clock gates' clock pins count as register pins, so the
# nets into the gate copies would otherwise take the signal layers.
proc keep_trunk_layers {net_names layers} {
    if {[llength $net_names] == 0} { return }
    set_net_routing -layers [lindex $layers 0]-[lindex $layers end] $net_names
}

# open_layout_trial, keep_layout_trial, drop_layout_trial: a trial of edits
# that can be taken back with its placement and wiring (laypnr's begin_trial
# and end_trial). Taking a trial back leaves the router without the history
# of its earlier rounds, so a stage drops a trial only as its last edit.
proc open_layout_trial {} {
    begin_trial
}
proc keep_layout_trial {} {
    end_trial -keep
}
proc drop_layout_trial {} {
    end_trial -undo
}
