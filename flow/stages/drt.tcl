# Detailed routing stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set corners {SS FF}

# Start from the global routes
load_closing_stage grt $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail
file mkdir $::env(BUILD_DIR)/drt
detailed_route -output_drc [stage_file drt drc] -verbose 1
reroute_marked_nets [stage_file drt drc] 3

# Save before extraction, which drops the router's patches
check_placement
save_stage drt

# Time the extracted wires and report
extract_routed
report_paths drt
report_closed drt $corners [concat [latency_figures clk $corners] [macro_clock_figures drt clk $corners] \
  [list router_violations [router_markers [stage_file drt drc]]]]
