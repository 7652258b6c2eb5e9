# Clock tree stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
set corners {SS FF}

# Start from the placement, timed at the slow and fast corners
load_closing_stage place $corners
set_routing_layers -signal $signal_layers

# Buffer the ports
buffer_ports -inputs -outputs
detailed_placement

# Size and place the macros' clock gates
if {[llength $macro_clock_pins] > 0} {
  place_macro_clock_gates $macro_clock_pins $macro_clock_gate
  detailed_placement
}

# Build the register tree, with the level's own leaf size where it sets one
set tree_options {}
if {[info exists clock_leaf_sinks]} {
  lappend tree_options -sink_clustering_size $clock_leaf_sinks
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$tree_options

# Keep each port's own net in a partition, so that repair sizes its buffer but never takes it out
# Without it, setup repair took the edge unit's sm_valid buffer out and left the pin on a gate.
# The top buffers its ports again after its own repairs.
if {$is_partition} {
  set port_nets {}
  foreach bterm [[current_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend port_nets [$net getName]
    }
  }
  set_dont_touch [get_nets $port_nets]
  puts "Port nets: [llength $port_nets] kept"
}

# Time the ports against the tree
set ::clock_tree_built 1
read_closing_constraints
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Check and report
check_placement
check_macros
check_supplies
save_stage cts
estimate_parasitics -placement
report_paths cts
report_closed cts $corners [concat [latency_figures clk $corners] [macro_clock_figures cts clk $corners] [hold_buffer_figures]]
