# Flipped revision bit timing

# Stop with a plain message on any error, so that the wrapper reads a failure
proc fail {message} {
  puts "flipped: error $message"
  exit 1
}

# Read a setting from the wrapper
proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "no setting $name"
  }
  return $::env($name)
}

# Print one path's slack, ends and clocks
proc print_path {label path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts [format "flipped: %s slack_ps %.1f from %s (%s) to %s (%s)" $label [get_property $path slack] \
    [get_full_name $start] [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [get_full_name $end] [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]]
}

set corner [setting FLIPPED_CORNER]
set side [expr {$corner eq "FF" ? "min" : "max"}]
set_thread_count [setting FLIPPED_THREADS]

# Read the views, the libraries of one corner and the routed layout
foreach lef [setting FLIPPED_LEFS] {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
foreach lib [setting FLIPPED_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_def [setting FLIPPED_DEF]} message]} {
  fail "cannot read [setting FLIPPED_DEF]: $message"
}

# Read the constraints with the routed clock trees propagated, and extract the wires
set ::clock_tree_built 1
if {[catch {read_sdc [setting FLIPPED_SDC]} message]} {
  fail "cannot read [setting FLIPPED_SDC]: $message"
}
set_propagated_clock [all_clocks]
source [setting FLIPPED_LAYER_RC]
set_extraction_rules_file [setting FLIPPED_RULES]
extract_parasitics -for_timing -ext_model_file [setting FLIPPED_RULES]

# Time each join's worst path, or give the arrival at its output where no check holds it
set joins [get_cells -quiet u_registers.u_revision_join_*.u_gate]
puts "flipped: corner $corner joins [llength $joins]"
foreach join $joins {
  set pin [get_pins [get_full_name $join]/Y]
  set name [get_full_name $join]
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  if {[llength $paths]} {
    print_path "join $name $side" [lindex $paths 0]
    continue
  }
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    puts [format "flipped: join %s %s unchecked arrival_ps %.1f" $name $side [tcl::mathfunc::min {*}$arrivals]]
  } else {
    puts "flipped: join $name $side none"
  }
}

# Time the worst path of the register port's crossing, for comparison
set paths [find_timing_paths -from [get_clocks reg_clk] -to [get_clocks clk] -path_delay $side -group_path_count 1]
if {[llength $paths]} {
  print_path "crossing $side" [lindex $paths 0]
} else {
  puts "flipped: crossing $side none"
}
puts "flipped: done"
