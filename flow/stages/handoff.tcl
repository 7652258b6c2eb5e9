# Top hand-off stage

# Write one corner's abstract, timing view and clock arrival
# The partition views stage serves the top as it is, writing into the hand-off folder, and
# leaves the routed wires extracted.
set ::env(VIEW_DIR) $::env(HANDOFF_DIR)
source $::env(FLOW_DIR)/stages/views.tcl

# Write the parasitics that the timing view was made from
write_spef $view_file.$corner.spef
puts "Parasitics: $view_file.$corner.spef"
