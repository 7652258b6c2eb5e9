# Top floorplan

# Find the partitions
set engines {}
foreach inst [get_cells -filter "ref_name == ldpc_engine" *] {
  lappend engines [get_full_name $inst]
}
set engines [lsort -dictionary $engines]
set edge_unit [get_full_name [get_cells -filter "ref_name == ldpc_edge" *]]
lassign [master_size [lindex $engines 0]] engine_width engine_height
lassign [master_size $edge_unit] edge_width edge_height

# Size the die from the partitions
# Two engine rows and the centre channel set the height, the aspect the width. The west
# column, as wide as the east strip, holds the edge unit, so the engines sit symmetric
# about the die's centre line and mirrored copies see the reserved bands alike.
set die_height [expr {[snap_up [expr {2 * $engine_height + $centre_channel}] $row_height] + 2 * $core_margin}]
set die_width [expr {$die_aspect * $die_height}]
set column [expr {$east_strip_share * $die_width}]
set spine [expr {$die_width - 2 * $column - 2 * $engine_width}]
puts [format "Plan: die %.1f x %.1f um, columns of %.1f um, spine %.1f um" $die_width $die_height $column $spine]
if {$spine < $spine_minimum} {
  error "the engines leave a spine of [format %.1f $spine] um, under $spine_minimum um"
}
if {$column - $edge_channel - $edge_width < $core_margin || $edge_height > $die_height - 2 * $core_margin} {
  error "the edge unit of [format {%.1f x %.1f} $edge_width $edge_height] um does not fit the west column"
}
# Keep the die width 0.024 um past a multiple of the 48 nm M4 and M5 pitch, with a core of
# whole sites, so that engines of both columns land on their tracks at mirrored places.
set core_width [expr {[snap_down [expr {$die_width - 2 * $core_margin - 4 * $site_width}] [expr {8 * $site_width}]] + 4 * $site_width}]
make_die $core_width [expr {$die_height - 2 * $core_margin}] $core_margin $signal_layers
set die [[current_block] getDieArea]
set die_width [to_microns [$die dx]]
set die_height [to_microns [$die dy]]

# Size the west column as the ECO sizes the east strip, in whole sites rounded up
# The west engines then start on the first M4 and M5 track past it, so the mirrored east
# engines end before the reduced outline's east edge.
set column [snap_up [expr {$east_strip_share * $die_width}] $site_width]
set engine_track_pitch 0.048

# Place the engines around the ring
# The west column goes first, and each east engine mirrors the place that the west one
# took on its tracks, so the two columns stay exactly symmetric.
set north_y [expr {$core_margin + $engine_height + $centre_channel}]
set west_x $column
foreach side {west east} {
  foreach engine $engines place $ring_places {
    lassign $place column_side row orientation
    if {$column_side ne $side} {
      continue
    }
    set x [expr {$side eq "west" ? [snap_up $column $engine_track_pitch] : $die_width - $west_x - $engine_width}]
    set y [expr {$row eq "north" ? $north_y : $core_margin}]
    fix_macro $engine $x $y $orientation 0
    if {$side eq "west"} {
      set west_x [to_microns [[[[current_block] findInst $engine] getBBox] xMin]]
    }
  }
}

# Stop on an engine that reaches into the east strip
foreach engine $engines {
  set east_edge [to_microns [[[[current_block] findInst $engine] getBBox] xMax]]
  if {$east_edge > $die_width - $column + 1e-6} {
    error "$engine reaches [format %.3f $east_edge] um, into the east strip from [format %.3f [expr {$die_width - $column}]] um"
  }
}

# Stand the edge unit in the west column, centred on the centre channel
set edge_x [expr {$column - $edge_channel - $edge_width}]
set edge_y [snap_down [expr {($die_height - $edge_height) / 2}] $row_height]
fix_macro $edge_unit $edge_x $edge_y R0 0

# Stop on a partition whose supply landings miss the engines' lattice
set lattice [die_landing_phase [[current_block] findInst [lindex $engines 0]]]
foreach name [concat $engines $edge_unit] {
  set phase [die_landing_phase [[current_block] findInst $name]]
  if {$phase != $lattice} {
    error "$name lands VDD at [to_microns $phase] um past the lattice, where the engines land it at [to_microns $lattice] um"
  }
}
puts "Landings: VDD on the die every $landing_pitch um from [to_microns $lattice] um"
place_taps $partition_halo

# Reserve the M7 bands over the engines
# The bands lie at the same share of each engine's width, counted from its own west
# edge, and mirror with it, so they are symmetric about the die's centre line. Their
# edges are rounded once in the engine's frame, so that both engines of a column give
# the same band to the database unit. R180 flips x as MY does.
set bands {}
foreach engine $engines {
  set inst [[current_block] findInst $engine]
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  foreach band [engine_m7_bands $engine_width] {
    lassign [lmap edge $band {to_dbu $edge}] from to
    if {$flipped} {
      lappend bands [list [expr {[$box xMax] - $to}] [expr {[$box xMax] - $from}]]
    } else {
      lappend bands [list [expr {[$box xMin] + $from}] [expr {[$box xMin] + $to}]]
    }
  }
}

# Lay each band once, and stop on two that overlap
set bands [lsort -integer -index 0 [lsort -unique $bands]]
foreach band [lrange $bands 0 end-1] next [lrange $bands 1 end] {
  if {[lindex $next 0] < [lindex $band 1]} {
    error "M7 bands overlap: [lmap edge [concat $band $next] {to_microns $edge}] um"
  }
}
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
foreach band $bands {
  lassign $band from to
  odb::dbObstruction_create [current_block] $reserved $from [$die yMin] $to [$die yMax]
  puts [format "Reserved: %s from %.3f to %.3f um" $reserved_layer [to_microns $from] [to_microns $to]]
}

# Keep the east strip for the decision path
# The strip holds only the output pipeline's east rank, so that the ECO can take the strip
# away and move these cells west.
set strip_x [expr {$die_width - $column}]
set region [odb::dbRegion_create [current_block] east_strip]
odb::dbBox_create $region [to_dbu $strip_x] [to_dbu $core_margin] \
  [to_dbu [expr {$die_width - $core_margin}]] [to_dbu [expr {$die_height - $core_margin}]]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region east_strip]
set strip_cells 0
foreach inst [get_cells u_output_pipe.u_east_rank.*] {
  $group addInst [[current_block] findInst [get_full_name $inst]]
  incr strip_cells
}
puts "East strip: $strip_cells cells of the output pipeline's east rank"

# Soft metrics enter west, each beside its edge unit pin
foreach name [port_names sm_*] {
  set pin [[[current_block] findInst $edge_unit] findITerm $name]
  set box [$pin getBBox]
  place_pin -pin_name $name -layer $side_pin_layer -force_to_die_boundary \
    -location [list 0 [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Decisions leave east, centred on the centre channel
set centre [expr {$die_height / 2}]
set decision_pins [concat dec_valid dec_ready [bus_bits dec_data 64] dec_last dec_uncorrected]
place_ports_in_order $decision_pins right $side_pin_layer [expr {$centre - 30}] [expr {$centre + 30}]

# Register port, clocks, resets and scan on the south edge under the spine
# The core clock and reset sit at the die's centre line, the same distance from all four
# engines. The register port lies west of them and scan east, all far inside the west 92%.
set spine_left [expr {$column + $engine_width + 1.0}]
set spine_right [expr {$die_width - $column - $engine_width - 1.0}]
set register_pins [concat [port_names reg_req] [port_names reg_ack] [port_names reg_write] \
  [bus_bits reg_addr 8] [bus_bits reg_wdata 32] [bus_bits reg_rdata 32] reg_clk reg_rst_n]
set scan_pins [concat scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]
set centre_x [expr {$die_width / 2}]
place_ports_in_order $register_pins bottom $bottom_pin_layer $spine_left [expr {$centre_x - 1.0}]
place_ports_in_order {clk rst_n} bottom $bottom_pin_layer [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]
place_ports_in_order $scan_pins bottom $bottom_pin_layer [expr {$centre_x + 1.0}] $spine_right
