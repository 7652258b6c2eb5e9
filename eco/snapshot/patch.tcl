# Snapshot ECO patch stage

foreach script {lib/design.tcl lib/floorplan.tcl lib/pins.tcl lib/power.tcl lib/scan.tcl lib/report.tcl lib/closing.tcl plan.tcl} {
  source $::env(FLOW_DIR)/$script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
source $::env(ECO_DIR)/lib.tcl
source $::env(ECO_DIR)/snapshot/lib.tcl
set corners {SS FF}
set block_name_prefix snapshot_

# Start from the revision's routed database of release 1.0
set_thread_count $::env(THREADS)
read_corner_libraries $corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_closing_constraints
set block [current_block]
set start_cells [cell_places]
remove_fillers

# Read the functional patch
source $::env(PATCH_FILE)
puts "Patch: [llength $patch_registers] registers, [llength $patch_cells] gates, [llength $patch_sinks] pins to reconnect"

# Add the new registers as scan flops, and the new gates
# A register's name holds brackets that are not a bus index, which the database keeps escaped as
# it does for the registers read from the netlist.
set added {}
foreach entry $patch_registers {
  lassign $entry name master
  set twin [scan_twin_name $master]
  if {$twin eq ""} {
    error "no scan twin for $master of $name"
  }
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  lappend added [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $escaped]
}
set registers $added
foreach entry $patch_cells {
  lassign $entry name master
  if {[$block findInst $name] ne "NULL"} {
    error "$name exists already"
  }
  lappend added [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
}

# Connect the new cells' pins
foreach entry $patch_connections {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  $iterm connect [reference_net $reference]
}

# Move the changed registers' pins onto the new logic and take out what drove them alone
set removed {}
set touched {}
foreach entry $patch_sinks {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  lappend touched [[$iterm getNet] getName]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    set removed [concat $removed [remove_dead_logic $old touched]]
  }
}
puts "Patch: [llength $removed] cells removed that drove only the changed pins"

# Place the new cells near the cells that they connect, spread them and legalize them alone
set added [concat $added $patch_ties]
set register_block [cells_centroid [instances_matching u_registers.*]]
spread_near_neighbours $added $register_block 12
place_among_locked $added $patch_density
legalize_only $added

# Add the spares and legalize them alone
# Clock leaves and chain places are chosen from legal places, since the legalizer can carry
# a cell tens of microns in the crowded strip west of the edge unit.
set chains [top_chain_flops $clk_scan_chains]
set spares [add_spare_cells [spare_sites] $spare_kinds $spare_tie]
legalize_only [dict get $spares cells]
set added [concat $added [dict get $spares cells]]

# Hang every new flop on the clock tree and stitch it into a clk chain
set leaves [hang_on_clock_leaves [concat $registers [dict get $spares flops]] $clock_leaf_load_limit]
set stitched [stitch_into_chains $registers [dict get $spares flops] $chains]
set touched [concat $touched $leaves [dict get $stitched nets]]

# Take up the wires of every net that changed
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
# The old guides go too, or the router keeps to them and misses the new pins.
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  if {$net ne "NULL"} {
    $net clearGuides
  }
}

# Save and report
check_placement
save_stage patch
set file [open [stage_file patch figures] w]
puts $file "registers_added [llength $registers]"
puts $file "gates_added [expr {[llength $patch_cells] + [llength $patch_ties]}]"
puts $file "spare_cells [llength [dict get $spares cells]]"
puts $file "cells_removed [llength $removed]"
puts $file "nets_unrouted $rerouted"
puts $file "chains [dict get $stitched lengths]"
close $file
puts "Figure registers_added [llength $registers]"
puts "Figure spare_cells [llength [dict get $spares cells]]"
puts "Figure cells_removed [llength $removed]"
puts "Figure nets_unrouted $rerouted"
puts "Figure chains [dict get $stitched lengths]"
