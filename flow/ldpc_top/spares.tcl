# Top spare and revision cells

# Return the centre of a placed instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the median place of some instances, in database units
proc median_place {insts} {
  if {[llength $insts] == 0} {
    error "no cells to take a median place from"
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $insts] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# List the instances whose names match a pattern
proc insts_matching {pattern} {
  set found {}
  foreach inst [[current_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# List the logic cells in the fan-in of the D pins of the given registers, back to registers,
# ties, blocks and ports
proc data_cone {registers} {
  set cone [dict create]
  set pending {}
  foreach register $registers {
    set net [[$register findITerm D] getNet]
    if {$net eq "NULL"} {
      error "[$register getName] has no data input"
    }
    lappend pending $net
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $cone [$inst getName]] || [$master isSequential] || [$master isBlock]
          || [string match TIE* [$master getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict values $cone]
}

# Keep some cells inside a square around a place, as a group of their own
# Other cells may share the square, so that it costs the placer no room.
proc keep_in_square {name insts x y size} {
  set half [expr {[to_dbu $size] / 2}]
  set region [odb::dbRegion_create [current_block] $name]
  odb::dbBox_create $region [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Square: %d cells of %s within %.1f um of %.3f %.3f" [llength $insts] $name [expr {$size / 2}] \
    [to_microns $x] [to_microns $y]]
}

# Legalize the given cells alone, with every other placed cell locked
proc legalize_alone {insts} {
  set listed [dict create]
  foreach inst $insts {
    dict set listed [$inst getName] 1
  }
  set locked {}
  foreach inst [[current_block] getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $listed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Fix cells where they stand, and keep repair from sizing, merging or removing the gates and ties
# Flops stay free, since the chains and the clock tree still have to reconnect their pins.
proc hold_in_place {insts} {
  foreach inst $insts {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# List the boxes of the fixed cells and blocks within a distance of a place
proc fixed_boxes_near {x y reach} {
  set boxes {}
  foreach inst [[current_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Return the free spot of a width on the rows nearest a place, as {x y orientation}
# Rows are tried in the order of their distance, and along each row the sites outward from
# the place, until a spot clears every box given.
proc free_row_spot {x y width boxes reach} {
  set site [to_dbu $::site_width]
  set rows {}
  foreach row [[current_block] getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) <= $reach && [$box xMax] - [$box xMin] >= $width} {
      lappend rows [list [expr {abs($row_y - $y)}] $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set origin [$box xMin]
    set first [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach left [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set clear 1
        foreach other $boxes {
          lassign $other x0 y0 x1 y1
          if {$left < $x1 && $right > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  error "no free spot of [to_microns $width] um within [to_microns $reach] um of [to_microns $x] [to_microns $y]"
}

# Stand each revision cell's two ties and its join gate side by side near a place
# A later change in metal alone moves a bit to the other tie of its cell, so the pair stands
# beside its join. Each bit takes the free spot nearest the place, and the cells that stood
# there are legalized around it afterwards.
proc place_revision_cells {bits cell_prefix join_prefix x y reach} {
  set block [current_block]
  set boxes [fixed_boxes_near $x $y [expr {2 * $reach}]]
  set cells {}
  foreach bit $bits {
    set group {}
    set width 0
    foreach name [list ${cell_prefix}${bit}.u_high ${cell_prefix}${bit}.u_low ${join_prefix}${bit}.u_gate] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no revision cell $name"
      }
      lappend group $inst
      incr width [[$inst getMaster] getWidth]
    }
    lassign [free_row_spot $x $y $width $boxes $reach] left bottom orientation
    foreach inst $group {
      $inst setOrient $orientation
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    set box [[lindex $group 0] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] $left [$box yMax]]
    set cells [concat $cells $group]
  }
  puts "Revision cells: [llength $cells] cells of [llength $bits] bits near [format {%.3f %.3f} [to_microns $x] [to_microns $y]]"
  return $cells
}

# Find release 1.1's spare sites: along the spine and the centre channel, and beside the
# register block and the output pipe
# Beside a block, the sites are the places of its own cells, evenly picked in the order of
# their height, since the register block wraps around the edge unit and its centre may lie
# inside the edge unit.
proc release_spare_sites {spine_count channel_count beside_count beside_patterns} {
  set block [current_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_engine"} {
      lappend engines [$inst getBBox]
    }
  }
  if {[llength $engines] != 4} {
    error "found [llength $engines] engines"
  }

  # Find the spine between the engine columns and the channel between their rows
  set west_edges {}
  set east_edges {}
  set south_tops {}
  set north_bottoms {}
  foreach box $engines {
    if {([$box xMin] + [$box xMax]) / 2 < $centre_x} {
      lappend west_edges [$box xMax]
    } else {
      lappend east_edges [$box xMin]
    }
    lappend south_tops [$box yMax]
    lappend north_bottoms [$box yMin]
  }
  set spine_x [expr {([tcl::mathfunc::max {*}$west_edges] + [tcl::mathfunc::min {*}$east_edges]) / 2}]
  set channel_y [expr {([tcl::mathfunc::min {*}$south_tops] + [tcl::mathfunc::max {*}$north_bottoms]) / 2}]

  # Spread sites along each, 10 um inside its ends
  set sites {}
  set margin [to_dbu 10]
  set span [expr {[$die yMax] - [$die yMin] - 2 * $margin}]
  foreach index [count_up $spine_count] {
    lappend sites [list spine $spine_x [expr {[$die yMin] + $margin + $span * $index / ($spine_count - 1)}]]
  }
  set west [expr {[tcl::mathfunc::min {*}[lmap box $engines {$box xMin}]] + $margin}]
  set east [expr {min([tcl::mathfunc::max {*}[lmap box $engines {$box xMax}]], [$die xMax]) - $margin}]
  foreach index [count_up $channel_count] {
    lappend sites [list channel [expr {$west + ($east - $west) * $index / ($channel_count - 1)}] $channel_y]
  }

  # Pick places of each block's own cells
  foreach {place pattern} $beside_patterns {
    set places {}
    foreach inst [insts_matching $pattern] {
      lappend places [$inst getLocation]
    }
    set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
    set count [llength $places]
    if {$count < $beside_count} {
      error "$count cells match $pattern, too few for $beside_count spare sites"
    }
    foreach index [count_up $beside_count] {
      lappend sites [list $place {*}[lindex $places [expr {($count * (2 * $index + 1)) / (2 * $beside_count)}]]]
    }
  }

  # Keep every site inside the reduced outline's core, so that the outline ECO moves none
  # The east strip's fence starts at the reduced die's east edge, and the reduced core ends
  # the base's core margin west of it. A site picked from the output pipeline's cells by that
  # edge is moved west until its cells, legalized around it, stay clear of it.
  set region [$block findRegion east_strip]
  if {$region eq "NULL"} {
    error "no east_strip region for the spare sites"
  }
  set core [$block getCoreArea]
  set strip_west [tcl::mathfunc::min {*}[lmap box [$region getBoundaries] {$box xMin}]]
  set kept_east [expr {$strip_west - ([$die xMax] - [$core xMax]) - [to_dbu 5]}]
  set kept {}
  foreach site $sites {
    lassign $site place x y
    if {$x > $kept_east} {
      puts "Spare site by $place moved west from [format %.3f [to_microns $x]] to [format %.3f [to_microns $kept_east]] um"
      set x $kept_east
    }
    lappend kept [list $place $x $y]
  }
  return $kept
}

# Add the spare cells of one site, with every input on the site's own tie
# A spare flop takes the core clock and the scan enable, and holds its own state until the
# chains are stitched, so the tree and the chains take it in as any other flop.
proc add_spare_site {index x y kinds tie_master clock_net enable_net} {
  set block [current_block]
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${index}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${index}_tie_net"]
  [lindex [output_iterms $tie] 0] connect $tie_net
  set cells [list $tie]
  set names {}
  foreach master_name $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    # Number a kind that a site holds more than once
    set name "spare_${index}_[regsub {_ASAP7.*$} $master_name {}]"
    set copies [llength [lsearch -all -exact $names $name]]
    lappend names $name
    if {$copies > 0} {
      append name _$copies
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend cells $inst
    if {[is_scan_flop $master]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
      set output [odb::dbNet_create $block "${name}_QN"]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $cells
}

# Write the spare sites with their places, kinds and cells, one line each
proc write_spare_sites {file_name sites} {
  set file [open $file_name w]
  puts $file "site\tplace\tx_um\ty_um\tcells"
  foreach site $sites {
    lassign $site index place x y cells
    puts $file [format "spare_%d\t%s\t%.3f\t%.3f\t%s" $index $place [to_microns $x] [to_microns $y] \
      [join [lmap inst $cells {$inst getName}] " "]]
  }
  close $file
}

# Stop on a revision cell or spare that is missing, no longer fixed, or a gate or tie open to repair
proc check_held_cells {names} {
  set block [current_block]
  set missing {}
  set loose {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
    } elseif {[$inst getPlacementStatus] ne "FIRM" || (![[$inst getMaster] isSequential] && ![$inst isDoNotTouch])} {
      lappend loose $name
    }
  }
  if {[llength $missing] > 0 || [llength $loose] > 0} {
    error "held cells: [llength $missing] missing ([lrange $missing 0 4]), [llength $loose] not fixed and kept ([lrange $loose 0 4])"
  }
  puts "Held cells: [llength $names] in place and kept"
}

# Return the mean centre of some placed cells, in database units
proc cells_centre {insts} {
  if {[llength $insts] == 0} {
    error "no cells to take a centre from"
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Return the distance from each revision cell to the read multiplexer's centre, in microns
proc revision_distances {cells mux} {
  lassign [cells_centre $mux] x y
  set distances {}
  foreach inst $cells {
    lassign [inst_centre $inst] cell_x cell_y
    lappend distances [$inst getName] [expr {hypot($cell_x - $x, $cell_y - $y) / [[current_block] getDbUnitsPerMicron]}]
  }
  return $distances
}
