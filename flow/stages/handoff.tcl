# Top hand-off stage

# Write one corner's abstract, timing view and clock arrival
# The partition views stage serves the top as it is, writing into the hand-off folder, and
# leaves the routed wires extracted.
set ::env(VIEW_DIR) $::env(HANDOFF_DIR)
source $::env(FLOW_DIR)/stages/views.tcl

# Write the parasitics that the timing view was made from
write_spef $view_file.$corner.spef
puts "Parasitics: $view_file.$corner.spef"

# Open the reserved M7 bands in the abstract
# The abstract blocks every layer that the layout uses over the whole die, but the chip routes its
# lane buses through the bands, which hold no shape of the design. The M7 obstruction is cut into
# the strips between the bands, which the floorplan marks as M7 obstructions.
if {$corner eq "SS"} {
  set block [current_block]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
    }
  }
  set bands [lsort -real -index 0 $bands]
  if {[llength $bands] == 0} {
    error "Abstract: the layout marks no reserved M7 band"
  }
  set y_min [to_microns [$die yMin]]
  set y_max [to_microns [$die yMax]]
  set strips {}
  set from [to_microns [$die xMin]]
  foreach band $bands {
    if {[lindex $band 0] > $from} {
      lappend strips "     RECT  $from $y_min [lindex $band 0] $y_max ;"
    }
    set from [lindex $band 1]
  }
  if {[to_microns [$die xMax]] > $from} {
    lappend strips "     RECT  $from $y_min [to_microns [$die xMax]] $y_max ;"
  }

  # Replace the whole-die M7 rectangle
  set file [open $view_file.lef]
  set text [read $file]
  close $file
  set pattern {(\n    LAYER M7 ;\n)     RECT [^\n]*;\n}
  if {[regsub $pattern $text "\\1[join $strips \n]\n" text] != 1} {
    error "Abstract: no single M7 obstruction found in $view_file.lef"
  }
  set file [open $view_file.lef w]
  puts -nonewline $file $text
  close $file
  puts "Abstract: M7 open over [llength $bands] reserved bands, [llength $strips] obstruction strips"
}
