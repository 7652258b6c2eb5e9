# Congestion by layer of a global route

source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set out $::env(CONGESTION_OUT)
file mkdir $out

# Read the saved stage and write its own guides
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/grt/$::env(LEVEL).odb
write_guides $out/$::env(LEVEL).guide

# Route the same placement again without timing, for the router's table by layer
# The stage's own route ends with an incremental pass after repair, so this route's
# figures come close to the stage's but need not match it.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -critical_nets_percentage 0 -congestion_report_file $out/$::env(LEVEL).again.congestion
puts "Congestion: guides and second route in $out"
