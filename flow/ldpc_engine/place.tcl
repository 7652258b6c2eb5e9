# Window engine placement

# Bound the fanout, which gives the scan enable and the reset their buffer trees
set_max_fanout 24 [current_design]

# Thin the cells under the bands beside the macros
# Beside the macros the cells under a band reach a fed strap only sideways, and the register
# files' pins draw their clock gates, hold buffers and write logic there. With the gates of
# release 1.3 the placer put three times step 1's current under the east band, and the drop at
# its clock buffers rose past the engine's 1%. A density limit there spreads those cells
# towards the feed gaps during global placement.
set block [current_block]
set die_width [to_microns [[$block getDieArea] dx]]
set macro_bottom [to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [to_microns [[$inst getBBox] yMin]])}]
  }
}
set band_blockages {}
foreach band [engine_m7_bands $die_width] {
  lassign $band from to
  lappend band_blockages [create_blockage -region [list $from $macro_bottom $to [to_microns [[$block getCoreArea] yMax]]] \
    -max_density $band_density]
}
puts "Blockages: $band_density% at most under [llength $band_blockages] bands beside the macros"

# Place once with timing at the slow corner
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location, then place again with the new links
source $::env(FLOW_DIR)/$::env(LEVEL)/scan.tcl
global_placement -incremental -timing_driven -density $place_density

# Take the limits off again, since the rows' taps stand under them and legalization checks them
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# Buffer long and heavy nets and legalize
repair_design
detailed_placement
