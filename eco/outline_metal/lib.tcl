# Revision bit helpers

# Name the cells of one revision bit
proc revision_tie_name {bit side} {
  return "u_registers.u_revision_$bit.u_$side"
}

proc revision_join_name {bit} {
  return "u_registers.u_revision_join_$bit.u_gate"
}

# Return the output pin of a tie cell
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin"
}

# Return high or low for the tie that drives a net, or an empty string for any other driver
proc tie_side {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match TIEHI* [$master getName]]} {
      return high
    }
    if {[string match TIELO* [$master getName]]} {
      return low
    }
  }
  return ""
}

# Read the moves from the settings, as a list of bit and side pairs
proc revision_moves {} {
  set moves {}
  foreach entry $::env(REVISION_MOVES) {
    if {![regexp {^(\d+)=(high|low)$} $entry -> bit side]} {
      error "cannot read the move '$entry', which must be BIT=high or BIT=low"
    }
    lappend moves $bit $side
  }
  if {[llength $moves] == 0} {
    error "no revision bit to move"
  }
  return $moves
}

# Record every cell's master, place and orientation
proc cell_record {} {
  set record {}
  foreach inst [[current_block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $record]
}

# Turn a routed net's wires into special wires of the same shapes
# The router moves other nets' wires to make way for the nets it routes, even where they are
# dont_touch, so every net that the change leaves alone is held this way while it routes.
proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Report the worst setup path at SS and hold path at FF through each join gate's output
proc report_join_paths {file_name} {
  file delete -force $file_name
  foreach corner {ss ff} side {max min} {
    foreach join_name [lsort [lmap inst [[current_block] getInsts] {
        expr {[string match u_registers.u_revision_join_*.u_gate [$inst getName]] ? [$inst getName] : [continue]}}]] {
      set file [open $file_name a]
      puts $file "Through $join_name/Y at [string toupper $corner], [expr {$side eq "max" ? "setup" : "hold"}]"
      close $file
      report_checks -through [get_pins $join_name/Y] -path_delay $side -corner $corner -format end >> $file_name
    }
  }
}
