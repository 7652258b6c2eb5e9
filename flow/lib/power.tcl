# Partition power grid

# Build the grid of a partition: rails, M5 straps and the macros' supply bars
# Rails on M1 and M2 follow the rows, and M5 straps cross them every 5.4 um. A partition
# stays on M1 to M5, so the top feeds it from above on these straps. Each cross strap,
# given as a net and an offset from the bottom of the core, adds a minimum-width M4 wire
# that repeats at the given pitch and joins the M5 straps that it crosses.
proc partition_power_grid {macro_halo {cross_straps {}} {cross_pitch 0}} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains Core
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # Cross straps on M4
  set m4_width [to_microns [[[ord::get_db_tech] findLayer M4] getWidth]]
  foreach strap $cross_straps {
    lassign $strap net offset
    add_pdn_stripe -grid core -layer M4 -width $m4_width -pitch $cross_pitch -offset $offset -nets $net
  }
  if {[llength $cross_straps] > 0} {
    add_pdn_connect -grid core -layers {M4 M5}
  }

  # Join the macros' M4 supply bars to the straps above them
  define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -halo $macro_halo -voltage_domains Core
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen -dont_add_pins
}

# Return the cross straps of one pitch: a bus of M4 wires for each supply
# The grid joins each rail to the M5 straps through a stack whose M4 pad is a minimum-width
# bar on the rail. A wider M4 strap needs 72 nm to such a pad and finds no room between
# two rails 270 nm apart, and one laid on a rail of its own net leaves that rail without
# vias, since the grid generator makes none between M2 and M4 along parallel wires. So
# each bus takes the M4 tracks that keep the minimum spacing to the pads of both rails
# of one gap between rows, one gap in each half of the pitch. Its wires stand two tracks
# apart, since the grid generator drops a wire one track from another of its net.
proc cross_strap_buses {pitch} {
  set block [current_block]
  set layer [[ord::get_db_tech] findLayer M4]
  set width [$layer getWidth]

  # Keep each wire's V4 cuts 34 nm from those of the rail stacks beside it, the cut spacing
  # of the technology, which asks more than the M4 spacing to the pads
  set cut_spacing [to_dbu 0.034]
  set clearance [expr {max($width + [$layer getSpacing], $width + $cut_spacing)}]
  set core_bottom [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set track_grid [$block findTrackGrid $layer]
  set rows [expr {round([to_dbu $pitch] / double($row_height))}]
  if {$rows * $row_height != [to_dbu $pitch] || $rows % 4 != 0} {
    error "the cross strap pitch of $pitch um is no multiple of four rows"
  }

  # Find the free tracks in each gap between rails over one pitch
  set track_ys [$track_grid getGridY]
  set free {}
  foreach gap [count_up $rows] {
    set low [expr {$core_bottom + $gap * $row_height}]
    set high [expr {$low + $row_height}]
    set tracks {}
    foreach y $track_ys {
      if {$y - $low >= $clearance && $high - $y >= $clearance} {
        lappend tracks [to_microns [expr {$y - $core_bottom}]]
      }
    }
    lappend free $tracks
  }
  set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
  if {[to_dbu $pitch] % $track_pitch != 0} {
    error "the cross strap pitch of $pitch um is no multiple of the M4 track pitch"
  }

  # Take the fullest gap in each half of the pitch, ground first
  set straps {}
  foreach net {VSS VDD} first [list 0 [expr {$rows / 2}]] {
    set best {}
    foreach tracks [lrange $free $first [expr {$first + $rows / 2 - 1}]] {
      if {[llength $tracks] > [llength $best]} {
        set best $tracks
      }
    }
    foreach {offset skipped} $best {
      lappend straps [list $net $offset]
    }
  }
  puts "Cross straps: [llength $straps] M4 wires every $pitch um"
  return $straps
}
