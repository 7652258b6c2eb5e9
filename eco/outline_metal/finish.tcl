# Revision bit finishing stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
source $::env(ECO_DIR)/outline_metal/lib.tcl
set corners {SS FF}

# Read the spliced layout
set_thread_count $::env(THREADS)
read_corner_libraries $corners
read_def [stage_file route def]
set ::clock_tree_built 1
read_closing_constraints

# Check the cells, and that each changed net with a load has its wires
check_placement
set file [open [stage_file rewire lengths]]
foreach line [split [string trim [read $file]] "\n"] {
  set net [[current_block] findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "no net [lindex $line 0] in the spliced layout"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "[$net getName] joins pins but has no wires"
  }
}
close $file

# Save the database and netlist
write_db [stage_file route odb]
write_verilog -remove_cells [concat $::env(TAP_CELL) $filler_cells] [stage_file route v]

# Extract the wires, time the joins and report
extract_routed
report_join_paths [stage_file route join_paths]
report_paths route
report_closed route $corners [latency_figures clk $corners]
