# Synthesis of one level

# Read the settings
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set blackboxes $::env(SYNTH_BLACKBOXES)
set sdc $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set work $::env(SYNTH_WORK)
set_thread_count $::env(SYNTH_THREADS)
puts "synthesis: $top from [llength $sources] files into $netlist"

# Libraries
# The cells come first, since the first file sets the units (ps, fF); the macros' views are in ns.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources and partitions
set options {}
foreach module $blackboxes {
    lappend options -blackbox $module
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend options -define $name=1
    }
}
read_rtl -top $top {*}$options {*}$sources

# Keep registers as written
# Registers pair by name with the RTL for the equivalence check and for sign-off's RTL check,
# and each holds the value of the source, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints at the slow corner
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates
# A gate whose enable synthesis proves constant would otherwise be removed.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep the mask revision cells and their join gates
# A tie and its join would otherwise fold into the read multiplexer as a constant.
set revision [get_cells -hierarchical -quiet -filter {full_name =~ *u_revision_*}]
puts "synthesis: [llength $revision] mask revision cells kept"
if {[llength $revision]} {
    set_dont_touch $revision
}

# Build
synthesize -stages $work/stages

# Reports
report_results > $work/results.txt
report_cell_usage > $work/cells.txt
report_estimate > $work/estimate.txt
report_checks -path_count 5 > $work/paths.txt
report_self_check > $work/self_check.txt

# Netlist and equivalence reference
write_netlist $netlist
write_reference -findings $work/reference.findings $work/reference.v
puts "synthesis: done"
