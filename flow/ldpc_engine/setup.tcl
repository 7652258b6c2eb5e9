# Window engine settings

set is_partition 1

# Core
# The outline is the frozen one of release 1.0, 135.0 x 115.02 um, which then held the cells
# after the scan swap and the five macros at 46% with the core 0.85 times as high as wide.
# With the engines that shape, two engine rows and the centre channel give a die 1.44 times
# as wide as high that still leaves a spine of about 25 um and an 8% strip on either side.
# The top's floorplan, pins and bands rest on it, so a change of the cells changes the
# utilization, which the floorplan reports, and not the outline.
set core_utilization 46
set core_width 132.84
set core_height 112.86
set core_margin 1.08

# Layers
set signal_layers M2-M5
set side_pin_layer M4
set bottom_pin_layer M5

# Power grid
# The grid lays a strap of each supply every 5.4 um on M5. A bus of thin M4 straps for each
# supply repeats every 4.32 um, 16 rows, which keeps it on the same M4 tracks. Short M5
# straps cover the first 3.5 um beside each macro's pins, where its clock and hold buffers
# stand, and reach 11 um below the macro row. They are 0.312 um wide, since they carry the
# clock buffers' current some 40 um down, and few signals cross them on M5.
set strap_pitch 5.4
set cross_strap_pitch 4.32
set pin_strip_depth 3.5
set pin_strip_reach 11.0
set pin_strap_width 0.312

# Macros
set macro_cells fakeregfile_*
set macro_halo 1.2
set macro_order {*llr_low* *llr_high* *own_sign* *coupled_sign* *posterior*}

# Scan
set scan_chains 4
set synchronizer_first_stage {*sync*.stage1*}

# Placement
set place_density 0.62
set band_density 40
