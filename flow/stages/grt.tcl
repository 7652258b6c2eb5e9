# Global routing stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set corners {SS FF}

# Start from the clock tree, timed at the slow and fast corners
load_closing_stage cts $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep vias off the macros' pins, where the level names a keep-out
if {[llength $macro_pin_keepout] > 0} {
  keep_vias_off_macro_pins {*}$macro_pin_keepout
}

# Route globally
file mkdir $::env(BUILD_DIR)/grt
file delete -force [stage_file grt congestion]
global_route -congestion_report_file [stage_file grt congestion]

# Repair on the global routes, then legalize and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Check and report
# The congestion report holds what the last incremental route left.
check_placement
save_stage grt
lassign [congestion_overflow [stage_file grt congestion]] overflow congested
estimate_parasitics -global_routing
report_paths grt
report_closed grt $corners [concat [latency_figures clk $corners] [macro_clock_figures grt clk $corners] [hold_buffer_figures] \
  [list overflow $overflow congested_gcells $congested]]
