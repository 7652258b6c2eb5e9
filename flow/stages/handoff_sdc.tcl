# Top hand-off constraints stage

foreach script {lib/design.tcl lib/closing.tcl} {
  source $::env(FLOW_DIR)/$script
}

# Read one mode's constraints on the routed top
# The tree is built, so each port budget resolves to a register's clock pin, and the timer
# writes it out as a plain constraint that needs no helper.
set_thread_count $::env(THREADS)
read_corner_libraries SS
read_db [stage_file route odb]
set ::clock_tree_built 1
read_constraints

# Write the constraints as the timer holds them
file mkdir $::env(HANDOFF_DIR)
set sdc_file $::env(HANDOFF_DIR)/[setting VIEW_NAME $::env(LEVEL)].$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $sdc_file
puts "Constraints: $sdc_file"
