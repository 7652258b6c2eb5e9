# Revision bit rewiring stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
source $::env(ECO_DIR)/outline_metal/lib.tcl
set corners {SS FF}

# Start from the routed top
set_thread_count $::env(THREADS)
read_corner_libraries $corners
read_db $::env(METAL_START).odb
set ::clock_tree_built 1
read_closing_constraints
set block [current_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start_cells [cell_record]
set moves [revision_moves]

# Move each bit's join input to the named tie of its own revision cell
# Only the net that the input leaves and the net that it joins change. The tie and the join
# stay dont_touch, which is lifted only while the pin moves.
global_route -start_incremental
set touched [dict create]
foreach {bit side} $moves {
  set join [$block findInst [revision_join_name $bit]]
  set tie [$block findInst [revision_tie_name $bit $side]]
  if {$join eq "NULL"} {
    error "no join gate [revision_join_name $bit]"
  }
  if {$tie eq "NULL"} {
    error "no tie [revision_tie_name $bit $side], so bit $bit cannot move to its $side output"
  }
  set input [$join findITerm B]
  set old [$input getNet]
  if {$old eq "NULL"} {
    error "[revision_join_name $bit]/B is open"
  }
  set old_side [tie_side $old]
  if {$old_side eq $side} {
    error "bit $bit is already on a $side tie ([$old getName])"
  }
  if {$old_side eq ""} {
    error "bit $bit is driven by no tie ([$old getName])"
  }
  set output [tie_output $tie]
  set new [$output getNet]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block "revision_${bit}_$side"]
    $output connect $new
  }
  set held [$join isDoNotTouch]
  $join setDoNotTouch 0
  $input disconnect
  $input connect $new
  $join setDoNotTouch $held
  dict set touched [$old getName] 1
  dict set touched [$new getName] 1
  puts "Move: bit $bit from [$old getName] ($old_side) to [$new getName] ([$tie getName])"
}

# Take up the wires of the changed nets and route them globally
set touched_nets [lmap name [lsort [dict keys $touched]] {$block findNet $name}]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Move: [expr {[llength $moves] / 2}] bits moved, [llength $touched_nets] nets to route"
file mkdir $::env(BUILD_DIR)/rewire
global_route -end_incremental -congestion_report_file [stage_file rewire congestion]

# Time the joins on the global routes
estimate_parasitics -global_routing
report_join_paths [stage_file rewire grt_paths]

# Hold every other routed net as fixed shapes
set held 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold_as_special $net
    incr held
  }
}
puts "Move: $held routed nets held as fixed shapes"

# Route the changed nets in detail
detailed_route -output_drc [stage_file rewire drc] -verbose 1
set markers [reroute_marked_nets [stage_file rewire drc] 3]

# Stop on any change of a cell, and save the changed nets' routes
if {[cell_record] ne $start_cells} {
  error "a cell was added, removed, moved or resized"
}
write_def [stage_file rewire def]
set file [open [stage_file rewire lengths] w]
foreach net $touched_nets {
  set wire [$net getWire]
  puts $file "[$net getName] [format %.1f [expr {$wire eq "NULL" ? 0.0 : [to_microns [$wire getLength]]}]]"
}
close $file
set file [open [stage_file rewire figures] w]
puts $file "bits_moved [expr {[llength $moves] / 2}]"
puts $file "nets_routed [llength $touched_nets]"
puts $file "nets_held $held"
puts $file "router_violations $markers"
close $file
