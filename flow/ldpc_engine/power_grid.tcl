# Window engine power grid

# Rails, straps and cross straps
# Cells under a reserved band reach a fed strap only sideways, so thin M4 straps join every
# M5 strap to its neighbours and carry that current to the feed gaps.
partition_power_grid $macro_halo [cross_strap_buses $cross_strap_pitch] $cross_strap_pitch

# Find the strips beside the macro row that feed the macros' pins
# Each register file's clock buffers, leaf clock buffer and hold buffers stand at its pins,
# under a band, where the halo cuts the nearest strap and the rails run 5 um to the next
# one. So each strip spans the pin side's first few microns and every channel between
# macros that the floorplan keeps free of cells, since no fed strap reaches it.
set block [current_block]
set core [$block getCoreArea]
set strips {}
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pin_x [lindex [$iterm getAvgXY] 1]
    }
  }
  set pin_center [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  if {$pin_center < ([$box xMin] + [$box xMax]) / 2} {
    set edge [expr {[to_microns [$box xMin]] - $macro_halo}]
    lappend strips [list [expr {$edge - $pin_strip_depth}] $edge]
  } else {
    set edge [expr {[to_microns [$box xMax]] + $macro_halo}]
    lappend strips [list $edge [expr {$edge + $pin_strip_depth}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend strips [list [expr {[to_microns [$box xMin]] + $macro_halo}] [expr {[to_microns [$box xMax]] - $macro_halo}]]
  }
}

# Lay short straps across the strips, from below the macro row to the top of the grid
# They alternate between the supplies at an eighth of the strap pitch, on M5 tracks clear
# of the grid's straps, and end halfway between two rails. They reach below the macro row
# so that the rows there and the cross straps share their current out to the fed straps.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set strap_width [to_dbu $pin_strap_width]
set step [to_dbu [expr {$strap_pitch / 8}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [expr {$row_bottom - [to_dbu [expr {$macro_halo + $pin_strip_reach}]]}]
set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height + $row_height / 2}]
set straps {}
set top [$core yMax]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        set top [expr {max($top, [$box yMax])}]
      }
    }
  }
}
set track_xs [[$block findTrackGrid $m5] getGridX]
set count 0
foreach strip $strips {
  lassign $strip from to
  set from [expr {max($from, [to_microns [$core xMin]])}]
  set to [expr {min($to, [to_microns [$core xMax]])}]
  set index 0
  foreach x $track_xs {
    if {$x - $strap_width / 2 < [to_dbu $from] || $x + $strap_width / 2 > [to_dbu $to]} {
      continue
    }
    if {[llength $straps] > 0 && [tcl::mathfunc::min {*}[lmap other $straps {expr {abs($x - $other)}}]] < $step} {
      continue
    }
    set net [$block findNet [lindex {VDD VSS} [expr {$index % 2}]]]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m5 [expr {$x - $strap_width / 2}] $bottom [expr {$x + $strap_width / 2}] $top STRIPE
    lappend straps $x
    incr index
    incr count
  }
}
puts "Pin strips: $count short straps in [llength $strips] strips"

# Join the short straps to the rails and cross straps below them
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M4 M5}
pdngen -dont_add_pins

# Supply pins only in the feed gaps
# The top drops its mesh onto the straps between the reserved M7 bands, so only those
# straps are pins.
set die_width [to_microns [[[current_block] getDieArea] dx]]
make_supply_pins M5 [engine_feed_gaps $die_width]
