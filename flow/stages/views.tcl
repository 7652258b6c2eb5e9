# Partition views stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
set corner $::env(VIEW_CORNER)
set view_dir [setting VIEW_DIR $::env(BUILD_DIR)/views]
set view_name [setting VIEW_NAME $::env(LEVEL)]
set view_file $view_dir/$view_name

# Read the final database at one corner
# Each corner's view is written in a session of its own, because a model written with
# several corners loaded takes the slow clock-to-output at every one. Make sets
# TIMING_VIEW, so that the constraints leave out the port driver, which the model would
# otherwise count into every arc.
set_thread_count $::env(THREADS)
read_corner_libraries [list $corner]
read_db [stage_file route odb]
set ::clock_tree_built 1
read_constraints

# Keep the scan paths in the view
# The top times its shift mode on the same view, so the scan inputs and outputs keep their arcs.
free_scan_enable
extract_routed

# Write the timing view and the clock arrival that the top balances against
file mkdir $view_dir
write_timing_model -library_name "${view_name}_[string tolower $corner]" $view_file.$corner.lib
set file [open $view_file.$corner.latency w]
puts $file [format "latency_ps %.1f" [mean_clock_arrival clk]]
close $file
puts "View: $view_file.$corner.lib, mean clock arrival [format %.1f [mean_clock_arrival clk]] ps"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_file.lef
  puts "Abstract: $view_file.lef"
}
