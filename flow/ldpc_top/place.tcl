# Top placement

# Apply the tool's own settings that make names for the top
foreach script [setting PNR_SETTINGS] {
  source $script
}
source $::env(FLOW_DIR)/$::env(LEVEL)/spares.tcl

# Keep the revision cells and their joins from repair
# Repair takes out a tie whose loads a neighbouring tie can serve, which would leave a
# revision bit without the tie pair of its own that a later metal change needs.
set revision_bits {0 1 2 3 8}
set revision_cells {}
foreach bit $revision_bits {
  lappend revision_cells u_registers.u_revision_$bit.u_high u_registers.u_revision_$bit.u_low \
    u_registers.u_revision_join_$bit.u_gate
}
set_dont_touch [get_cells $revision_cells]

# Bound the fanout, which gives the scan enable and the reset their buffer trees
set_max_fanout 24 [current_design]

# Place once with timing at the slow corner, and legalize
global_placement -timing_driven -density $place_density
detailed_placement

# Hold the read multiplexer together
# The read multiplexer is the logic in the fan-in of the read data registers' D pins, back to
# the registers and pins that it reads. Each bit follows the registers that feed it, which
# spread it over 160 um of the die, so a square around its median place keeps it and the read
# data registers in one spot. A revision bit's join beside it then has the path of any other
# read bit, from the address through the decode and the multiplexer.
set read_registers [insts_matching u_registers.read_data*]
set read_multiplexer [data_cone $read_registers]
puts "Read multiplexer: [llength $read_multiplexer] cells"
lassign [median_place $read_multiplexer] mux_x mux_y
set read_multiplexer_square 16.0
keep_in_square read_multiplexer [concat $read_registers $read_multiplexer] $mux_x $mux_y $read_multiplexer_square

# Add release 1.1's spare sites and two beside the read multiplexer
# Each 1.1 site holds a flop and a few gates, so that a later fix in metal finds them close
# together. The two sites beside the read multiplexer hold gates for one register's read
# path, one on each side of the square.
set spare_kinds {SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set read_spare_kinds {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set sites {}
foreach site [release_spare_sites 10 10 5 {registers u_registers.* output u_output_pipe.*}] {
  lappend sites [concat $site [list $spare_kinds]]
}
set read_offset [to_dbu [expr {$read_multiplexer_square / 2 + 2.0}]]
lappend sites [list read_multiplexer [expr {$mux_x - $read_offset}] $mux_y $read_spare_kinds]
lappend sites [list read_multiplexer [expr {$mux_x + $read_offset}] $mux_y $read_spare_kinds]

set clock_net [port_net clk]
set enable_net [port_net scan_en]
set spares {}
set placed_sites {}
foreach site $sites index [count_up [llength $sites]] {
  lassign $site place x y kinds
  set cells [add_spare_site $index $x $y $kinds $spare_tie $clock_net $enable_net]
  set spares [concat $spares $cells]
  lappend placed_sites [list $index $place $x $y $cells]
}
global_connect
legalize_alone $spares
hold_in_place $spares
puts "Spares: [llength $spares] cells at [llength $sites] sites"

# Stitch the scan chains by location, then place again with the new links
source $::env(FLOW_DIR)/$::env(LEVEL)/scan.tcl
global_placement -incremental -timing_driven -density $place_density

# Buffer long and heavy nets
repair_design

# Stand the revision cells at the read multiplexer's centre, and legalize the rest around them
# Repair has rebuilt parts of the multiplexer, so it is traced again.
set revision_reach 10.0
set read_multiplexer [data_cone $read_registers]
lassign [cells_centre $read_multiplexer] mux_x mux_y
set revision_insts [place_revision_cells $revision_bits u_registers.u_revision_ u_registers.u_revision_join_ \
  $mux_x $mux_y [to_dbu $revision_reach]]
detailed_placement

# Check the held cells, and stop on a revision cell beyond reach of the read multiplexer
check_held_cells [lmap inst [concat $revision_insts $spares] {$inst getName}]
set distances [revision_distances $revision_insts $read_multiplexer]
set farthest [tcl::mathfunc::max {*}[dict values $distances]]
puts [format "Revision cells: at most %.2f um from the read multiplexer's centre" $farthest]
if {$farthest > $revision_reach} {
  error "a revision cell lies [format %.2f $farthest] um from the read multiplexer, beyond $revision_reach um"
}
write_spare_sites [stage_file place spares] $placed_sites
