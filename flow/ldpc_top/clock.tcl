# Top clock and repair settings

# Clock tree
# Trunks run up the spine and along the centre channel, estimated on M5 like the partitions'.
# The tree balances each partition's clock pin by the insertion delay that its timing view
# gives, and the stage then delays the top's own branches, so the partitions' port registers
# and the top's own flops are clocked together.
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_max_skew 40

# Partitions take the tree at their own clock pins
set macro_clock_pins {}
set partition_clock_pin clk

# Delay the top's register branches by no buffer
# On the die of 344.5 x 238.4 um two buffers, about 45 ps at SS, brought the partitions'
# port registers within 20 ps of the top's. On the grown die the tree reaches the top's
# registers later, and flat timing found them 50 ps after the partitions' with those buffers.
set register_branch_delay {}

# Repair margins
# Placement estimates and global routes price the top's clock tree 35 to 75 ps later than its
# extracted wires, and the partitions' clock pins a few levels up the tree much less, so hold
# repair there padded thousands of ring hops that meet once extracted. Before detailed routing
# it mends only misses beyond 40 ps, and the ECO on extracted wires mends the rest.
set scan_enable_port scan_en
set setup_margin 10
set hold_margin -40
