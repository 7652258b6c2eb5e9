# Top clock tree stage

# Build the tree and repair as every level does
source $::env(FLOW_DIR)/stages/cts.tcl

# Find the tree's nets from the clock port down to each partition's clock pin
set partition_trunk {}
foreach inst [[current_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $partition_clock_pin]
  while {1} {
    set net [$iterm getNet]
    dict set partition_trunk [$net getName] 1
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set iterm [$driver findITerm A]
  }
}

# Delay each branch that leaves those nets for the top's own registers
# The tree builder balances a partition's pin by the earliest register of its view, on
# placement estimates that price the top's deeper tree slower than its extraction. The clock
# settings list the delay cells, if any, that bring the top's registers back to the
# partitions' in flat timing.
set delayed 0
foreach name [dict keys $partition_trunk] {
  foreach iterm [[[current_block] findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $partition_trunk [[[lindex [output_iterms $inst] 0] getNet] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach cell $register_branch_delay {
      insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/A"] \
        -buffer_name clkbuf_register_delay_$delayed -net_name clknet_register_delay_$delayed \
        -location [list [to_microns $x] [to_microns $y]]
      incr delayed
    }
  }
}
puts "Register branches: $delayed delay buffers ahead of the top's own registers"

# Repair hold against the moved registers at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Check and report again
check_placement
check_macros
check_supplies
save_stage cts
estimate_parasitics -placement
report_paths cts
report_closed cts $corners [latency_figures clk $corners]
