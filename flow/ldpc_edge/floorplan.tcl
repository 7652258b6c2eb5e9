# Edge unit floorplan

# Make the frozen outline, and report its utilization
report_core_utilization $core_width $core_height $core_utilization
make_die $core_width $core_height $core_margin $signal_layers
set core [[current_block] getCoreArea]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]
set core_right [to_microns [$core xMax]]
set die_height [to_microns [[[current_block] getDieArea] dy]]

# Stand the macros along the east edge of the core, pins west towards the logic
# The staging pair holds the north end, where the quantized metrics are written and the
# load stream is read, and the decision memory the south end. The middle of the east edge
# stays free for the ports that face the centre channel. The placer lifts each macro by a few
# nanometres so that its M4 pins sit on the M4 tracks, where the router can reach them.
set macros [ordered_macros $macro_cells $macro_order]
set macro_y $core_top
foreach macro [lrange $macros 0 end-1] {
  lassign [master_size $macro] macro_width macro_height
  set macro_y [expr {$core_bottom + [snap_down [expr {$macro_y - $macro_height - $core_bottom}] $row_height]}]
  fix_macro $macro [expr {$core_right - $macro_width}] $macro_y R0 0
}
set decisions [lindex $macros end]
lassign [master_size $decisions] macro_width macro_height
fix_macro $decisions [expr {$core_right - $macro_width}] $core_bottom R0 0
set free_bottom [expr {$core_bottom + $macro_height + $macro_halo}]
set free_top [expr {$macro_y - $macro_halo}]
place_taps $macro_halo

# Soft metrics enter on the west edge over its whole height, lane by lane
set metric_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} {
    lappend metric_pins sm_valid sm_first sm_ready
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend metric_pins "sm_data\[[expr {8 * $lane + $bit}]\]"
  }
}
place_ports_in_order $metric_pins left $side_pin_layer \
  [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# Centre channel ports on the east edge between the macros
# The top centres the unit on the centre channel, so the load, retire and decision lanes
# and the sequencer sit around the unit's mid-height. Configuration and counters, clock,
# reset and scan sit below them, towards the register block and the south pins.
set lane_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend lane_pins "load_data\[[expr {4 * $lane + $bit}]\]"
  }
  lappend lane_pins "retire_data\[$lane\]" "retire_data\[[expr {32 + $lane}]\]"
}
set channel_pins [concat [port_names seq_*] [port_names dec_*] \
  load_valid [bus_bits load_column 6] retire_valid $lane_pins]
set register_pins [concat [bus_bits scan_out $scan_chains] [bus_bits scan_in $scan_chains] \
  scan_en rst_n clk [port_names cfg_*] [port_names stat_*]]
set middle [expr {$die_height / 2}]
place_ports_in_order $channel_pins right $side_pin_layer [expr {$middle - 32}] [expr {$middle + 32}]
place_ports_in_order $register_pins right $side_pin_layer $free_bottom [expr {$middle - 33}]
