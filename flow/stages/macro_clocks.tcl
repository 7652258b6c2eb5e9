# Register-file clock figures of a finished partition from another build
# Reads a finished database (MEASURE_ODB) at SS and FF, extracts its routed wires and writes
# each register-file clock pin's insertion delay and its offset from the registers' mean
# arrival into MEASURE_OUT, by the finishing stage's own procedure. It serves layouts whose
# stages predate that procedure, such as release 1.3 step 1's, and changes no database.

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set corners {SS FF}

set_thread_count $::env(THREADS)
read_corner_libraries $corners
read_db $::env(MEASURE_ODB)
set ::clock_tree_built 1
read_closing_constraints
extract_routed

# The procedure writes into the work folder's stage file, which is then copied out
file mkdir $::env(BUILD_DIR)/measure
set figures [concat [latency_figures clk $corners] [macro_clock_figures measure clk $corners]]
if {[llength $::macro_clock_pins] > 0 && ![dict exists $figures macro_clock_latency_ss_ps]} {
  error "no register-file clock pin found in $::env(MEASURE_ODB)"
}
file copy -force [stage_file measure macro_clocks] $::env(MEASURE_OUT)
foreach {name value} $figures {
  puts "Figure $name $value"
}
