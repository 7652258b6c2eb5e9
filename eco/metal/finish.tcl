# Metal ECO finishing stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
source $::env(ECO_DIR)/metal/lib.tcl
set corners {SS FF}

# Read the spliced layout
set_thread_count $::env(THREADS)
read_corner_libraries $corners
read_def [stage_file route def]
set ::clock_tree_built 1
read_closing_constraints

# Check the cells and the wiring, and save the database and netlist
check_placement
set faults [check_wiring]
if {$faults} {
  error "$faults wiring faults in the spliced layout"
}
write_db [stage_file route odb]
write_verilog -remove_cells [concat $::env(TAP_CELL) $filler_cells] [stage_file route v]

# Time the extracted wires and report
extract_routed
set names [lmap net [[current_block] getNets] {expr {[string match mask_* [$net getName]] ? [$net getName] : [continue]}}]
report_patch_paths $names [stage_file route patch_paths]
report_paths route
report_closed route $corners [latency_figures clk $corners]
