# Metal ECO helpers

# Report the worst setup and hold path through each of the given nets at both corners
proc report_patch_paths {names file_name} {
  file delete -force $file_name
  set names [lsort $names]
  foreach corner {ss ff} side {max min} {
    foreach name $names {
      set file [open $file_name a]
      puts $file "Through $name at [string toupper $corner], [expr {$side eq "max" ? "setup" : "hold"}]"
      close $file
      report_checks -through [get_nets $name] -path_delay $side -corner $corner -format end >> $file_name
    }
  }
}
