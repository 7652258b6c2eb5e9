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

# Buffer again each port that setup repair left on logic, and keep the nets at the ports
# Repair takes out a port's buffer where that shortens a path, which leaves the pin on a gate
# or a flop. With the port's own net kept, later repairs size the buffer but keep it.
set port_buffer BUFx3_ASAP7_75t_SL
set rebuffered 0
set port_nets {}
foreach bterm [[current_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  if {[llength $logic] > 0 && [$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net \
      -load_pins [lmap iterm $logic {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    incr rebuffered
  } elseif {[llength $logic] > 0} {
    insert_buffer -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net -net [$net getName]
    incr rebuffered
  }
  lappend port_nets [[$bterm getNet] getName]
}
set_dont_touch [get_nets $port_nets]
puts "Port buffers: $rebuffered ports buffered again, [llength $port_nets] port nets kept"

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
