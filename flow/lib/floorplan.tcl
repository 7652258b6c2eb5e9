# Floorplan helpers

set site_width 0.054
set row_height 0.27

# Report the utilization of a fixed core, and stop more than 2 points off the starting target
proc report_core_utilization {core_width core_height target} {
  set area [expr {[cell_area_after_scan_swap] + [macro_area]}]
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  puts [format "Core: %.1f um2 of cells after the scan swap and macros, %.1f%% of %.2f x %.2f um, target %s%%" \
    $area $utilization $core_width $core_height $target]
  if {abs($utilization - $target) > 2.0} {
    error [format "the core is %.1f%% used, more than 2 points from %s%%" $utilization $target]
  }
}

# Make the die with a core of the given size inside an even margin, then rows, tracks and layers
proc make_die {core_width core_height margin signal_layers} {
  set core_width [snap_down $core_width $::site_width]
  set core_height [snap_down $core_height $::row_height]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers
  puts [format "Die: %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
}

# List the macro instances of the given cells, those matching the patterns first, in their order
proc ordered_macros {cells order} {
  set macros {}
  foreach pattern [concat $order *] {
    foreach inst [get_cells -filter "ref_name =~ $cells" $pattern] {
      set name [get_full_name $inst]
      if {$name ni $macros} {
        lappend macros $name
      }
    }
  }
  return $macros
}

# Place a macro at a corner and orientation, and fix it
# Without exact, the placer moves it by a few nanometres so that its pins sit on the tracks.
proc fix_macro {name x y orientation {exact 1}} {
  if {$exact} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  [[current_block] findInst $name] setPlacementStatus FIRM
  set box [[[current_block] findInst $name] getBBox]
  puts [format "Macro: %s at %.3f %.3f %s" $name [to_microns [$box xMin]] [to_microns [$box yMin]] $orientation]
}

# Return a master's width and height
proc master_size {inst_name} {
  set master [[[current_block] findInst $inst_name] getMaster]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# Cut rows around the macros and place taps
proc place_taps {halo} {
  tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo
}
