# Reduced outline finishing stage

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
filler_placement $filler_cells
global_connect

# Stop on a partition that leaves the die
# The east engines end on the new east edge, past the core, which holds only the top's rows.
set die [[current_block] getDieArea]
foreach inst [[current_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && ([$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax])} {
    error "[$inst getName] lies outside the die"
  }
}

# Check the grid and save the final database, its DEF and netlist
check_placement
check_supplies
foreach net [[current_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -error_file [stage_file route [$net getName].grid]
  }
}
save_stage route
write_verilog -remove_cells [concat $::env(TAP_CELL) $filler_cells] [stage_file route v]

# Time the extracted wires and report
extract_routed
report_paths route
report_closed route $corners [latency_figures clk $corners]
