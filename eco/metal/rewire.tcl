# Metal ECO rewiring stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
source $::env(ECO_DIR)/metal/lib.tcl
set corners {SS FF}

# Start from the revision's routed database of release 1.1
set_thread_count $::env(THREADS)
read_corner_libraries $corners
read_db $::env(METAL_START)
set ::clock_tree_built 1
read_closing_constraints
set block [current_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Record every cell's master and place, to prove later that none changed
proc cell_record {} {
  set record {}
  foreach inst [[current_block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $record]
}
set start_cells [cell_record]

# Move the spare pins onto the patch's nets
# Each net that gains or loses a pin loses its wires and is routed again. Nothing else is. The
# spares stay dont_touch, which is lifted only while a pin moves.
source $::env(PATCH_FILE)
global_route -start_incremental
set touched [dict create]
foreach entry $mask_connections {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched $net_name 1
}
set touched_nets {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  lappend touched_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Patch: [llength $mask_connections] pins moved, [llength $touched_nets] nets to route"
file mkdir $::env(BUILD_DIR)/rewire
global_route -end_incremental -congestion_report_file [stage_file rewire congestion]

# Time the changed nets on their global routes, before any detailed routing
estimate_parasitics -global_routing
report_patch_paths [lmap net $touched_nets {$net getName}] [stage_file rewire grt_paths]
report_checks -through [get_nets mask_*] -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > [stage_file rewire grt_timing]

# Hold every other net's wires as fixed shapes
# The router moves wires of other nets to make way even under dont_touch, so each routed net
# that the patch leaves alone becomes a special net with its shapes as they stand. The changed
# nets' routes are then spliced into the start's DEF.
proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
set held 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold_as_special $net
    incr held
  }
}
puts "Patch: $held routed nets held as fixed shapes"

# Route the changed nets in detail on the signal layers
detailed_route -output_drc [stage_file rewire drc] -verbose 1
reroute_marked_nets [stage_file rewire drc] 3

# Prove that the base layers are as they were, and save the changed nets' routes
if {[cell_record] ne $start_cells} {
  error "a cell was added, removed, moved or resized"
}
write_def [stage_file rewire def]
set file [open [stage_file rewire lengths] w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched_nets] {
  set wire [$net getWire]
  puts $file "[$net getName] [format %.1f [expr {$wire eq "NULL" ? 0.0 : [to_microns [$wire getLength]]}]]"
}
close $file
set file [open [stage_file rewire figures] w]
puts $file "nets_routed [llength $touched_nets]"
puts $file "nets_held $held"
puts $file "router_violations [router_markers [stage_file rewire drc]]"
close $file
