# Metal ECO picture

# Read the views and the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Keep only the changed nets' wires in the session, over the cells of the west strip
set changed [dict create]
set file [open $::env(PICTURE_CHANGES)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^net \S+ (\S+)$} $line -> name]} {
    dict set changed $name 1
  }
}
close $file
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Picture: [dict size $changed] changed nets"
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(PICTURE)
puts "Picture: $::env(PICTURE)"
