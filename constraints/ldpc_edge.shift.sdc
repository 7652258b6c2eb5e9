# Edge unit, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan on
# Scan enable stays high through shift, so every flop and clock gate takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# A timing view is written with TIMING_VIEW set, because the view would count the driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only macro views
# The register files have one typical view, so they take 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Boundary budget
# The functional split holds at the shift period, with 70% of the cycle outside the edge unit.
set boundary 7000
set clock_edge [at_mean_arrival clk]

# Scan chains and enable
set_input_delay {*}$clock_edge -max $boundary [get_ports {scan_en scan_in*}]
set_input_delay {*}$clock_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clock_edge -max $boundary [get_ports scan_out*]
set_output_delay {*}$clock_edge -min 0 [get_ports scan_out*]

# Soft metrics and decisions
set_input_delay {*}$clock_edge -max $boundary [get_ports {sm_valid sm_first sm_data* dec_ready}]
set_input_delay {*}$clock_edge -min 0 [get_ports {sm_valid sm_first sm_data* dec_ready}]
set_output_delay {*}$clock_edge -max $boundary [get_ports {sm_ready dec_valid dec_data* dec_last dec_uncorrected}]
set_output_delay {*}$clock_edge -min 0 [get_ports {sm_ready dec_valid dec_data* dec_last dec_uncorrected}]

# Load, retire and sequencer
set_input_delay {*}$clock_edge -max $boundary [get_ports {retire_* seq_step_start seq_retire}]
set_input_delay {*}$clock_edge -min 0 [get_ports {retire_* seq_step_start seq_retire}]
set_output_delay {*}$clock_edge -max $boundary [get_ports {load_* seq_step_ready seq_stream_start}]
set_output_delay {*}$clock_edge -min 0 [get_ports {load_* seq_step_ready seq_stream_start}]

# Configuration and counters
set_input_delay {*}$clock_edge -max $boundary [get_ports cfg_*]
set_input_delay {*}$clock_edge -min 0 [get_ports cfg_*]
set_output_delay {*}$clock_edge -max $boundary [get_ports stat_*]
set_output_delay {*}$clock_edge -min 0 [get_ports stat_*]

# Synchronized reset
set_input_delay {*}$clock_edge -max 4000 [get_ports rst_n]
set_input_delay {*}$clock_edge -min 0 [get_ports rst_n]
