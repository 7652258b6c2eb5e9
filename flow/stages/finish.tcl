# Finishing stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set corners {SS FF}

# Start from the repaired routes
load_closing_stage eco $corners

# Fill every gap in the rows
# Plain fillers carry no metal beside the rails, so they need no routing.
filler_placement $filler_cells
global_connect

# Check and save the final database, its DEF and netlist
check_placement
check_macros
check_supplies
save_stage route
write_verilog -remove_cells [concat $::env(TAP_CELL) $filler_cells] [stage_file route v]

# Time the extracted wires and report
extract_routed
report_paths route
report_closed route $corners [concat [latency_figures clk $corners] [macro_clock_figures route clk $corners] [hold_buffer_figures]]
