# Snapshot ECO helpers

# Spare cells
# Each site gets one cell of every kind, with every input on a tie of its own site, so that a
# later fix in metal finds a flop and a few gates close together.
set spare_kinds {SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_sites_spine 10
set spare_sites_channel 10
set spare_sites_beside 5

# Density of the new cells' placement
# Placed by their neighbours alone, the patch crowded the strip west of the edge unit, and a
# global route of the whole reduced top overflowed by 165 tracks there. Placed by the global
# placer at this density, with every other cell locked, it overflowed by 4.
set patch_density 0.5

# Clock leaves take at most this many new flops each
set clock_leaf_load_limit 6

set patch_ties {}

# Return the net that a patch reference names, making it where it is new
proc reference_net {reference} {
  set block [current_block]
  set kind [lindex $reference 0]
  switch -- $kind {
    new {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      lassign $reference kind inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name in the routed database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::block_name_prefix[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [port_net [lindex $reference 1]]

      # Load the port's own buffer rather than the port
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
          return [[lindex [output_iterms [$iterm getInst]] 0] getNet]
        }
      }
      return $net
    }
    const {
      set master [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set name "${::block_name_prefix}tie_[llength $::patch_ties]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      lappend ::patch_ties $tie
      set net [odb::dbNet_create $block "${name}_net"]
      [lindex [output_iterms $tie] 0] connect $net
      return $net
    }
  }
  error "unknown patch reference $reference"
}

# Remove the gates that drove only a net that lost its last load, back to the registers
# Returns the removed cells' names and adds the nets that lost a load to the named list.
proc remove_dead_logic {net touched_name} {
  upvar $touched_name touched
  set removed {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set removable 1
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [llength [output_iterms $inst]] != 1} {
        set removable 0
      }
    }
    if {!$removable} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
          lappend touched [$input getName]
          if {[lsearch -exact $pending $input] < 0} {
            lappend pending $input
          }
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# List the instances whose names match a pattern
proc instances_matching {pattern} {
  set found {}
  foreach inst [[current_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Return the mean centre of some placed cells
proc cells_centroid {insts} {
  if {[llength $insts] == 0} {
    error "no cells to take a centre from"
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Place new cells at the mean place of the cells that they connect, repeated so that cells
# joined only to other new cells settle between their placed neighbours
proc spread_near_neighbours {insts fallback iterations} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] $fallback
  }
  set fixed [dict create]
  set links [dict create]
  foreach inst $insts {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set neighbour_name [$neighbour getName]
        if {$neighbour_name eq $name} {
          continue
        }
        if {[dict exists $moving $neighbour_name]} {
          lappend others $neighbour_name
        } elseif {[$neighbour isPlaced]} {
          set box [$neighbour getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
    }
    dict set fixed $name [list $sum_x $sum_y $count]
    dict set links $name $others
    if {$count > 0} {
      dict set moving $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  for {set round 0} {$round < $iterations} {incr round} {
    set next [dict create]
    dict for {name place} $moving {
      lassign [dict get $fixed $name] sum_x sum_y count
      foreach other [dict get $links $name] {
        lassign [dict get $moving $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      dict set next $name [expr {$count > 0 ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $place}]
    }
    set moving $next
  }
  set block [current_block]
  foreach inst $insts {
    lassign [dict get $moving [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Place some cells by the global placer, with every other placed cell locked
proc place_among_locked {insts density} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[current_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -incremental -density $density -skip_io
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Follow a net through buffers and inverters to the next scan input, or to a scan output port
# Returns {flop ITERM}, {port NAME} or nothing.
proc next_chain_element {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$inst getMaster]]} {
      return [list flop $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
      set found [next_chain_element [[lindex [output_iterms $inst] 0] getNet]]
      if {[llength $found] > 0} {
        return $found
      }
    }
  }
  return {}
}

# List each chain's length and the top's own flops on it, in chain order
proc top_chain_flops {chains} {
  set result [dict create]
  foreach chain $chains {
    lassign [partition_segment "scan_in\[$chain\]"] net length location
    set flops {}
    while {1} {
      set element [next_chain_element $net]
      if {[llength $element] == 0} {
        error "chain $chain stops at net [$net getName]"
      }
      if {[lindex $element 0] eq "port"} {
        break
      }
      set inst [[lindex $element 1] getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    dict set result $chain [list [expr {$length + [llength $flops]}] $flops]
  }
  return $result
}

# Find the spare sites: along the spine and the centre channel, and beside the register block
# and the output pipe
proc spare_sites {} {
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
  set west_edge {}
  set east_edge {}
  set south_top {}
  set north_bottom {}
  foreach box $engines {
    if {([$box xMin] + [$box xMax]) / 2 < $centre_x} {
      lappend west_edge [$box xMax]
    } else {
      lappend east_edge [$box xMin]
    }
    lappend south_top [$box yMax]
    lappend north_bottom [$box yMin]
  }
  set spine_x [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2}]
  set south_top [lsort -integer $south_top]
  set north_bottom [lsort -integer $north_bottom]
  set channel_y [expr {([lindex $south_top 0] + [lindex $north_bottom end]) / 2}]

  set sites {}
  set margin [to_dbu 10]
  set span [expr {[$die yMax] - [$die yMin] - 2 * $margin}]
  for {set index 0} {$index < $::spare_sites_spine} {incr index} {
    lappend sites [list $spine_x [expr {[$die yMin] + $margin + $span * $index / ($::spare_sites_spine - 1)}]]
  }
  set west [tcl::mathfunc::min {*}[lmap box $engines {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $engines {$box xMax}]]
  set east [expr {min($east, [$die xMax]) - $margin}]
  set west [expr {$west + $margin}]
  for {set index 0} {$index < $::spare_sites_channel} {incr index} {
    lappend sites [list [expr {$west + ($east - $west) * $index / ($::spare_sites_channel - 1)}] $channel_y]
  }

  # Beside a block, the sites are the places of its own cells, evenly picked in the order of
  # their height, since the register block wraps around the edge unit's south-west corner and
  # its centre lies inside the edge unit
  foreach pattern {u_registers.* u_output_pipe.*} {
    set places {}
    foreach inst [instances_matching $pattern] {
      lappend places [$inst getLocation]
    }
    set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]
    set count [llength $places]
    for {set index 0} {$index < $::spare_sites_beside} {incr index} {
      lappend sites [lindex $places [expr {($count * (2 * $index + 1)) / (2 * $::spare_sites_beside)}]]
    }
  }
  return $sites
}

# Add the spare cells at each site, inputs on the site's tie, and keep the gates from repair
proc add_spare_cells {sites kinds tie_master} {
  set block [current_block]
  set db [ord::get_db]
  set cells {}
  set flops {}
  foreach site $sites index [count_up [llength $sites]] {
    lassign $site x y
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${index}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${index}_tie_net"]
    [lindex [output_iterms $tie] 0] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend cells $tie
    foreach master_name $kinds {
      set master [$db findMaster $master_name]
      set kind [regsub {_ASAP7.*$} $master_name ""]
      set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      if {[is_scan_flop $master]} {
        [$inst findITerm D] connect $tie_net
        lappend flops $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts "Spares: [llength $cells] cells at [llength $sites] sites, [llength $flops] of them flops"
  return [dict create cells $cells flops $flops]
}

# Tell whether a net is driven from a port through plain buffers alone, so that a flop on it is
# clocked as the port's own flops, behind no clock gate
proc buffered_from_port {net port} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getMaster]]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
}

# Connect each flop's clock to the nearest clk leaf, by the place of the leaf's buffer, a few new
# flops a leaf
# A leaf can spread its flops over 100 um of the strip west of the edge unit, so the nearest
# flop's leaf may have its buffer far away.
proc hang_on_clock_leaves {flops limit} {
  set leaves [dict create]
  foreach register [all_registers -clock [get_clocks clk] -edge_triggered] {
    set inst [[current_block] findInst [get_full_name $register]]
    if {$inst eq "NULL" || [lsearch -exact $flops $inst] >= 0} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    if {![buffered_from_port $net clk]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict set leaves [$net getName] [list $x $y $net]
      }
    }
  }
  set added [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf leaf_x leaf_y net
      if {[dict exists $added $name] && [dict get $added $name] >= $limit} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no clock leaf left for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    dict incr added [$best getName]
  }
  puts "Clock: [llength $flops] flops on [dict size $added] of [dict size $leaves] leaves"
  return [dict keys $added]
}

# Insert flops into chains, each group before the chain's own flop nearest to the group
proc insert_before {flops sink_inst} {
  set block [current_block]
  set sink [$sink_inst findITerm SI]
  set previous [$sink getNet]
  set enable [[$sink_inst findITerm SE] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_scan"]
    }
    set previous [$output getNet]
  }
  $sink disconnect
  $sink connect $previous
  return [list [$previous getName] [$enable getName]]
}

# Return the chain flop nearest to a place, among the given chains, as {chain inst}
proc nearest_chain_flop {chains x y} {
  set best {}
  set best_distance 0
  dict for {chain entry} $chains {
    foreach inst [lindex $entry 1] {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {[llength $best] == 0 || $distance < $best_distance} {
        set best [list $chain $inst]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Stitch the new flops into the chains that hold top flops
# Spare flops join the chain flop nearest to them one by one. The new registers then fill the
# chains up to even lengths, in serpentine groups, each group before the nearest flop of its
# chain.
proc stitch_into_chains {registers spares chains} {
  set nets {}
  set open [dict create]
  dict for {chain entry} $chains {
    if {[llength [lindex $entry 1]] > 0} {
      dict set open $chain $entry
    }
  }
  set lengths [dict create]
  dict for {chain entry} $open {
    dict set lengths $chain [lindex $entry 0]
  }
  foreach inst $spares {
    lassign [$inst getLocation] x y
    lassign [nearest_chain_flop $open $x $y] chain sink
    set nets [concat $nets [insert_before [list $inst] $sink]]
    dict incr lengths $chain
  }
  set places {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend places [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set ordered [serpentine_order $places 5.4]
  set counts [fill_chains [dict values $lengths] [llength $ordered]]
  set start 0
  foreach chain [dict keys $lengths] count $counts {
    if {$count == 0} {
      continue
    }
    set group [lrange $ordered $start [expr {$start + $count - 1}]]
    incr start $count
    lassign [cells_centroid $group] x y
    lassign [nearest_chain_flop [dict create $chain [dict get $open $chain]] $x $y] chain sink
    set nets [concat $nets [insert_before $group $sink]]
    dict incr lengths $chain $count
  }
  set report {}
  dict for {chain length} $lengths {
    lappend report "$chain:$length"
  }
  puts "Scan: [llength $registers] new and [llength $spares] spare flops stitched, chains [join $report {, }]"
  return [dict create nets $nets lengths $report]
}
