# Edge unit settings

set is_partition 1

# Core
# The edge unit stands in the west column, which is as wide as the east strip so that the
# engines sit symmetric about the die's centre line. The outline is the frozen one of
# release 1.2, 18.9 x 219.24 um, whose height then followed from the cells after the scan
# swap and the three macros at 54%. The top's floorplan and pins rest on it, so a change of
# the cells changes the utilization, which the floorplan reports, and not the outline.
set core_utilization 54
set core_width 16.74
set core_height 217.08
set core_margin 1.08

# Layers
set signal_layers M2-M5
set side_pin_layer M4
set bottom_pin_layer M5

# Macros
set macro_cells fakeregfile_*
set macro_halo 1.2
set macro_order {*stage_low* *stage_high* *decisions*}

# Scan
set scan_chains 2
set synchronizer_first_stage {*sync*.stage1*}

# Placement
set place_density 0.68
