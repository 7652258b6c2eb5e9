# Edge unit clock and repair settings

# Clock tree
# Trunks route on M5, whose resistance is a third of what the platform assumes for clock
# wires, and strong buffers keep the insertion delay short, since every port path pays the
# derates on it.
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}

# Bound the skew loosely
# A bound of 20 ps made the tree three levels deeper, about 110 ps more insertion delay, for
# skew that the derates on that delay would have taken back.
set clock_max_skew 60

# Fill the leaves
# Each leaf takes up to 48 registers, since an ungated leaf buffer draws 3 to 5 uW inside whatever
# it drives, and a register's clock pin draws the same power at any slew below 80 ps. Left to
# itself the tree builder gave 30 registers a leaf, two more levels and 0.10 mW more.
set clock_leaf_sinks 48

# Register files join the register tree through their wrappers' clock gates
# Each gate drives one 25 fF clock pin. Into that load the kit's largest gate, ICGx8DC, takes
# 30 ps at SS and 16 ps at FF in SLVT, as fast as the BUFx12f in SLVT that repair left on these
# pins before they were gated. In LVT it takes 37 and 18 ps, in RVT 49 and 22, and ICGx5 in
# SLVT 46 ps at SS.
set macro_clock_pins {rclk wclk}
set macro_clock_gate ICGx8DC_ASAP7_75t_SL

# Repair margins
# Hold keeps 10 ps beyond the constraint's own uncertainty at both corners, for the
# coupling and the extraction that routing brings.
set scan_enable_port scan_en
set setup_margin 10
set hold_margin 10
