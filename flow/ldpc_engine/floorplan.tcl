# Window engine floorplan

# Make the frozen outline, and report its utilization
# Utilization counts the flops as their scan twins, which the swap puts in after the floorplan.
report_core_utilization $core_width $core_height $core_utilization
make_die $core_width $core_height $core_margin $signal_layers
set core [[current_block] getCoreArea]
set core_left [to_microns [$core xMin]]
set core_top [to_microns [$core yMax]]
set core_right [to_microns [$core xMax]]
set die_width [to_microns [[[current_block] getDieArea] dx]]
set die_height [to_microns [[[current_block] getDieArea] dy]]

# Stand the macros along the north edge of the core, each inside a feed gap
# The top feeds an engine only on the M5 straps between the reserved M7 bands, and a
# macro draws its 5 mW through the straps that cross it. Under a band those reach a fed
# strap only through the rails, which dropped a third of the supply at the macros. So the
# west gap holds one macro with its pins east, and each later gap a pair, R0 and MY back
# to back, whose pins face the cells under the bands on either side. The placer then
# lifts each macro by a few nanometres so that its M4 pins sit on the M4 tracks, where
# the router can reach them.
set macros [ordered_macros $macro_cells $macro_order]
lassign [master_size [lindex $macros 0]] macro_width macro_height
set macro_y [expr {$core_margin + [snap_down [expr {$core_top - $core_margin - $macro_height}] $row_height]}]
set gaps [engine_feed_gaps $die_width]
if {$core_left + $macro_width > [lindex $gaps 0 1]} {
  error "the first macro does not fit the west feed gap"
}
fix_macro [lindex $macros 0] $core_left $macro_y MY 0
set index 1
foreach gap [lrange $gaps 1 end] {
  lassign $gap from to
  set pair_x [snap_up [expr {($from + $to) / 2 - $macro_width}] $site_width]
  if {$pair_x < $from || $pair_x + 2 * $macro_width > $to} {
    error "a pair of macros does not fit the feed gap from $from to $to um"
  }
  foreach orientation {R0 MY} offset [list 0 $macro_width] {
    if {$index < [llength $macros]} {
      fix_macro [lindex $macros $index] [expr {$pair_x + $offset}] $macro_y $orientation 0
      incr index
    }
  }
}
if {$index < [llength $macros]} {
  error "[expr {[llength $macros] - $index}] macros find no feed gap"
}

# Keep cells out of a channel between macros that no fed strap reaches
# Such a channel lies wholly under a band, and its short rows end at the macros' halos,
# so its cells would draw their current down a long way of rails. The blockage is soft,
# because the rows keep their taps, and the legalizer may still put a few cells there.
set edges {}
foreach macro $macros {
  set box [[[current_block] findInst $macro] getBBox]
  lappend edges [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
}
set edges [lsort -real -index 0 $edges]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set from [lindex $left 1]
  set to [lindex $right 0]
  set fed 0
  foreach gap $gaps {
    lassign $gap gap_from gap_to
    if {min($to, $gap_to) - max($from, $gap_from) >= $strap_pitch} {
      set fed 1
    }
  }
  if {!$fed && $to > $from} {
    set blockage [odb::dbBlockage_create [current_block] [to_dbu $from] [to_dbu $macro_y] [to_dbu $to] [[[current_block] getCoreArea] yMax]]
    $blockage setSoft
    puts [format "Blockage: channel from %.2f to %.2f um under a band" $from $to]
  }
}
place_taps $macro_halo

# Ring ports face the spine
# Bits of the four ring buses are interleaved lane by lane and check by check, so that
# each lane's and each check's wires leave together.
set ring_pins {}
for {set index 0} {$index < 32} {incr index} {
  foreach bus {fwd_out_data ret_in_data fwd_in_data ret_out_data} {
    for {set bit 0} {$bit < 5} {incr bit} {
      lappend ring_pins "$bus\[[expr {5 * $index + $bit}]\]"
    }
  }
  if {$index == 15} {
    lappend ring_pins fwd_out_parity fwd_in_parity
  }
}
place_ports_in_order $ring_pins right $side_pin_layer \
  [expr {$core_margin + 1.0}] [expr {$die_height - $core_margin - 1.0}]

# Load and retire ports face the centre channel, lane by lane
set lane_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend lane_pins "load_data\[[expr {4 * $lane + $bit}]\]"
  }
  lappend lane_pins "retire_data\[$lane\]" "retire_data\[[expr {32 + $lane}]\]"
}
set control_pins [concat load_valid [bus_bits load_column 6] retire_valid [port_names seq_*]]

# Clock, reset and scan sit at the spine end of the channel edge, nearest the die centre
set test_pins [concat rst_n clk scan_en [bus_bits scan_in $scan_chains] [bus_bits scan_out $scan_chains]]
set split [expr {$core_left + 0.78 * ($core_right - $core_left)}]
place_ports_in_order [concat $lane_pins $control_pins] bottom $bottom_pin_layer \
  [expr {$core_left + 1.0}] $split
place_ports_in_order $test_pins bottom $bottom_pin_layer $split [expr {$core_right - 1.0}]
