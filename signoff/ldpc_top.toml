# Decoder top level sign-off
include = ["signoff/ldpc_top.limits.toml", "signoff/ldpc_top.bumps.toml"]
design = "designs/ldpc_top.json"
# The merged layout holds five partitions, about 190,000 cells flat
patience = 3

[files]
synth = "build/ldpc_top/synth/ldpc_top.v"
def = "build/ldpc_top/route/ldpc_top.def"
gds = "build/ldpc_top/route/ldpc_top.gds"

# Power at the workload
# The window is the bench's steady span, as in the partitions' runs.
# The drop assumes 3 mW for each register file, so each partition counts its own logic from
# its own run and 3 mW a register file: over the workload's steady span the engine's logic
# draws 18.3 mW and the edge unit's 3.8 mW at 1.1 GHz, in the partitions' own sign-off runs.
# The bumps, on M9, are in signoff/ldpc_top.bumps.toml.
[power]
# The speed grade's own workload case runs at 0.908 ns, whose half period the bench's 1 ps
# step holds exactly, so the activity is never below 1.1 GHz.
workload = "+test=workload +cases=tests/cases/speed_grade +period_ns=0.908"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
macro_mw.ldpc_engine = 33.3
macro_mw.ldpc_edge = 12.8

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.shift.sdc"]

# Port budgets beyond the specification's
# Clocks and resets are driven like every other pin, and the resets are bounded as crossings. In
# functional mode the scan pins take the soft metrics' budget, and in shift mode the functional pins
# keep their functional budgets.
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sm_valid", "sm_ready", "sm_first", "sm_data*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["dec_valid", "dec_ready", "dec_data*", "dec_last", "dec_uncorrected"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Hardened partitions, with views from their own layout
[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine/views/ldpc_engine.lef"
gds = "build/ldpc_engine/route/ldpc_engine.gds"
report = "build/signoff/ldpc_engine/report.json"
lib = { slow = "build/ldpc_engine/views/ldpc_engine.SS.lib", typical = "build/ldpc_engine/views/ldpc_engine.TT.lib", fast = "build/ldpc_engine/views/ldpc_engine.FF.lib" }

[[macro]]
name = "ldpc_edge"
lef = "build/ldpc_edge/views/ldpc_edge.lef"
gds = "build/ldpc_edge/route/ldpc_edge.gds"
report = "build/signoff/ldpc_edge/report.json"
lib = { slow = "build/ldpc_edge/views/ldpc_edge.SS.lib", typical = "build/ldpc_edge/views/ldpc_edge.TT.lib", fast = "build/ldpc_edge/views/ldpc_edge.FF.lib" }

# Register files inside the partitions, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

# Register port request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_registers.acknowledge"]
reason = "four-phase handshake, each level through a two-flop synchronizer"

# Register port address, data and read data
[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data", "u_registers.read_data"]
reason = "held stable by the handshake and sampled only after the synchronized request or acknowledge"

# Counter bits that an interval never reaches
[[crossing]]
scheme = "static"
from = ["u_edge.stat_zero_to_one[27]", "u_edge.stat_zero_to_one[28]", "u_edge.stat_zero_to_one[29]", "u_edge.stat_zero_to_one[30]", "u_edge.stat_zero_to_one[31]",
        "u_edge.stat_one_to_zero[27]", "u_edge.stat_one_to_zero[28]", "u_edge.stat_one_to_zero[29]", "u_edge.stat_one_to_zero[30]", "u_edge.stat_one_to_zero[31]",
        "u_edge.stat_adjacent_pairs[27]", "u_edge.stat_adjacent_pairs[28]", "u_edge.stat_adjacent_pairs[29]", "u_edge.stat_adjacent_pairs[30]", "u_edge.stat_adjacent_pairs[31]",
        "u_edge.stat_uncorrected[17]", "u_edge.stat_uncorrected[18]", "u_edge.stat_uncorrected[19]", "u_edge.stat_uncorrected[20]", "u_edge.stat_uncorrected[21]",
        "u_edge.stat_uncorrected[22]", "u_edge.stat_uncorrected[23]", "u_edge.stat_uncorrected[24]", "u_edge.stat_uncorrected[25]", "u_edge.stat_uncorrected[26]",
        "u_edge.stat_uncorrected[27]", "u_edge.stat_uncorrected[28]", "u_edge.stat_uncorrected[29]", "u_edge.stat_uncorrected[30]", "u_edge.stat_uncorrected[31]",
        "u_edge.stat_positions[17]", "u_edge.stat_positions[18]", "u_edge.stat_positions[19]", "u_edge.stat_positions[20]", "u_edge.stat_positions[21]",
        "u_edge.stat_positions[22]", "u_edge.stat_positions[23]", "u_edge.stat_positions[24]", "u_edge.stat_positions[25]", "u_edge.stat_positions[26]",
        "u_edge.stat_positions[27]", "u_edge.stat_positions[28]", "u_edge.stat_positions[29]", "u_edge.stat_positions[30]", "u_edge.stat_positions[31]"]
reason = "the edge unit ties these counter bits low, since an interval of at most 65,536 positions never reaches them"

# Register data bits that no register field holds
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 15, so writes drop the upper half of the data"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
