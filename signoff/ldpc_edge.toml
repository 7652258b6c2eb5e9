# Edge unit sign-off
include = "signoff/ldpc_edge.limits.toml"
design = "designs/ldpc_edge.json"

[files]
synth = "build/ldpc_edge/synth/ldpc_edge.v"
def = "build/ldpc_edge/route/ldpc_edge.def"
gds = "build/ldpc_edge/route/ldpc_edge.gds"

# Power at the workload
# The window is the bench's steady span, which it prints from the first to the last position's
# decisions, so that reset and the window's fill stay out of the figure.
[power]
# The speed grade's own workload case runs at 0.908 ns, whose half period the bench's 1 ps
# step holds exactly, so the activity is never below 1.1 GHz.
workload = "+test=workload +cases=tests/cases/speed_grade +period_ns=0.908"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
# Register files raised to the drop's 3 mW at their lowest instance (make power-additions-update)
macro_mw.fakeregfile_128x64 = 0.68
macro_mw.fakeregfile_64x64 = 1.80

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ldpc_edge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_edge.shift.sdc"]

# Port budgets
# Every port is registered on both sides of the boundary. The partition keeps 300 ps of the cycle
# for its own side, and the top's wires and registers take the other 609 ps. The top's
# synchronizer takes 400 ps of the reset's cycle, which leaves the edge unit 509 ps for its own tree.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.609]
output_ns = [0.0, 0.609]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Counter bits that an interval never reaches
[[allow]]
what = "constant_output"
names = ["stat_zero_to_one[27]", "stat_zero_to_one[28]", "stat_zero_to_one[29]", "stat_zero_to_one[30]", "stat_zero_to_one[31]",
         "stat_one_to_zero[27]", "stat_one_to_zero[28]", "stat_one_to_zero[29]", "stat_one_to_zero[30]", "stat_one_to_zero[31]",
         "stat_adjacent_pairs[27]", "stat_adjacent_pairs[28]", "stat_adjacent_pairs[29]", "stat_adjacent_pairs[30]", "stat_adjacent_pairs[31]",
         "stat_uncorrected[17]", "stat_uncorrected[18]", "stat_uncorrected[19]", "stat_uncorrected[20]", "stat_uncorrected[21]",
         "stat_uncorrected[22]", "stat_uncorrected[23]", "stat_uncorrected[24]", "stat_uncorrected[25]", "stat_uncorrected[26]",
         "stat_uncorrected[27]", "stat_uncorrected[28]", "stat_uncorrected[29]", "stat_uncorrected[30]", "stat_uncorrected[31]",
         "stat_positions[17]", "stat_positions[18]", "stat_positions[19]", "stat_positions[20]", "stat_positions[21]",
         "stat_positions[22]", "stat_positions[23]", "stat_positions[24]", "stat_positions[25]", "stat_positions[26]",
         "stat_positions[27]", "stat_positions[28]", "stat_positions[29]", "stat_positions[30]", "stat_positions[31]"]
reason = "an interval holds at most 65,536 positions, so the bit counters keep 27 bits and the position counters 17, and the bits above are tied low"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
